==================================
Tile run 12: power at full load
==================================

Release 1.0 drew 7.594 mW in sign-off's power check at TT, over the
workload window in which every port sends a flit each cycle. Run 12 lowers
that figure in the layout flow alone, with the RTL unchanged, and keeps the
tile's sign-off timing, utilization, SLVT share and chains within their
targets. Three causes were found and mended, and the core was then sized
again for the smaller routed area.

1. Where the power went
=======================

The release run's per-instance report splits the 7.594 mW as the following
table shows.

==============================  =======  ========
Group                           Cells    Power
==============================  =======  ========
Flops, not gated                954      2.03 mW
Flops behind the slot gates     3,216    1.03 mW
Other logic                     4,857    1.75 mW
Clock tree buffers              290      0.78 mW
Output and input port buffers   819      0.63 mW
Rebuffers                       741      0.57 mW
Hold buffers                    4,004    0.43 mW
Other inverters                 1,009    0.39 mW
==============================  =======  ========

2. Hold repair
==============

The 4,004 hold buffers are BUFx2 and BUFx4, the only buffers that the bar
on fractional drives leaves, and each gives about 12 ps at FF. A hold path
must cover 8 ps of uncertainty, the 15 ps repair margin and the 5% derate
on the clock branches that the two registers do not share.

Most of them (2,889) sit on scan paths out of flops that seldom switch,
nearly all in the VC buffer. The chains run in placement order, and the placer lays the slots out bit by
bit, so 2,902 of the 3,149 links between gated flops go from one slot's
gate to another's. Across two gates the common clock path ends ahead of the
gate, and the derate on the 80 ps behind it is not taken back: after the
clock tree such a link had a median hold slack of 8.7 ps, against 22.6 ps
for a link within one slot. These buffers switch only when a slot is
written, about once in 24 cycles, so together they drew 0.045 mW. Chains
ordered slot by slot were therefore not built, because they would make
each scan wire several times longer for little power.

The power was in about 1,030 buffers on nets that switch every cycle or
two. Of these, 724 stood on 256 paths from the input port buffers (rx_flit
and xb_in_flit among them) into the input registers and drew 0.29 mW::

    0.00   98.42 v input external delay          (reference: a slot flop)
   14.04  113.83 v input162/Y (BUFx2_ASAP7_75t_R)
   13.56  127.39 v hold2659/Y (BUFx2_ASAP7_75t_R)
   11.41  138.79 v hold2660/Y (BUFx2_ASAP7_75t_R)
   11.57  150.37 v hold2661/Y (BUFx2_ASAP7_75t_R)
    1.13  120.80 ^ u_ingress.rx_flit_q[0]$_DFF_P_/CLK

The input delay counts from the mean clock arrival, which a slot flop
holds, and the input registers hang about 22 ps later on the branch
without a gate. A tree built without planned skew did not spare these
buffers (1,483 at global route against 1,330), and its setup repair made
217 flops SDFHx4 SLVT, so the tree was left as it is. The repair now pads
with the RVT delay cells HB1xp67 to HB4xp67, freed from the bar for hold
repair only, which give the same delay with fewer and smaller cells.

3. Clock tree
=============

The tree's leaves were 229 BUFx12f, each driving about 18 clock pins, and
their own power (0.25 mW) was a third of the tree's. The tree is now built
from BUFx4, BUFx6f and BUFx8, with BUFx12f only at the root. The leaves are
BUFx6f and BUFx8, the latency rises by about 15 ps, and the slew at a
register stays at 45 ps or less in the flow.

4. Setup margin on global routes
================================

The repair on global routes kept 25 ps of setup in hand, because earlier
runs had read setup about that much worse after extraction. In the release
run it read +33.4 ps at global route and +33.6 ps extracted, and sign-off
gave +42.7 ps. The 25 ps made the repair upsize 66 more flops to SDFHx4
SLVT, at 3.2 uW each against 1.8 uW for SDFHx1 RVT. The margin is now the
10 ps of placement.

5. Core size
============

With fewer and smaller hold cells the routed tile fell to 49.8% of the old
core, under the target of 52%. The floorplan's growth factor from the scan
netlist to the routed area went from 1.24 to 1.20, and the die from 92.448
x 62.640 um to 91.152 x 61.560 um::

    floorplan: 2274.7 um2 of cells, 2729.6 um2 planned, die 0 0 91.152 61.560, 324 of 962 M6 tracks reserved

6. Results
==========

The final run was checked by ``signoff run signoff/floe_tile.toml --only
power,slack,clocks,electrical``::

    PASS  electrical   19 of 19 items passed, 48 s
    PASS  slack        45 of 45 items passed, 48 s
    PASS  clocks       15 of 15 items passed, 160 s
    PASS  power        3 of 3 items passed, 250 s
    figures: power_mw=7.1521 period_ns=1 setup_slack_ns=0.030878 hold_slack_ns=0.011719

The following table compares it with release 1.0. Power is sign-off's, and
the cell figures are the flow's.

==============================  ===============  ===============
Figure                          Release 1.0      Run 12
==============================  ===============  ===============
Power at TT, workload window    7.594 mW         7.152 mW
Flops                           3.057 mW         3.008 mW
Clock tree buffers              0.775 mW         0.658 mW
Hold cells                      0.433 mW         0.110 mW
Setup slack, SS                 +42.7 ps         +30.9 ps
Hold slack, FF                  +12.6 ps         +11.7 ps
Clock skew                      26.2 ps          21.0 ps
Cells                           15,890           15,697
Hold cells                      4,004 BUFx2/x4   3,662 HB
Clock buffers                   290              319
Cell area                       2,823.5 um2      2,724.8 um2
Final utilization               52.1%            52.0%
SLVT share                      8.8%             7.7%
Die                             92.448 x 62.640  91.152 x 61.560
Scan chains                     521 to 522       521 to 522
==============================  ===============  ===============

The steps were judged one at a time with the flow's own power report on
the DEF and its SPEF, with the release run's activity for every pin that
kept its name. Repair cells take new names in every run, so theirs came
from the nets. On the release layout with sign-off's SPEF the report gave
sign-off's 7.594 mW exactly, and with the flow's SPEF 1.2% more. The
following table gives the report after each step.

================================  ==========  ================
Step                              Report      Sign-off
================================  ==========  ================
Release 1.0                       7.687 mW    7.594 mW
Delay cells for hold              7.426 mW
Clock tree buffers                7.290 mW
Setup margin 10 ps, old core      7.143 mW    7.033 mW
Core sized for 52%                            7.152 mW
================================  ==========  ================

On the last step the report read 7.45 mW, because placement on the smaller
core remapped 376 gates that have no activity of their own in the release
run, and only sign-off's simulation gave a figure there. The smaller core
costs about 0.12 mW against the same settings on the old core, mostly in
flop sizes and those gates.

The tile's own scripts passed on the final layout: ``make tile-targets``
(final utilization 52.0%, 8 chains of 521 to 522 flops), ``make
tile-shift`` (4,682 strobes on 8 chains), ``make tile-equiv-final``
(equivalent, register by register) and ``make route-markers`` (no marker
left). The cluster was built again on the new tile views (die 398.628 x
183.330 um for 403.812 x 185.490) and timed flat: setup +19.2 ps at SS,
hold +10.1 ps at FF in every mode (release 1.0: +15.4 and +11.3 ps), skew
within the tile 22.6 ps, tile to spine 25.2 ps, cluster 33.2 ps. The SLVT
share is 7.70% in the tile and 9.29% in the cluster.

7. What did not pay
===================

Each try in the following table was a whole tile run, judged by the flow's
report (release 1.0: 7.69 mW, with the delay cells and the new tree:
7.29 mW).

=====================================  =========================================
Try                                    Outcome
=====================================  =========================================
Tree with no planned skew              8.05 mW against 7.69, as many hold
                                       buffers, 217 flops made SDFHx4 SLVT
Leaf slew aim of 60 ps                 7.60 mW against 7.69 (the new buffer
                                       list alone: 7.41), larger flops
Delay cells free for every repair      routed setup +3.4 ps, input port buffers
                                       became HB1xp67
Delay cells of every threshold         SLVT share 22%, hold cells 0.137 mW
                                       against 0.125 mW in RVT
Power recovery at global route         0.01 mW less
The routed repair's area recovery      round undone, layout unchanged
Growth factor 1.19                     routed setup +1.5 ps, 474 tree buffers
=====================================  =========================================

8. Not checked
==============

A second sign-off run on the same layout (``--only placement,grid,routing,
antenna,ir,drc,lvs,equiv,structure,parasitics,sdc,constrained,goals``)
passed every check it ran. The drc check matters most here, because the
fractional drives were barred to keep pins reachable and the delay cells
are such cells::

    PASS  drc          3 of 3 items passed, 254 s
            note: the deck ran on 36 of the die's 70 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 356 s
    figures: die_area_um2=5611.3 core_area_um2=5286.1 cell_area_um2=2724.8 wire_length_um=94942 timed_endpoints=26244

The IR drop is 0.145% (limit 0.4%) and sign-off's utilization 51.97%. The
drc windows were drawn with the default seed only, so the other 34 windows
are unchecked. The bench, coverage, mutants, gate simulation, rtl,
crossings, corners, exceptions and rebuilt checks did not run on the new
tile. The cluster was not taken through sign-off on the smaller tile, and
its hand-off views were not written again. The output port buffers (0.46
mW, most of them BUFx3 and BUFx6f SLVT) and the input port buffers were
not changed. The README, the specification and the integration notes still
give release 1.0's outline and power, and runs/signoff.csv was not recorded
again.
