===================================
Tile run 7: core sized for 52%
===================================

Runs 1 to 6 sized the core from the scan netlist's cell area at 52%. Scan
flops, the clock tree, repair buffers and ties then grew the cell area by
about a quarter, and the routed tile stood at 64.6% (run 6), well above the
specification's 52%. From run 7 the floorplan multiplies the scan netlist's
area by the growth that run 6 measured (1.24) before it divides by 0.52::

    floorplan: 2274.7 um2 of cells, 2820.6 um2 planned, die 0 0 92.448 62.640, 328 of 979 M6 tracks reserved

The outline is now 92.4 x 62.6 um, close to the plan's 92 x 61 um, which
had been drawn from an estimate of 2,900 um2 of routed cells. The following
table compares the two runs. Run 7 was taken through the whole sign-off
command at commit 9f054cb (`signoff run --record`).

=======================  ==================  ==================
Figure                   Run 6               Run 7
=======================  ==================  ==================
Die                      73.9 x 50.2 um      92.4 x 62.6 um
Routed cell area         2,839.7 um2         2,793.5 um2
Utilization, routed      64.6%               51.2%
Setup slack, sign-off    +51.9 ps            +41.3 ps
Hold slack, sign-off     +12.3 ps            +11.7 ps
Router violations        0                   0
=======================  ==================  ==================

In run 7 every sign-off check passed except those that run the workload
(bench, coverage, mutants, gatesim, power and ir), which all stop on the
workload's throughput miss of 7,993 flits in 1,000 cycles. The power and IR
figures were therefore not produced in this run.

The first cluster built on this tile (cluster run 1) showed that the tile's
spine pins must keep clear of the SRAM pairs, which led to run 8.
