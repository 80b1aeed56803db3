============================================================
Cluster runs 8 to 10: SRAM clocks, routed repair and abstract
============================================================

Runs 8 to 10 follow run 7 (runs/cluster_r7_skew.rst) on tile run 9's layout.
Each took one set of fixes, and the following table gives their results at
SS, timed flat with the tiles' netlists and parasitics by the project's own
scripts (make flat-timing, make clock-skew).

===============================  ===========  ===========  ===========
Figure                           Run 8        Run 9        Run 10
===============================  ===========  ===========  ===========
Final setup, flow constraints    +6.8 ps      +17.3 ps     +25.3 ps
Final hold, flow constraints     +9.9 ps      +12.3 ps     +13.8 ps
Flat setup, every mode           not run      +17.5 ps     +25.5 ps
Flat hold, every mode (FF)       not run      +12.3 ps     +13.2 ps
Skew tile to spine               28.4 ps      28.4 ps      39.8 ps
Skew over the cluster            47.4 ps      47.4 ps      53.0 ps
Routed repair pass 1, cells      0            +707         +187
===============================  ===========  ===========  ===========

1. Run 8: SRAM clock buffers
============================

Each route-table SRAM's clock buffer took the feed, among the nets above its
leaf, and the size that brought its pin nearest its column's mean. The
SRAM clocks moved from up to 497 ps to 418 to 445 ps, inside the tiles' 434
to 466 ps, and the skew between tile and spine registers fell to 28.4 ps.
The shift pass now repaired hold alone and left func timing as it was, but
the first pass again undid all three rounds: its slew and load repair
buffered about 1,500 long nets into the tiles and lost 16 to 23 ps of setup
each time::

    Round 1 undone: ... setup slack -15.706, total -263.878, hold slack 12.278

The Liberty and SDC limits were met on the routed layout before that repair
(worst slew slack 171 ps, read by report_check_types after extraction), so
the buffering answered only the router's own targets.

2. Run 9: routed repair without slew and load repair
=====================================================

The first pass left slew and load repair out and repaired setup to 15 ps
and hold to 10 ps. It kept its first round (707 cells), and flat setup at SS
rose to +17.5 ps in every mode.

3. Run 10: covered tile abstract
================================

The tile's abstract covers M1 to M4 inside a 2 um edge band and joins each
pin's own wires to the pin (runs/cluster_routing_rules.rst). The cluster was
built again from the floorplan. Global routing no longer had the tiles' free
M2 to M4 tracks, yet detailed routing and both repair passes ended with no
router marker, and flat setup rose to +25.5 ps. The tile-to-spine skew grew
to 39.8 ps, at u_tile7's rt_rsp_entry[6], because placement moved and the
column 3 tree took two delay buffers. It stays inside the 50 ps budget.

Sign-off ran whole on run 10 at commit 0146b0a, without --record. Every
check passed but three: crossings, gatesim and record. The crossings and
gatesim items failed only because their open items had been fixed while the
run was under way ("nothing fails under the pending row ... remove the
row"), and record compared against run 4's figures. The routing rules check
finished for the first time (6 of 6 items in 923 s), the reset crossing
passed in every mode, and slack passed in all 84 mode and corner items::

    PASS  routing      6 of 6 items passed, 923 s
    PASS  slack        84 of 84 items passed, 575 s
    OPEN  goals        4 of 5 items passed, 0 s
