=============================================
Cluster run 12: repeaters on the spine's nets
=============================================

Release 1.0 drew 111.1 mW at TT on the workload's full-load window, of
which the spine's standard cells took 26.9 mW. The spine grew from 22,747
synthesized cells to 40,650 placed, and 10,416 of them were repeaters that
the router's repair named ``rebuffer`` (11.6 mW). Run 12 changes the
cluster's layout flow only. The tiles and the RTL are those of the release.

1. Cause
========

Traced to their root drivers in the release layout, the repeaters sat on
the tiles' crossbar outputs (2,966 on ``xb_out_flit``, 5.7 mW), on the tiles'
``tx_flit`` outputs (2,956, of which 1,868 were hold buffers), on the
crossbar's mux outputs (1,417) and on ``rt_req_id`` (995). A crossbar input
from tile 0 ran about 210 um along the spine to its eight muxes, which sit
together in the spine's middle at x = 230 to 270 um, through five buffers
(BUFx12f and BUFx3 to BUFx5) spaced about 45 um apart. The pin order of
the tiles' spine edge follows the crossbar's bit order, and the muxes of one
bit stand at one x, so neither placement nor pin order made these nets
longer than the spine's width demands.

The spacing came from the placement repair. On the placement of run 12 it
reported the following with the release settings::

    [INFO RSZ-0037] Found 2500 long wires.
    [INFO RSZ-9972] Found 266 net(s) into or over blocks that need sharper edges.
    [INFO RSZ-0038] Inserted 6539 buffers in 2696 nets.

These are the router's cures against coupling from switching neighbours,
which it applies to inputs of hardened blocks and to wires over them even
with no sign-off aim set. Sign-off judges no crosstalk. With the cures off
the same repair inserted 1,811 buffers in 1,424 nets. A
``-max_wire_length`` of 300 to 1,000 um did not change the count, so the
limit was not one of wire length.

Two further causes added to it. Timing-driven global placement kept its
own repair, +34.7% of the top's cell area in buffers (GPL-1013), which the
placement stage then buffered and sized anew. The platform's estimate of
32 ohm/um for every signal wire is too high for the spine's long nets.
The release routed 43% of their horizontal wire on M6 and 23% of their
vertical wire on M7, and they averaged about 23 ohm/um, vias aside.

2. Fix
======

Four commits change the cluster's flow.

====  ==========================================================  ==============================
Step  Change                                                      File
====  ==========================================================  ==============================
A     timing-driven placement leaves the netlist alone            ``flow/cluster/gplace.tcl``
      (``-keep_resize_below_overflow 0``)
B     signal wires estimated at 24 ohm/um, 0.182 fF/um            ``flow/cluster/wire_rc.tcl``
      horizontal and 0.161 fF/um vertical
C     the router's coupling cures turned off                      ``tools/pnr_cluster_hooks.tcl``
D     the first routed repair pass repairs slew and load too      ``flow/cluster/cluster.mk``
====  ==========================================================  ==============================

Each step was judged at global routing, with the spine's power estimated on
the workload's activity from the release's sign-off run (TT libraries, wires
from the global routes). The following table gives the figures of stage
5_grt.

=============  ======  ===========  =========  ========  ====================
Flow           Cells   Setup (ps)   Hold (ps)  Spine mW  Edges over capacity
=============  ======  ===========  =========  ========  ====================
Release        40,311  +17.5        +10.0      28.3      4
A              37,748  +13.0        +10.2      27.6
A, B           38,415  +15.1        +10.1      28.4
A, C           32,843  +8.7         +10.2      23.7      132
A, B, C        31,694  +20.5        +10.0      22.9      48
=============  ======  ===========  =========  ========  ====================

B alone did not pay with the cures on, but with them off it gained 1,149
cells, 0.8 mW and 11.8 ps of setup, and eased the global routes. Every
over-capacity edge had free tracks, and detailed routing ended without
markers. A trial of C with the placement's repair kept (without A) stopped
in scan stitching, because the placer had put an inverter pair into a chain
path (``scan: chain 5 passes rebuffer7956 (INVx1_ASAP7_75t_R)``).

With A to C, sign-off's electrical check failed one pin in every mode at
SS::

    fail slew/func/SS: 1 pins over; worst _37329_/B 0.3572 ns (at most 0.32)

A half adder's SN output drove 29 um unbuffered. The first routed repair
pass had skipped slew and load repair since runs 7 and 8, in which it
buffered 1,500 nets against coupling. With the cures off, D turns it back
on. It added 27 cells and left no pin over a limit.

3. Result
=========

The following table compares release 1.0 with run 12 (A to D). Power and
cell counts are sign-off's, slack is the flow's final figure, and flat
timing and skew come from the project's scripts. Flat hold at SS in shift
was +6.4 ps, skew across the cluster 42.2 ps at SS, and the SLVT share
11.45% of the cluster's cells (22.1% of the spine's).

==================================  ============  ============
Figure                              Release 1.0   Run 12
==================================  ============  ============
Spine standard cells, TT            26.9 mW       21.3 mW
Spine repeaters (``rebuffer``)      10,416        2,965
Spine hold buffers                  3,176         1,703
Spine clock buffers                 260           221
Spine cells, routed                 40,650        31,751
Final setup / hold, flow            +15.2 / 12.7  +50.1 / 10.1
Flat setup at SS, every mode        +15.4 ps      +50.9 ps
Flat hold at FF, every mode         +11.3 ps      +8.0 ps
Skew tile to spine, SS              40.5 ps       36.0 ps
==================================  ============  ============

On the final layout sign-off's power, slack (84 items) and electrical (25
items) checks passed, and the layout of A to C alone had given the same
21.3 mW. The cluster's total is the tiles' and SRAMs' 84.2 mW, which did
not change, plus the spine's, about 105.4 mW against 111.1 mW.
Note that the wire between a tile's output pin and its first load is
charged to the tile's own figure, so part of the saving on ``xb_out_flit``
is wire that now hangs on the tile's pin without a spine buffer.

Of the spine's remaining power, the synthesized logic took 4.8 mW, the
remaining repeaters 3.8 mW, the crossbar's registers 2.7 mW and the clock
tree 2.6 mW.

4. Not changed or not checked
=============================

The 1,868 hold buffers on ``tx_flit`` in the release come from the link
outputs' zero hold delay, taken at the spine registers' mean clock
arrival, which the tree stage sets 12 ps after the tiles' registers. They
fell to about 1,700 spine hold buffers in all, and were left alone because
the offset serves the tile-to-spine skew budget. The clock tree's leaf
buffers (2.0 mW) were not touched. Placement of the crossbar's muxes and
registers was not changed, since the muxes already sat at the median of
their inputs.

Sign-off ran power, slack, clocks and electrical only, and its clocks check
had not finished when this record was written. IR drop, DRC, LVS,
the routing rules and the rest of sign-off were not run on this layout, and
crosstalk, which the cures addressed, is judged by none of them.
