.. ---------------------------------------------------------------------------
.. integration.rst : Floe-SW cluster notes for chip integration
.. ---------------------------------------------------------------------------

=========================================
Floe-SW Cluster Integration Notes
=========================================

1. Design
=========

The floe_cluster block is an eight-port switch cluster for a memory fabric in
ASAP7, closed for 1.0 GHz at SS (0.63 V, 100 C). The switch chip places four
clusters for its 32 ports. Each cluster is one hard block with its own bump
array, power mesh on M8 and M9, clocks, resets, APB slave, TAP and eight scan
chains. Its eight tiles are one hardened floe_tile layout used eight times,
and the chip team receives both levels so that the tile can be checked or
reused on its own.

The tile is signed off, and the cluster's sign-off is OPEN on the one item of
section 9. The current release is 1.4 (commit 1c0df6a, layouts as first built at
72f0d7d, record in runs/release_1_4.rst), a metal revision of release 1.3's layouts that
changes three functions (section 8.5). Its figures equal release 1.3's
within the run record's table except where section 8.5 says otherwise.
Release 1.3 (commit 72db08d, record in runs/release_1_3.rst) has the
layouts with spare cells (section 8.4), rebuilt from the locked RTL.
Figures marked "release 1.3 run" come from it; others come from the release 1.1 run (commit 9fe12d2, record in
runs/release_1_1.rst), whose outline, pins, bumps, straps and constraints
release 1.3 keeps, or from the run named. Release 1.2 (commit fc2241d)
added a testbench run and kept release 1.1's layouts. Release 1.1 has a smaller tile (91.584 x 62.100 um) and cluster
(400.356 x 184.410 um) than release 1.0, so its outline, pins, bumps and
straps differ from release 1.0's.
Figures that rest on the route-table SRAM's typical-only model are marked as
estimates.

2. Outline and pins
===================

2.1 Outline
-----------

The outline and its main parts are given in the next table, in um from the
die's lower-left corner (release 1.1 layout).

==============================  ==============================================
Item                            Value
==============================  ==============================================
Die                             400.356 x 184.410 (73,830 um2)
North row, tiles 0 to 3 (R0)    west edges at x 5.184, 104.544, 204.336 and
                                303.696, y 117.180 to 179.280, each tile
                                91.584 x 62.100
South row, tiles 4 to 7 (MX)    same x, y 5.130 to 67.230
Spine                           y 67.230 to 117.180, SRAM corners at x 75.4,
                                108.1, 275.6 and 308.3, y 71.2
Channels between tiles          7.8 to 8.2
==============================  ==============================================

2.2 Pins
--------

The pins sit on three edges, as the next table shows. The east edge has no
signal pin. Every pin is a shape 0.024 um wide that runs 0.5 um in from the
die edge.

=======  ======  =======================================================================  ========
Edge     Layer   Pins                                                                     Pitch
=======  ======  =======================================================================  ========
North    M5      ``rx0_`` to ``rx3_`` and ``tx0_`` to ``tx3_``, each over its own tile    0.288 um
South    M5      ``rx4_`` to ``rx7_`` and ``tx4_`` to ``tx7_``, at the x of ports 0 to 3  0.288 um
West     M4      clk, rst_n, ``apb_``, ``jtag_``, ``scan_``                               0.384 um
=======  ======  =======================================================================  ========

Each link pin lies straight out from the tile pin that it feeds, so the link
pins keep the tile's spacing. The minimum pitch is 0.288 um, and a few tracks
are skipped (0.336 um), so the 141 pins of a port's group cover 43.5 um at a
mean pitch of 0.311 um. The link partner faces these pins across the north or
south edge. The next table gives the x range of each group, for port p of the
north row or port p + 4 of the south row. Within a group the bit index rises
from west to east.

======  ===============================================  =================================================
Port    rx group (valid, flit[0] to [135], credit[0:3])  tx group (credit[0:3], flit[0] to [135], valid)
======  ===============================================  =================================================
0, 4    6.348 to 49.836                                  52.140 to 95.628
1, 5    105.708 to 149.196                               151.500 to 194.988
2, 6    205.500 to 248.988                               251.292 to 294.780
3, 7    304.860 to 348.348                               350.652 to 394.140
======  ===============================================  =================================================

The west pins are listed from south to north in the next table. The test pins
and their tester timing are given in the production test document, section 3.

=====================================  ==================
Pins                                   y (um)
=====================================  ==================
jtag_tdo, tdi, tms, trst_n, tck        69.180 to 70.716
scan_out[7] to [0]                     71.100 to 73.788
scan_in[7] to [0]                      74.172 to 76.860
scan_en                                77.244
apb_pslverr, apb_pready                77.628, 78.012
apb_prdata[31] to [0]                  78.396 to 90.300
rst_n                                  90.684
clk (spine centre line)                92.220
apb_pclk, apb_presetn                  93.756, 94.140
apb_psel, apb_penable, apb_pwrite      94.524 to 95.292
apb_paddr[0] to [15]                   95.676 to 101.436
apb_pwdata[0] to [31]                  101.820 to 113.724
=====================================  ==================

3. Clocks and timing
====================

3.1 Clocks
----------

The three clocks are asynchronous to each other in every mode but shift, in
which the tester drives clk and apb_pclk in phase from one source. The modes
are func, capture, shift and mbist, set as the specification, section 9.1,
states. apb_pclk can be stopped while no APB transfer is in progress and rst_n
is high.

==========  ==================================  ============
Clock       func, capture, mbist                shift
==========  ==================================  ============
clk         1.0 GHz                             100 MHz
apb_pclk    100 MHz                             100 MHz
jtag_tck    25 MHz                              25 MHz
==========  ==================================  ============

3.2 Insertion delays
--------------------

The timing models give the delay from each clock pin to the registers as
clock tree paths. The next table lists the rising-edge values for a 20 ps
transition at the pin, from the cluster's and the tile's models of the
release 1.3 run. The cluster's clk figures include the tile's own tree. The cluster's
models hold the SRAM's typical-only model at every corner, so its SS and FF
figures are estimates.

==================  ==================  ==================  ==================
Clock               SS, min to max ps   TT, min to max ps   FF, min to max ps
==================  ==================  ==================  ==================
cluster clk         443.1 to 511.7      330.0 to 374.0      260.6 to 295.7
cluster apb_pclk    519.6 to 536.8      364.7 to 376.0      275.5 to 283.7
cluster jtag_tck    105.9 to 112.8      78.1 to 83.2        61.2 to 65.7
tile clk            202.6 to 247.0      142.3 to 172.2      105.8 to 129.9
==================  ==================  ==================  ==================

apb_pclk's root is buffered so that its mean arrival matches clk's at the
spine's registers, which the shift mode needs (specification, section 9.2).

3.3 Port budgets
----------------

The cluster was closed with the port budgets of the next table. Each delay
counts from the clock as it reaches the cluster's registers (their mean
arrival), so the chip adds the insertion delay of section 3.2 when it times
the same paths from the clock pin. The Liberty views hold the resulting
arcs. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock,
with 5 % OCV.

=============================  ==========  ================================  ======  ======
Ports                          Clock       Input and output delay, max/min   Driver  Load
=============================  ==========  ================================  ======  ======
``rxP_``, ``txP_`` (link)      clk         400 ps / 0                        BUFx2   4 fF
``apb_`` (APB)                 apb_pclk    4.5 ns / 0                        BUFx2   10 fF
jtag_tms, jtag_tdi, jtag_tdo   jtag_tck    18 ns (45 %) / 0                  BUFx2   10 fF
scan_en, scan_in, scan_out     clk         40 % of the period / 0            BUFx2   4 fF
rst_n, apb_presetn,            own clock   1.0 ns from the pin, no hold      BUFx2
jtag_trst_n                                check
=============================  ==========  ================================  ======  ======

The link partner therefore has 400 ps of each 1.0 ns cycle for its own clock
to output and wire, and 400 ps before its capturing edge for the cluster's
outputs. jtag_tdo leaves on the falling edge of jtag_tck and is taken on the
next rising edge. The scan pins get ten core cycles at 1.0 GHz, since the
tester moves them only at the shift rate.

4. Power
========

4.1 Bumps
---------

Bumps lie on a 50 um pitch over the whole cluster, 8 columns by 4 rows of
16 um pads centred on the die, 16 on VDD and 16 on VSS. A bump is on VDD
where its column and row numbers add up to an even number, so column 0, row 0
(south-west) is VDD. The bump centres are given in the next table.

=========  ===========================================================
Axis       Centres (um)
=========  ===========================================================
Columns    x = 25.178 + 50 c, c = 0 to 7 (25.178 to 375.178)
Rows       y = 17.205 + 50 r, r = 0 to 3 (17.205 to 167.205)
=========  ===========================================================

Each pad covers two M9 straps of its own net. Sign-off takes its feed points
from signoff/floe_cluster_bumps.toml, which flow/cluster/bumps.py writes
from each floorplan's straps, as four points along each covered strap.

4.2 Straps on M8 and M9
-----------------------

M8 and M9 carry only power. The chip's bumps must land on the M9 straps in
the next table, and a chip mesh that continues past the cluster must keep
the same 7.2 um grid of each net.

=====  ==========  =======  ===============================================  ======================
Layer  Direction   Width    Centres (um)                                     Extent (um)
=====  ==========  =======  ===============================================  ======================
M9     vertical    1.6 um   VSS x = 2.54 + 7.2 i (i = 0 to 55),              y 0.531 to 183.879
                            VDD x = 6.14 + 7.2 i (i = 0 to 54)
M8     horizontal  1.6 um   VSS y = 2.54 + 7.2 j (j = 0 to 25),              x 1.74 to 399.34
                            VDD y = 6.14 + 7.2 j (j = 0 to 24)                (centre lines)
=====  ==========  =======  ===============================================  ======================

The M9 straps are the VDD and VSS pins of the abstract. M7 straps (0.544 um,
10.8 um pitch) run vertically under them and land on the tiles' and spine's
M6 straps.

4.3 IR drop
-----------

The limit of 3 % for each rail at 1.25 times peak load is shared out as
0.4 % inside the tile and 2.0 % from the bumps to the tile and macro pins at
the measured peak load (specification, section 10). The cluster uses the
share that the next table gives, with the bumps taken as ideal sources on M9
and each SRAM counted at 3 mW.

================================  ================  ===========================
Item                              Figure            Run
================================  ================  ===========================
Power at peak load, TT            89.72 mW          release 1.3 run
Tile power at peak load, TT       6.41 mW           release 1.3 run
Tile drop, VDD and VSS            0.17 %, 0.15 %    release 1.3 run
Top drop, VDD and VSS             1.20 %, 1.22 %    release 1.3 run
Cluster drop at peak load         1.37 %            sum of the two (either rail)
Cluster drop at 1.25 times        1.71 % of 3 %     scaled, static drop
================================  ================  ===========================

Peak load is the workload's measured window, in which every port sends a
flit each cycle. The drop between the chip's supply and the bump pads must
therefore stay within 1.29 % at 1.25 times the cluster's peak load, where the
chip holds the same 3 % at the cells. At 89.7 mW and 0.7 V each of the 16
VDD bumps carries about 8.0 mA (10.0 mA at 1.25 times). The SRAM power is the
3 mW each that the limits state, so these figures are estimates.

5. Routing layers and keep-outs
===============================

5.1 Layers
----------

The tiles route on M1 to M6 and the cluster's top on M1 to M7. M8 and M9 hold
only the power mesh. The cluster's abstract keeps every wire shape of M1 to
M9 as obstruction, so the chip routes no signal over the cluster and reaches
its pins from outside the outline, on M5 at the north and south edges and on
M4 at the west edge.

5.2 Reserved M6 tracks over each tile
-------------------------------------

Each tile keeps one third of its M6 tracks free for the crossbar and route
buses that the top runs over it, as four horizontal bands that span the
tile's width. Each band is 5.184 um high (81 tracks at the 64 nm pitch), so
324 of the tile's 970 M6 tracks are reserved. The tile's abstract leaves the
bands open, and its supply straps on M6 lie outside them. The next table
gives the bands in the tile's own coordinates and in the cluster's.

=================  =====================  =====================  =====================
Band               Tile y (um)            North row y (um)       South row y (um)
=================  =====================  =====================  =====================
1                  5.168 to 10.352        122.348 to 127.532     56.878 to 62.062
2                  20.656 to 25.840       137.836 to 143.020     41.390 to 46.574
3                  36.208 to 41.392       153.388 to 158.572     25.838 to 31.022
4                  51.696 to 56.880       168.876 to 174.060     10.350 to 15.534
=================  =====================  =====================  =====================

5.3 Keep-outs
-------------

The keep-outs of the next table were used inside the cluster. A chip that
reuses the tile alone must keep the same halo and bands.

==========================================  ================================================
Keep-out                                    Size
==========================================  ================================================
Placement halo around every tile and SRAM   1.08 um (four rows)
Edge band for the port buffers              5 um on each edge, outside the tiles
Over each SRAM                              M1 to M4 blocked, the top uses M5 and above
Tile spine-edge pins                        clear of the outer 23 um at each end of the edge
==========================================  ================================================

5.4 Crosstalk
-------------

The cluster's layout stages turn the router's coupling cures off. Each
stage from global placement on loads its database and then sets the
router not to cure reset nets, tile inputs and wires over the tiles
against their neighbours' coupling, because at release 1.0 those cures cut
every crossbar input and route-request net into pieces of about 45 um
(specification, section 10). Timing, slew and load repair stay on.
Global and detailed routing then run on M2 to M7 with the default width
and spacing for every signal net, and no net is shielded. Only 69 of the
304 clock nets carry a non-default rule, the clock tree's double spacing.
No check of sign-off or of the project's own scripts judges crosstalk,
noise or crosstalk delay.

The figures below were produced by flow/coupling_report.py from the final
DEF and SPEF of the release 1.1 layout, and its output is kept in
runs/cluster_coupling.txt. Lengths are the routed wire of each net in the
DEF. Capacitances come from the SPEF of section 8.1, which holds coupling
capacitors between nets and names no corner. The coupling share is a net's
coupling capacitance over its total capacitance (ground and coupling,
without pins). The next table gives the cluster as a whole.

========================================  =====================================
Item                                      Figure
========================================  =====================================
Routed signal and clock nets              38,935, 769.9 mm of wire
Total net capacitance                     148.2 pF, 60.4 % of it coupling
Nets over 100 um                          1,586
Crossbar input nets, over 100 um          1,096, 305
Largest coupling share over 100 um        82.2 % (net30998, 103.9 um, 88 % on
                                          M6)
========================================  =====================================

A crossbar input net runs from a tile's xb_out_flit or xb_out_valid pin to
the spine. The ten longest are listed in the next table, with the layers
that carry at least 5 % of their length.

=========  ========================  ======  ============================  ========  ========
Net        Tile pin                  Length  Layers                        Total     Coupling
                                     (um)                                  (fF)      share
=========  ========================  ======  ============================  ========  ========
_05663_    u_tile7 xb_out_flit[74]   178.2   M7 49 %, M6 47 %              26.43     38.7 %
_03749_    u_tile4 xb_out_flit[117]  163.5   M6 62 %, M7 34 %              27.69     46.1 %
_05640_    u_tile7 xb_out_flit[51]   161.5   M6 44 %, M5 40 %, M4 10 %     25.27     51.1 %
_04871_    u_tile3 xb_out_flit[11]   160.2   M6 38 %, M5 20 %, M4 19 %,    28.59     57.8 %
                                             M7 13 %, M2 6 %
_03683_    u_tile4 xb_out_flit[51]   156.3   M6 64 %, M7 31 %              30.91     63.2 %
_04940_    u_tile3 xb_out_flit[80]   155.7   M6 54 %, M7 41 %              23.42     43.2 %
_03756_    u_tile4 xb_out_flit[124]  153.8   M6 59 %, M7 30 %, M5 10 %     26.38     55.5 %
_05237_    u_tile5 xb_out_flit[134]  153.1   M6 61 %, M5 20 %, M4 12 %     31.88     70.1 %
_05187_    u_tile5 xb_out_flit[84]   151.7   M6 60 %, M4 13 %, M7 12 %,    30.89     68.8 %
                                             M5 11 %
_03762_    u_tile4 xb_out_flit[130]  150.5   M6 45 %, M5 29 %, M4 12 %,    25.69     61.5 %
                                             M2 7 %
=========  ========================  ======  ============================  ========  ========

Of the 1,096 crossbar inputs, 808 reach the crossbar's gates through
repeaters that the timing and slew repair placed, 1,840 in all and up to
five in series. From the tile pin to the gates such a path holds up to
360.4 um of wire (u_tile0 xb_out_flit[103], four repeaters, 76.8 %
coupling on its worst net). The 288 inputs without a repeater hold at most
145.9 um.

The longest nets of the cluster are the route tables' write data, each
driven by one repeater to the wd_in pin of the same bit on all four SRAMs.
The six longest are listed in the next table, with layers as above.

=========  =========  ======  ============================  ========  ========
Net        wd_in bit  Length  Layers                        Total     Coupling
                      (um)                                  (fF)      share
=========  =========  ======  ============================  ========  ========
net25672   43         289.3   M6 73 %, M7 22 %              62.88     67.1 %
net25673   48         287.8   M6 65 %, M7 21 %, M4 11 %     63.82     67.3 %
net31167   54         286.2   M6 70 %, M7 23 %, M4 6 %      63.21     67.2 %
net33675   56         276.3   M6 75 %, M7 20 %              62.31     70.6 %
net33674   46         276.0   M6 69 %, M7 18 %, M4 9 %      59.36     65.1 %
net25660   53         275.4   M4 44 %, M6 26 %, M5 16 %,    58.73     67.0 %
                              M2 10 %
=========  =========  ======  ============================  ========  ========

These are routed lengths and extracted capacitances of the release 1.1
layout. Where a top net runs over a tile, in its M6 bands or on M7, the
cluster's SPEF holds no coupling to the tile's own wires, because the tile
is an abstract there.

Crosstalk delay estimate (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make crosstalk-estimate (flow/timing/crosstalk.tcl) bounds the delay that
coupling could add or take away. It times the final cluster twice, once
with the tiles as their timing views, as the cluster's own timing reads
them, and once flat with the tiles' netlists and SPEF, one corner a
session and all four modes. For setup it reads the SPEF at SS with every
coupling capacitance counted twice to ground, as if every neighbour
switched against the net at once; for hold at FF with coupling left out,
as if every neighbour switched with it. No timing window is applied, so
both are upper bounds on the effect, and these figures are estimates, not
sign-off results. The next table gives the release 1.3 layout (commit and
run named in the Release 1.3 run record, section 4); the slack at the
normal reading (coupling x1) is given beside each.

========================  ======================  ======================  =====================
View, check               func, capture, mbist    shift                   x1 (same modes)
========================  ======================  ======================  =====================
Tile views, setup SS x2   -201.4 ps, 917 ends     +207.7 ps               +26.3 ps
Flat, setup SS x2         -214.0 ps, 697 ends     +207.7 ps               +26.8 ps
Tile views, hold FF x0    met                     -11.7 ps, 34 ends       +10.4 ps
Flat, hold FF x0          -1.9 ps, 10 ends        -12.5 ps, 44 ends       +7.7 ps
========================  ======================  ======================  =====================

On the release 1.2 layout the same script gave -190.2 and -210.7 ps of
setup and -23.2 and -23.6 ps of hold in shift; setup there still held with
25 % more coupling on every net (+0.3 ps) and lost 54.3 ps with 50 % more,
and hold held with half the coupling.

The setup paths that fail at x2 are the long spine nets of section 5.4:
crossbar inputs from the tiles to the crossbar's output registers (worst
u_tile4/xb_out_flit[51] to u_crossbar.out_flit_q[51], -201.4 ps, with
nets _13941_, net36380 and net31340 at 64 to 69 % coupling), the
allocator's credit levels to the tiles (u_allocator.credit_q[80] to
u_tile3/cr_level[81], -144.5 ps), and the route tables' write data from
u_registers.tbl_id to the SRAMs' wd_in (-133.1 ps, net25159, 52 fF at
65 % coupling). Each such path has 60 to 150 ps of slack at x1, so it
fails only if most of its nets see their neighbours switch against them in
the same cycle. The hold paths that fail at x0 are short: the tiles'
tx_credit inputs in func (1.9 ps) and the register block's read data to
the APB bridge in shift (12.5 ps), where the lost coupling is that of the
clock trunk, whose eight nets carry no spacing rule, rather than of the
data nets, which carry under 3 fF of coupling.

These paths are a known weakness of the release. The router's cures buffer
a net against coupling. Curing the nets of the setup paths, about 1,000 to
1,300 long spine nets found from the release 1.2 layout, would add an
estimated 1.4 to 4.8 mW of repeaters against the 0.3 mW left under the
90 mW goal at release 1.3 (89.7 mW), so it does not fit the power goal. A
double-spacing rule on the same nets would take capacitance away and cost
no power, but needs about 100 to 116 mm of wire at double pitch through the spine,
where the SRAM cut is already the busiest; it was not tried. The clock
trunk's hold loss would be cured by the tree's own double-spacing rule on
its eight nets at no power cost; it was not tried either. The chip team is
advised to run its own noise and crosstalk delay analysis of the cluster
with the tile's layout in place, starting with the paths above.

The revised cluster of release 1.4 gives the same figures, but for func hold
flat without coupling, +1.4 ps against -1.9 ps, and hold flat at x1, +7.2
against +7.7 ps, because the reference register of the port delays moved
(Release 1.4 run record, section 6).

6. Resets
=========

6.1 Sequence
------------

Each clock has its own active-low reset, rst_n for clk, apb_presetn for
apb_pclk and jtag_trst_n for jtag_tck, asserted asynchronously at the pin and
synchronized inside. At power-up all three must be applied. jtag_trst_n may be
held low with jtag_tck stopped, and the TAP then stays in Test-Logic-Reset
with test_mode low. The resets can be released in any order, and after the
first power-up each can be applied alone. The minimum lengths, with the
clocks running, are those of the interface specification, section 8.3, and
are given in the next table.

=============  =================================  ==========================================
Reset          Minimum low                        Note
=============  =================================  ==========================================
rst_n          50 ns (50 clk cycles)              clk and apb_pclk running
apb_presetn    3 apb_pclk cycles (30 ns)          apb_pclk running
jtag_trst_n    1 jtag_tck cycle (40 ns)           released while jtag_tms is high
=============  =================================  ==========================================

rst_n passes a two-flop synchronizer, two retiming flops and a two-stage
pipeline to every tile and the spine, so all of them leave reset at the same
edge. In scan modes test_mode bypasses the synchronizers, and the pins still
pass the two retiming flops.

6.2 Link partner after reset
----------------------------

The link partners share rst_n. Edge k is the first clk edge at which the
first stage of the cluster's reset synchronizer samples rst_n high, and the
pin can add one edge of uncertainty to k. The cluster's first functional edge
is k + 6 (the specification, section 4.2), which gives the partner the rules
of the next table.

==========================================  =======================================
Rule                                        From
==========================================  =======================================
Partner may send flits and credits          the cycle after edge k + 6
Partner must accept credits (rx_credit)     the cycle after edge k + 8
Initial credits, rx_credit = 4'b1111        the six cycles after edges k + 8 to
                                            k + 13 (VC_DEPTH = 6)
==========================================  =======================================

A partner starts at zero credits on every VC and never grants the cluster more
than 15 credits a VC. The tile holds its initial credits until two cycles
after its own reset ends, so a partner that leaves reset one or two cycles
after the cluster loses none of them. In simulation of release 1.4's RTL, a
flit sent without a credit fails the VC buffer's check; the RTL's checks
start once rst_n has been low at two clk edges in a row.

7. Test access
==============

The chip reaches the cluster's test logic through its west pins: eight scan
chains of 4,603 or 4,604 flops with scan_en, and the IEEE 1149.1
TAP, whose SCAN_MODE instruction sets test_mode and whose MBIST instructions
run March C- on the four SRAMs within 3,000 core cycles. IDCODE is
0x2F10E001. Every test pin must reach the tester, or a chip-level TAP or scan
network, for each of the four clusters. The chain order, the test pin map and
the procedures are given in the production test document, sections 3 to 6.

8. Hand-off files
=================

8.1 Files
---------

make handoff builds both levels to their final layouts and views, then fills
build/handoff/floe_tile and build/handoff/floe_cluster. The views are linked
from the build folders, and the constraints are written out from the final
netlist and parasitics (section 8.2). The files of each folder are listed in
the next table, where <level> is floe_tile or floe_cluster.

================================  ==================================================  =========================
File                              Use                                                 Written by
================================  ==================================================  =========================
<level>.gds                       layout; the cluster's holds the tile's layout, and  tile-final, cluster-final
                                  the SRAMs as empty cells
<level>.lef                       abstract for placement and routing                  tile-final, cluster-final
<level>_ss.lib, _tt.lib, _ff.lib  timing models at SS, TT and FF                      tile-views, cluster-views
<level>.v                         final netlist with scan, without fill and tap       tile-final, cluster-final
                                  cells
<level>.spef                      parasitics of the final layout, extracted as        tile-final, cluster-final
                                  sign-off extracts them. ASAP7 has one set of RC
                                  rules, so one SPEF serves every corner
sdc/<mode>.sdc                    stand-alone constraints of each mode (tile func,    handoff-sdc
                                  capture, shift; cluster also mbist)
<level>_scan_chains.txt           chain order read from the final netlist             handoff-files
<level>_test_pins.txt             chain summary and test pin map from the final DEF   handoff-files
<level>_slack.txt                 worst slack of each mode and corner from these      handoff-slack
                                  files, against sign-off's (section 8.3)
<level>_spares.txt                spare cells: instance, cell, group, kind, place     handoff-files
                                  and the net of each input (section 8.4)
================================  ==================================================  =========================

Two limits of these files should be known before use.

* The kit has no layout for its fakeram SRAMs, so they are empty cells in the
  cluster's GDS and the chip must merge the memory's own layout. Their timing
  model is typical-only at every corner.
* The shift constraints set SE of the tile's 32 clock gates and the
  cluster's 28 to 0, against the 1 that scan_en brings (section 8.2). A
  timer loading them reports the conflict once for each gate.

8.2 Constraints
---------------

Each mode file in sdc/ is written by flow/handoff/write_sdc.tcl. The script
loads the level's final netlist and SPEF with the Liberty of all three
corners (for the cluster also the tile's timing views and the SRAM's view),
reads the mode's constraints from the repository with clocks propagated, as
sign-off does, and writes them out with the timer's own SDC writer under a
header that names the script, the netlist, the SPEF and the source file. The
repository's mode files read the sign-off command's SDC helper, which the
written files do not need.

A written file holds the clocks, uncertainties, derates, case analysis,
drivers, loads, port delays and timing exceptions of one mode, with every
value a number in ps or fF. Names are expanded to ports, pins and cells, so
the cluster's files run to 21,442 lines (7,160 in shift, where clk and
apb_pclk are timed as one pair). Each port delay names a -reference_pin,
the clock pin of the register whose arrival lies nearest the mean arrival
at SS, TT and FF together. The delay therefore counts from the clock as it
reaches the registers at whichever corner is loaded, and the file holds no
clock latency of its own.

The files load in a plain OpenSTA session with nothing but the hand-off
folder and the kit's Liberty. For the tile:

.. code-block:: tcl

    read_liberty ...                 ;# the kit's cells at one corner
    read_verilog floe_tile.v
    link_design floe_tile
    read_spef floe_tile.spef
    read_sdc sdc/func.sdc

The cluster needs in addition the tile's view at the same corner
(floe_tile/floe_tile_ss.lib and so on) and the kit's fakeram_256x64.lib.
The SPEF must be read, and the clocks stay propagated, since the reference
pins take their arrival from the clock tree. One corner should be loaded in
each session, as sign-off does.

The kit's clock gate models (ICGx1, ICGx4) pass only the falling clock edge
once SE or ENA has a known value. Shift mode holds scan_en, and so SE, at 1,
which would leave the registers behind the tile's 32 clock gates and the
cluster's 28 without a clock in a plain session. The writer therefore sets SE to 0 at each gate
whose SE the mode holds at 1, before the mode file is read, so that the
gate's unconditioned arc passes both edges while ENA stays free. This is
the arc that sign-off times through its own copy of the model. The writer
refuses a mode in which such a gate's ENA is constant, because the rising
edge would then be lost again.

8.3 Slack against sign-off
--------------------------

make handoff-slack times each mode and corner in such a plain session, from
the hand-off files alone, and compares each kind of check with the item of
the same name in sign-off's report of the same layout. It fails when a file
is missing, a constraint file does not load cleanly, a clock gate passes no
rising edge, the report is of another layout, or any item differs by more
than 3 ps (HANDOFF_TOLERANCE_PS). The report is read from build/signoff
unless HANDOFF_SIGNOFF names another folder.

Release 1.0 allowed 15 ps, and its worst items differed by 9.4 ps (cluster
func setup at SS) and 11.3 ps (tile shift output setup at SS). The first
had been put down to missing via resistance, but a net-by-net comparison of
the flow's SPEF with sign-off's parasitics of the same tile layout showed
otherwise. The flow's parasitics came from the router's own extraction,
which carried the same wire resistance and nearly the same via resistance
as sign-off's, but more capacitance on every layer but M6, as the next
table shows. It gives the fitted capacitance per um of routed wire over
the release layouts, in fF.

=====  ====================  ====================  ==================  ==================
Layer  Tile, router          Tile, sign-off        Cluster, router     Cluster, sign-off
=====  ====================  ====================  ==================  ==================
M2     0.227                 0.195                 0.204               0.168
M3     0.143                 0.132                 0.125               0.116
M4     0.137                 0.129                 0.175               0.167
M5     0.142                 0.136                 0.166               0.150
M6     0.118                 0.122                 0.198               0.189
=====  ====================  ====================  ==================  ==================

The router's result did not depend on the corners loaded, the layer values
of the platform's estimates or the rules' corner. The via resistance per
cut was 17.0 ohm against sign-off's 17.6 on V1 to V3. The final SPEF of
both levels is now extracted from the final DEF by flow/extract.tcl, with
the extractor, rules, process corner and cut resistances that sign-off
uses, and the tile's SPEF equals sign-off's line for line. The second
cause, the clock gates of section 8.2, had left 4,498 of the tile's 17,496
path ends timed in shift mode. All are now timed in every mode (17,512 on
the release 1.1 tile).

Because the tile's timing views are written from its SPEF, they change
with it, and so does everything of the cluster from synthesis on, which
reads them. The tile's layout and netlist are unchanged (the final DEF has
the release's checksum). The next table lists the build outputs that
change.

==================================================  ===================================================
Output                                              Change
==================================================  ===================================================
floe_tile/final.spef, reports/final.*               new extraction, final timing taken from it
floe_tile/views/floe_tile_{ss,tt,ff}.lib            arcs from the new SPEF
floe_cluster, every stage from synth.v to final     rebuilt against the new tile views
floe_cluster/final.spef and views                   new extraction of the rebuilt layout
handoff sdc/ and slack/ of both levels              written again from these
==================================================  ===================================================

The next table gives the worst difference from sign-off over each level's
items, in ps. The release 1.0 figures are those of its release run (commit
c32db9a), the release 1.1 figures those of the release 1.1 run (commit
9fe12d2), and the release 1.3 figures those of the release 1.3 run (commit
72db08d), each against sign-off's report of the same run.

=======  =========  ===========  ===========  ===========  ===================================
Level    Modes      Release 1.0  Release 1.1  Release 1.3  Worst item in release 1.3
=======  =========  ===========  ===========  ===========  ===================================
tile     func       4.4          1.1          0.9          output setup, SS
tile     capture    4.4          1.1          0.9          output setup, SS
tile     shift      11.3         1.1          0.9          output setup, SS
cluster  func       9.4          2.4          1.3          hold and output hold, FF
cluster  capture    9.4          2.4          1.3          hold and output hold, FF
cluster  shift      1.8          1.7          1.3          hold and output hold, FF
cluster  mbist      9.4          2.4          1.3          hold and output hold, FF
=======  =========  ===========  ===========  ===========  ===================================

At release 1.1, setup, hold and recovery agreed within 0.6 ps at the tile
and 0.4 ps at the cluster, and the output checks kept up to 2.4 ps, because each port delay
counts from a reference register near the mean clock arrival, and a plain
timer session picks another register than sign-off does (at SS in func,
u_registers.g_port[0].g_group[2].value[24] for the hand-off file and
u_registers.g_port[5].g_group[0].value[24] for sign-off). Their arrivals
lie within 0.5 ps, but their clock paths share different lengths of the
trunk with the port's register, which moves the common-path credit. Files
written for each corner alone were tried and differed by 4.3 ps, so each
mode keeps one file. The first release 1.1 build agreed within 0.9 ps and
2 ps was allowed then; the release layout needs 3 ps.

8.4 Spare cells and metal-only changes
--------------------------------------

Both levels carry spare cells for changes of metal and vias alone. They
stand in groups of twelve: two INVx1, BUFx2, NAND2x1, NOR2x1, AOI22x1,
OAI22x1, XOR2x1, XNOR2x1, SDFHx1, TIELOx1 and TIEHIx1, all RVT
(specification, section 8.5). The figures of the release 1.3 layouts are in
the next table.

=================================  ====================  ======================
Item                               floe_tile             floe_cluster (spine)
=================================  ====================  ======================
Groups                             24                    75
Spare cells                        288                   900
Area                               34.3 um2              107.2 um2
Share of the level's cells         1.24 %                2.40 % of the spine's;
                                                         1.43 % with the tiles'
Grid                               6 x 4 of 14.90 x      13 x 6 of 30.71 x
                                   14.99 um              30.46 um, and 20 groups
                                                         for cells out of reach
Farthest standard cell from a      11.0 um               17.9 um
group's centre
=================================  ====================  ======================

Each tile instance holds its own 24 groups, so the cluster has 192 groups in
its tiles besides the spine's 75. Names are spare_gNN_KIND_I, for instance
spare_g07_nand2_0; in the cluster's netlist a tile's spares are
u_tileN/spare_gNN_KIND_I. Every input but a flop's clock is on the group's
tie net spare_gNN_lo, driven by its TIELO; the TIEHI output is open and is
the group's spare constant 1. All outputs are open. The flop's D, SE and SI
are tied low and its CLK is on clk: on the tree's own sinks for groups placed
before the tree, on the leaf of the nearest register otherwise. Gates, ties
and tie nets are dont_touch; flops are not, and no repair touches them as
they start and end no path. The spares are FIXED in placement.
<level>_spares.txt lists every spare with its place, lower-left corner in
the level's own frame, and the net of each input.

On the final layout the router's pin access analysis finds at least one
access point on every spare pin, outputs included (each open pin gets a
probe net in that session only); make tile-targets and
cluster-final-targets fail otherwise. The spares' own power at full load is
29 uW in a tile and 91 uW at the spine, nearly all of it the flops' clock
pins.

A metal-only change starts from the release 1.3 final layouts, which make
rebuilds byte for byte from the release commit, and leaves the RTL in rtl/
and every script that builds those layouts as they are. The change of
function is kept as a patch to the RTL in eco/, and make eco-source applies
it to a copy of the sources in build/eco/. Each level then takes the steps
below in a build folder of its own beside the base's (build/floe_tile_eco
and build/floe_cluster_eco). make tile-eco-final runs steps 1 to 6 for the
tile, and make cluster-eco-final runs them for the cluster after the tile's.

1. The SHA-256 of the base's final DEF is compared with release 1.3's,
   which flow/eco/base.txt holds, and the stage stops on any other DEF. It
   was seen to stop on a copy with one comment line added.
2. The patched RTL is synthesized with the flow's synthesis script, and the
   equivalence checker compares that netlist with release 1.3's synthesized
   netlist register by register. The registers whose next state differs,
   and the cells on their differing cones, are written to changed.txt. They
   must be the registers that the change is meant to alter and no others.
   For release 1.4 they are u_egress.tx_flit[24] and u_ingress.ev_crc_error
   in the tile, and u_tap.dr_shift[28] and [29] in the spine. A comparison
   that ends equal or leaves a point undecided stops the stage.
3. The new logic is mapped by hand onto spares of the groups nearest the
   logic that it joins, from the spare list, with the cones in changed.txt
   as a guide. A spare flop used as a state bit needs only D and QN wired,
   and it stays outside the scan chains. A patch script on the final
   database then moves pins from net to net by name. A spare is taken only
   while every input is on its group's tie net and its output drives
   nothing. No instance is created, moved or resized. Every touched net must
   keep one driver and at least one load, and a touched net with any wiring
   above M3 is refused, because the router reroutes the upper parts of a net
   that it only extends (design review, R40). A net that lost a pin loses
   its wires. The script writes the patched DEF, the touched nets, each
   marked rerouted, branched or new (eco_nets.txt), and the used spares with
   their nets (eco_spares.txt).
4. A routing session reads the patched DEF and turns every other signal net
   into a special net whose wires are special wires of the same shapes, so
   that the router treats them as fixed metal. The touched nets are routed
   on M2 and M3. A net that lost a pin and every new net are routed whole,
   and a net that only gained a pin keeps its wires and gets a branch.
5. The touched nets' wiring from that session is spliced into the text of
   the base DEF, with every other line as it was and the new nets at the
   end of the nets section. A session reads the result, checks that every
   rerouted and new net lies on M1 to M3 and their cuts, and writes the
   database and the netlist. The GDS (the flow's merge), the SPEF (the
   flow's extraction) and the timing views follow.
6. The tile's abstract must equal release 1.3's, because the cluster keeps
   reading release 1.3's tile LEF. Both final DEFs are read into databases
   and taken through the base's final step, and the two abstracts must be
   equal byte for byte. An abstract written from a database read from DEF
   differs from the flow's own in its power pins, so each side is compared
   with one written the same way (design review, R41).
7. The final tile netlist is proved equal to the patched RTL, register by
   register (make tile-eco-equiv). Each revised level has a sign-off
   configuration of its own with the locked limits and a frozen table,
   whose check starts from release 1.3's final DEF. It allows no change to
   the base layers, placement, ports, pins, pin order, outline or clock
   tree, nor to any layer from V3 up, and no cell may be added, removed,
   moved or resized.

The change may therefore alter the M1, V1, M2, V2 and M3 masks alone, and
every other mask of release 1.3 is used again. The masks that a change did
alter are those in which the layer-by-layer XOR of the two releases' GDS
finds a difference (make eco-xor). For release 1.4 they are M2, V1, V2 and
M3 at both levels, and no other layer differs (Release 1.4 run record,
section 4).

The release 1.4 change used the spares in the next table. The nets are
those of the release 1.3 final netlists, and nets named eco_* are new.

=======  ==================  =======  ====================================================
Level    Spare               Cell     Pins after the change
=======  ==================  =======  ====================================================
tile     spare_g07_xnor2_0   XNOR2x1  A _06154_ (CRC leg of tx_flit[24]), B _00269_ (poison
                                      bit inverted), Y eco_tx_crc24 to A2 and A3 of AO32
                                      _12720_
tile     spare_g02_nand2_0   NAND2x1  A _04924_ (rx_valid_q), B _03769_ (arrived poison bit
                                      inverted), Y eco_rx_poisoned_n
tile     spare_g02_inv_0     INVx1    A eco_rx_poisoned_n, Y eco_rx_valid_clean to C of
                                      ev_crc_error's AND3 _16862_
cluster  spare_g30_inv_0     INVx1    A _02959_ (TAP state bit 2 inverted), Y eco_state2
cluster  spare_g30_nand2_0   NAND2x1  A _24128_ (shift-or-capture enable), B eco_state2,
                                      Y eco_capture_dr_n, low in Capture-DR alone
cluster  spare_g30_inv_1     INVx1    A eco_capture_dr_n, Y eco_capture_dr
cluster  spare_g30_xor2_0    XOR2x1   A _24194_, B eco_capture_dr, Y eco_idcode28 to
                                      inverter _43515_ before u_tap.dr_shift[28]
cluster  spare_g30_xnor2_0   XNOR2x1  A _24198_, B eco_capture_dr_n, Y eco_idcode29 to D of
                                      u_tap.dr_shift[29]
=======  ==================  =======  ====================================================

The nets that the change wired again are listed in the next table.

=======  =========  ================================================================
Level    Wiring     Nets
=======  =========  ================================================================
tile     new        eco_tx_crc24, eco_rx_poisoned_n, eco_rx_valid_clean
tile     rerouted   _04924_, _06154_, spare_g02_lo, spare_g07_lo
tile     branched   _00269_, _03769_
cluster  new        eco_state2, eco_capture_dr_n, eco_capture_dr, eco_idcode28,
                    eco_idcode29
cluster  rerouted   _24194_, _24198_, spare_g30_lo
cluster  branched   _02959_, _24128_
=======  =========  ================================================================

A used spare takes its group out of the complete groups. Given the change's
list of used spares, the targets script checks the spares against the
plan as the specification, section 8.5, gives for a level after a change.
After release 1.4 each tile instance keeps 285 unused spares and 22 of its
24 groups complete, and the spine keeps 895 unused spares and 74 of its 75
groups complete. The largest distance from a standard cell to a complete
group after the change is 16.0 um in the tile (11.0 um before) and 17.9 um
at the spine (unchanged), from the targets script on the release run.

8.5 Release 1.4
---------------

Release 1.4 changes three functions of release 1.3 in metal alone, on the
spares of section 8.4. A poisoned tail leaves the tile with its CRC field
XOR 0x01000000, ev_crc_error pulses only for a failing tail whose poison
bit was clear on arrival, and IDCODE reads 0x2F10E001 (interface
specification, section 9). The tile's change is made in the one tile
layout, so every tile instance of the cluster carries it. The spine's
change alters the IDCODE capture of the TAP alone. Placement, the clock
tree, the pins and the outline are those of release 1.3, and so are the
scan chains, since no spare flop was used. The RTL of release 1.4 also
holds the RTL's own checks (section 6.2), which synthesis leaves out.

make eco-handoff writes the hand-off files of release 1.4 to
build/handoff/floe_tile_eco and build/handoff/floe_cluster_eco, beside
release 1.3's folders. The files carry the names and uses of section 8.1.
The tile's abstract is release 1.3's, checked equal as in step 6 of
section 8.4. Every other file, the cluster's abstract included, is written
from the revised layouts, and the cluster's GDS holds the revised tile.
Each spare list marks the spares that the change used, with the nets on
their pins.

In the release run the revised tile was signed off (SIGNOFF PASS, 28
checks) and the revised cluster's sign-off was OPEN on the workload goal
alone, as at release 1.3. Sign-off's frozen check found no change to the
base layers, the placement, the pins, the clock tree or any layer from V3
up, with 9 nets rerouted in the tile and 10 at the spine. Setup and hold
are +47.6 and +12.8 ps in the tile (release 1.3: +46.7 and +12.8 ps) and
+26.5 and +12.5 ps in the cluster (unchanged), flat timing +26.8 and +7.2
ps (+26.8 and +7.7 ps), and full-load power 6.41 and 89.73 mW (6.41 and
89.72 mW). Both levels were routed with no violation left by the router,
and the final tile netlist was proved equal to the patched RTL, register
by register. Every figure is in the Release 1.4 run record.

9. Open items
=============

The tile is signed off. The cluster's sign-off is OPEN on the one item below,
which stands in signoff/pending with its figure (release 1.3 run). Three
further limits of the release's checks are listed after it.

====================================  =============================================================
Item                                  Figure
====================================  =============================================================
Permutation workload throughput       at least 7,944 flits in 1,000 cycles against 8,000, the
                                      figure held by every measured draw of the workload (7,972
                                      to 7,999 over seeds 1 to 300; 7,993 in the draw that
                                      sign-off judges); when several lockstep heads meet in one
                                      route bank the last waits for its lookup (specification,
                                      section 6.1; design review, R21)
====================================  =============================================================

The item stands for release 1.4 as well, whose patched RTL gives the same
7,993 flits (Release 1.4 test record, section 2).

Sign-off's drc check runs the deck on a sample of 10 um windows: 36 of the
tile's 70 and 156 of the cluster's 779 in a run. Further runs of that check
alone, with other seeds, on the release 1.3 layouts brought the checked
windows to 92.9% of the tile (65 of 70) and 73.9% of the cluster (576 of 779), short of the 90% aim at the cluster (Release 1.3 run record, section 6). None found a
marker. The tile's own layout is checked at its level.

The crosstalk delay estimate of section 5.4 misses setup and hold on the
paths listed there; it is an estimate and no limit of the specification
applies to it.

The route-table SRAMs have a typical-only timing model, so every path and
power figure that touches them is an estimate.
