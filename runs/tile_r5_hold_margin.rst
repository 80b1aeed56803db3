===============================
Tile run 5: hold repair margin
===============================

Run 4 met hold at FF by only 5.8 ps in sign-off. Hold inside a block reads a
few ps worse when the cluster is timed flat, because the cluster's clock
arrives at the tile with its own spread, so that margin was too small to
carry up a level. The hold repair margin was raised from 10 to 15 ps
(``TILE_HOLD_MARGIN``). The clock tree stage still ended 7.6 ps short of the
margin at some ends, and the repair on global routes closed the rest::

    [INFO RSZ-0046] Found 3498 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2499 hold buffers.

Most of these ends are scan paths, where a flop's output drives the next
flop's scan input directly. The following table gives the sign-off figures
before and after.

=======================  ==========  ==========
Figure                   Run 4       Run 5
=======================  ==========  ==========
Setup slack, SS          +57.9 ps    +61.6 ps
Hold slack, FF           +5.8 ps     +11.6 ps
Clock skew               11.5 ps     11.2 ps
Cells, final             15,027      15,958
Cell area                2,751 um2   2,835 um2
Utilization              62.6%       64.5%
=======================  ==========  ==========

The run's figures are recorded in ``runs/signoff.csv``. Power and IR drop
are still not computed, for the testbench reason given in run 4, and the
flat timing of the cluster has not been run.
