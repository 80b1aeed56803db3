=====================================
Tile run 1: first synthesis to GDS
=====================================

The first tile RTL (VC_DEPTH 4) was synthesized at SS and taken through the
whole flow to GDS. The figures of every stage are in ``tile_runs.csv``.

1. Port budgets in synthesis
============================

The first synthesis missed the clock by 63 ps, all of it on the
``sa_req_*`` outputs::

    Path from u_vc_buffer.g_vc[0].read_ptr[1]$_SDFFE_PP0P_/QN to sa_req_tail[0]:
    starts at 0.000, arrives at 168.314, is needed at 105.258, slack -63.057

The path needs 168 ps against a budget of 300 ps. Synthesis charged the
estimated depth of the clock tree (129 ps) to every output, because it counts
port delays from the clock source. The budgets count from the mean clock
arrival at the registers, as the layout times them, so the tree depth was
counted twice. The synthesis script now sets the tree latency of its layout
estimate to zero. The same path then read -3 ps, which placement closed.

The following table gives the synthesis estimate before and after the fix.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
Worst slack, estimate      -63 ps      -3 ps
Cells                      8,107       8,359
Cell area                  1,538 um2   1,553 um2
SLVT share                 6.7%        6.2%
=========================  ==========  ==========

2. Layout
=========

The outline came to 73.9 x 50.2 um from 1,777 um2 of cells with the flops
counted at their scan size. After the swap of 3,073 flops, stitching of eight
chains of 384 and 385 flops, and repair, the placed tile read +44.7 ps of
setup slack at SS. The routed and extracted tile read +14.8 ps of setup and
+8.7 ps of hold slack over SS and FF, with no router violation.

3. Cell count
=============

The tile holds 8,359 cells at VC_DEPTH 4, against the 22,000 of the plan.
The plan's 2,900 um2 estimate is also well above the 1,553 um2 found.

4. Not checked
==============

The run's figures are the flow's own. Sign-off was first run on the next
netlist (``tile_r4_signoff.rst``).
