==================================================
Cluster run 4: flat timing, clock skew, SLVT share
==================================================

The project's own checks were run on the final files of cluster run 4
(41,048 cells at the top) and of the tile it was built on (tile run 9, 15,890
cells): ``make flat-timing``, ``make clock-skew`` and ``make slvt-share``.
Each corner was loaded in a session of its own. The flat session reads both
final netlists, the SS or FF cell Liberty and the SRAM's typical view, links
floe_cluster, and reads the top's SPEF and the tile's SPEF once for each of
u_tile0 to u_tile7. No driven net was left without parasitics, so the nets
that cross the tile boundary were joined from both files. Figures on paths
that end at an SRAM rest on its typical-only view (derated 10% each way) and
are estimates.

1. Flat timing
==============

The following table gives the flat figures in ps. Func and mbist hold the
same case analysis and give the same paths.

========  ========  =========  =========  =========  ===========  =========
Corner    Mode      Setup      Setup TNS  Hold       Hold TNS     Result
========  ========  =========  =========  =========  ===========  =========
SS        func      +24.9      0.0        +21.1      0.0          pass
SS        capture   +24.9      0.0        +21.1      0.0          pass
SS        shift     +670.6     0.0        -262.4     -94,091.7    fail
SS        mbist     +24.9      0.0        +21.1      0.0          pass
FF        func      +263.7     0.0        +10.7      0.0          pass
FF        capture   +263.7     0.0        +10.7      0.0          pass
FF        shift     +844.6     0.0        -166.9     -77,326.6    fail
FF        mbist     +263.7     0.0        +10.7      0.0          pass
========  ========  =========  =========  =========  ===========  =========

The worst setup path at SS crosses the boundary, from
u_tile0/u_route_request.g_vc[0].request_id[0] to the address of
u_route_table.u_bank1.u_ram, at +24.9 ps. Shift hold fails at 823 endpoints
at SS and 840 at FF, all launched by apb_pclk registers of u_apb_bridge and
captured by clk registers and the chains' lockup latches::

    flat ss shift    hold     -262.4 ps  u_apb_bridge.apb_prdata[4]$_DFF_P_/QN -> u_lockup_c2_s0.u_latch/D
    flat ss shift    hold     -252.5 ps  u_apb_bridge.access_addr[4]$_DFFE_PP_/QN -> u_registers.tbl_id[4]$_DFFE_PP_/D
    flat ff shift    hold     -166.9 ps  u_apb_bridge.apb_prdata[4]$_DFF_P_/QN -> u_lockup_c2_s0.u_latch/D

The shift constraints time clk and apb_pclk as one clock, but the two trees
were built apart. apb_pclk reaches its registers after about 90 ps at SS, and
clk reaches the lockup latch after 428 ps, through the trunk. The flow's
constraints leave these paths without a hold check (the clocks are
asynchronous there), so they were never repaired. The paths lie in the top
alone, so sign-off's own shift timing should report them too. They were left
as found.

2. Clock skew
=============

Skew is taken from the arrival of the rising edge of clk at every
edge-triggered register clock pin, the midpoint of its early and late
arrival, so that the 5% derate is not counted twice. The SRAM clock pins are
included, since they hang on the register tree. Between a tile and the spine,
each tile pin is traced back to the registers that launch onto it and forward
to the registers that capture from it, and the widest pair of a tile register
and a spine register is kept. The following table gives the figures in ps.
Func and capture agree.

==========================  ========  ========  ========
Figure                      Limit     SS        FF
==========================  ========  ========  ========
Within a tile, tile alone   80        26.9      17.4
Within a tile, flat         80        26.9      17.4
Tile to spine               50        64.4      43.4
Tile to spine, no SRAMs     50        53.1      33.7
Whole cluster               100       109.0     71.2
Whole cluster, no SRAMs     100       95.0      58.1
==========================  ========  ========  ========

At SS the tile-to-spine and cluster figures fail. The latest pin of both is
the clock pin of u_route_table.u_bank2.u_ram (505.5 ps, against 429.3 to
471.3 ps at the other three SRAMs), paired with the route request registers
of every tile (u_tile1 at 441.1 ps is the widest). Without the SRAMs the
boundary is still over by 3.1 ps, from u_allocator.gnt_vc_q[9] to
u_tile4's VC buffer through sa_req_more[0], and the cluster spread runs from
u_registers.access_rdata[20] (396.5 ps) to u_crossbar.out_flit_q[1016]
(491.6 ps).

3. SLVT share
=============

The following table gives the SLVT cells of each level's final netlist, with
every tile instance counted by the tile's netlist.

================  ==========  ==========  ========  ========
Level             SLVT cells  Cells       Share     Result
================  ==========  ==========  ========  ========
floe_tile         1,395       15,890      8.78%     pass
floe_cluster      17,979      168,160     10.69%    pass
================  ==========  ==========  ========  ========

The top's own cells are 16.62% SLVT.

4. Runs on bad inputs
=====================

Each check was run once on a bad input, given as a make variable, and each
stopped with a nonzero exit and no figure. The following table gives the
input and the line that stopped the run.

===========  ============================================  ========================================================
Target       Bad input                                     Output
===========  ============================================  ========================================================
flat-timing  ``FLAT_TILE_SPEF=build/flat/absent.spef``     ``flat: build/flat/absent.spef is missing``
flat-timing  ``FLAT_TOP_SPEF=build/floe_tile/final.spef``  ``flat: 29604 driven nets without parasitics``
clock-skew   ``FLAT_TILE_SPEF=build/flat/absent.spef``     ``flat: build/flat/absent.spef is missing``
slvt-share   ``SLVT_MAX_PCT=5``                            ``slvt-share floe_tile: 1395 of 15890 cells, 8.78% (limit 5%) FAIL``
===========  ============================================  ========================================================

Before the cluster's final files existed, ``make clock-skew`` passed the tile
alone and stopped at the cluster with ``build/floe_cluster/final.v is
missing``.

5. Not checked
==============

The skew figures leave out apb_pclk and jtag_tck, whose trees serve only the
west end, and the scan lockup latches, which open on the falling edge. The
SRAM clock pins count only to the pin, because the view has no internal clock
delay.
