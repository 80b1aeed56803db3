==============================================
Cluster run 7: spine latency against the tiles
==============================================

Run 7 is the first layout with the reset retiming (two flops after each
reset synchronizer's test-mode bypass) and with the clk columns balanced
against the tiles at the clock tree stage (commit 35095ca, tile run 9's
views). Its aim was the tile-to-spine skew, 60.1 ps at SS in run 6 against
the boundary budget of 50 ps.

1. Cause
========

Timed flat, run 6 clocked the spine's registers 19 to 48 ps ahead of the
tiles' registers of the same column. A tile's registers sit a whole tile tree
(about 200 ps at SS) below its clock pin, while the spine's registers hang on
a shallower tree below the same tap. The tree builder then spread the spine
over 47 ps, so the earliest spine register met the latest tile register 60 ps
apart.

2. Fix
======

At the clock tree stage each column's register net gets a delay buffer at its
root, sized so that the mean SS arrival at the column's spine registers comes
within 5 ps of the tiles' mean register arrival, taken from each tile's clock
pin and the tile view's clock tree paths, plus 12 ps for what the placement
estimate missed against run 6 timed flat::

    cts: column 0 delay buffer BUFx4_ASAP7_75t_R leaves 7.3 ps
    cts: column 1 delay buffer BUFx12f_ASAP7_75t_R leaves -6.1 ps
    cts: column 2 gap 1.4 ps to the tiles after 0 delay buffers
    cts: column 3 delay buffer BUFx4_ASAP7_75t_R leaves 5.6 ps

3. Result
=========

Timed flat at SS, the spine's registers now lie inside the tiles' window, as
the following table shows (func, arrivals in ps at register clock pins).

=======================  ===============  ===============
Group                    Run 6            Run 7
=======================  ===============  ===============
Tile registers           438 to 473       436 to 469
Spine registers          399 to 451       438 to 463
Route-table SRAM clocks  up to 483        459 to 497
Skew tile to spine, SS   60.1 ps          57.0 ps
Skew tile to spine, FF   34.6 ps          33.8 ps
Skew over the cluster    83.6 ps          60.9 ps
=======================  ===============  ===============

The worst pair moved to the route table: bank 2's clock pin, on its own
buffer beside the nearest leaf, came 40 ps after its column's registers, and
tile request registers launch into its address through the bank arbitration.
Run 8 places each SRAM's clock buffer on the feed and size, among the nets
above its leaf, that bring its pin nearest to its column's mean.

Run 7 also ended 160 ps short of func setup at SS after extraction. The first
routed repair pass (flow constraints) tried to buffer 1,475 long spine nets,
lost 70 ps of setup in each round and undid all three, so it kept nothing
(setup +37.1 ps). The second pass, on the shift constraints, where setup has
900 ps in hand, kept the same buffering (1,951 cells)::

    Round 1 undone: ... setup slack -69.910, total -3995.219
    Round 1 kept: setup slack 713.899, total 0.000, hold slack 9.339

The worst func path then ran from the allocator's credit register to the
tiles' cr_level pins through eleven small repeaters (-159.7 ps). From run 8
the shift pass repairs hold alone. Sign-off did not run on this layout.
