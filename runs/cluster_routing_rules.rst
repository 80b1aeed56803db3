================================================
Cluster routing rules check: the tile abstract
================================================

The sign-off routing rules check runs the router's checker over the cluster
in vertical strips, each cut into windows of 17 um (seven gcells of
2.428 um). In cluster run 6 the strip below x = 79.344 um had printed
nothing after its grid line when the run was stopped at 155 minutes, and in
run 4 the same strip reached its 30-minute time-out::

    [INFO DRT-0033] M1 shape region query size = 4867131.
    [INFO DRT-0176] GCELLGRID X 0 DO 166 STEP 2428 ;
    [INFO DRT-0177] GCELLGRID Y 0 DO 76 STEP 2428 ;

The run's routing folder holds the script and log of this strip only. They
were written at 03:23, right after nets.def, and no file of another strip is
there.

1. Measurements
===============

The checker (drt::check_drc) was run on run 6's final.odb and nets.def,
read as the sign-off script reads them and with its gcell grid, on one
thread. Each box of 1 um lay in the middle of one window, so one window was
checked, and its markers were counted inside the box. The figures of the
following table are from that run. Window (i, j) spans x from 17i to
17(i+1) um and y from 17j to 17(j+1) um.

=======  ====================================  ========  =====  =====  ===========  =========
Window   Place                                 Tile OBS  Cells  Wires  Time         Markers
=======  ====================================  ========  =====  =====  ===========  =========
(0, 5)   spine west end, pin column, APB, TAP  0         1,279  1,099  8.1 s        0
(23, 5)  spine east end                        0         798    0      7.1 s        0
(0, 0)   u_tile4 link edge                     3,353     624    416    42.4 s       2
(5, 9)   u_tile0 east edge                     6,204     251    3      83.6 s       0
(5, 8)   u_tile0 east edge                     13,725    432    980    440 s        0
(0, 9)   u_tile0 west edge                     18,590    372    0      734 s        0
(0, 8)   u_tile0 west edge                     24,282    384    0      1,202 s      0
(1, 1)   inside u_tile4                        40,738    0      0      over 50 min  no result
(7, 1)   inside u_tile5                        40,144    0      0      over 20 min  no result
(1, 1)   as above, no signal wire read         40,738    0      0      over 6 min   no result
=======  ====================================  ========  =====  =====  ===========  =========

Tile OBS counts the obstruction rectangles of the tile's abstract on M1 to
M6 inside the window (30,119 of the 40,738 in window (1, 1) are on M1),
Cells the cluster's own cells and Wires the cluster's wire segments that
start there. Spine windows with 800 to 1,300 cells take seconds, while the
time of a window over a tile grows about as the square of the tile
rectangles in it (to the power 1.7 to 2.1 between 6,204 and 24,282),
whether or not cluster cells and wires lie there. At that rate a window
inside a tile, with about 40,000, would take close to an hour. The window
inside u_tile5 lies in the third strip and is as slow as the one inside
u_tile4. Every stack sample taken in these runs
was in the checker's polygon set-up
(FlexGCWorker::Impl::initNet_pins_polygonCorners_helper).

The same windows were then run with a changed copy of the abstract, with
one rectangle over the inside of the tile in place of the rectangles it
covers and the pins and M5 and M6 as built. The following table gives the
results.

====================================  ==========  ======  ===========
Copy of the abstract                  OBS a tile  Window  Time
====================================  ==========  ======  ===========
as built                              656,289     (1, 1)  over 50 min
M1 covered                            173,913     (1, 1)  239 s
M1 to M4 covered, 1 um band left      15,723      (1, 1)  5.1 s
                                                  (7, 1)  2.8 s
M1 covered, M2 to M4 with 2 um band   20,493      (1, 3)  4.6 s
                                                  (7, 7)  2.5 s
M1 covered, M2 to M4 with 10 um band  70,750      (1, 3)  36.2 s
                                                  (1, 7)  32.8 s
                                                  (1, 1)  3.2 s
====================================  ==========  ======  ===========

With the 10 um copy the whole west strip, checked as the sign-off script
does, finished in 409 s on two threads and left 737 markers (section 4).
Its M1 region query fell from 4,867,131 to 1,217,123 shapes.

2. Cause
========

The tile's abstract has been written with write_abstract_lef -bloat_factor 0
since tile run 9 (flow/tile/final.tcl), so that its obstructions keep the
shapes of the tile's own cells and wires. The following table gives the
obstruction rectangles of one tile.

=========  ===========
Layer      Rectangles
=========  ===========
M1         482,377
M2         78,032
M3         52,342
M4         29,140
M5         5,318
M6         1,080
Implants   8,000
=========  ===========

At the cluster all of a tile's obstructions in one window belong to one
owner, and the checker's set-up of that owner's polygons grows far faster
than the number of its rectangles. The same shapes in the tile's own check,
where they are spread over 16,899 nets and 38,138 cells (fill included),
took 2 minutes for the whole tile on four threads. The west strip has 45 of
its 55 windows over u_tile0 and u_tile4, which lie almost wholly inside it,
and its windows carry 1.18 million tile rectangles against 0.93 to 0.95
million in the middle strips of the same width. The pin column, the APB, TAP
and BIST logic and the cluster's wires are not the cause: 111 west pins on
M4 and 2,256 link pins on M5 lie on their tracks, and the spine windows
there take seconds.

The checker's time was not measured for the other strips. The window inside
u_tile5 was as slow as the ones in the west strip.

3. Fix proposed
===============

In flow/tile/final.tcl, after the M6 band obstructions are destroyed and
before write_abstract_lef -bloat_factor 0, an obstruction
(odb::dbObstruction_create) is added on M1 over the whole tile and on M2,
M3 and M4 over the tile less a band along its edges, left open for pin
access. The abstract writer merges the tile's own shapes into these
obstructions and leaves the pins and the band as they are. Written so from
the tile's final layout with a 1 um inset on M1 and a 10 um band on M2 to
M4, the abstract held 1 rectangle on M1, 26,294 on M2, 19,345 on M3 and
10,875 on M4, and its pins were unchanged.

The cluster must then be routed again from global routing on, not mended by
an ECO. Its route now threads M2 to M4 among the tile's own wires, with
15,167 segments of 1,690 nets lying more than 2 um inside a tile outline and
24 deeper than 15 um, although flow/cluster/grt.tcl plans only the free M6
bands and M7 over a tile. With a 10 um band, 125 segments of 55 nets lie
under the new obstruction, and about 1,690 nets with a 2 um band. A 2 um
band keeps the checker's windows near 5 s and the route to the plan, but takes
those tracks from the tiles' pin rows, so it must be judged at global
routing. A 10 um band gave the strip time above.

4. Markers at the tile pins
===========================

The markers of the west strip in the 10 um copy are given in the following
table.

===============================================  =====
Markers                                          Count
===============================================  =====
Lef58EolKeepOut at the u_tile0 and u_tile4 pins    686
Short and spacing under the new obstruction         32
Between cluster nets in the spine                   19
===============================================  =====

The first kind lies on M5 at the pin ends of u_tile0 and u_tile4 (y = 5.33,
67.57, 117.92 and 180.16 um), where M5 was as built. Window (0, 0) with the
abstract as built gave the same two markers at one of these pins::

    violation type: Lef58EolKeepOut
        srcs: net:net27688 inst:u_tile4
        bbox = (7.9200, 5.3300) - (7.9200, 5.3300) on Layer M5

The second kind comes from three nets whose M4 wires lay under the new
obstruction. The third was checked again with the abstract as built in a box
from x = 38 to 79 um and y = 115.5 to 117 um. Its five end of line and
corner spacing markers on M5 near x = 49 to 53 um came back there, and its
eight min width markers at y = 116.96 um, 2 um below a window edge, did not.

The abstract's obstructions reach the pins. Of the 837 signal pin
rectangles on M3 and M5, 159 are repeated exactly as obstruction
rectangles, 677 are overlapped or touched by one, and one is clear. A
cluster wire ending on such a pin then ends inside an obstruction of the
tile. Unless these markers are cleared, the rules check will fail on them
once it finishes. A short step after write_abstract_lef should therefore
drop the obstruction rectangles that repeat a pin and cut back those that
reach one by the layer's end-of-line keep-out, or make them part of the
pin. This was not tried.

5. Not settled
==============

Why the checker's set-up grows so steeply with one owner's shapes was not
found, since its build has no symbols. The router left no marker at the tile
pins in run 6, and why its own check differs from the fresh one was not
found. The strips east of the first were not timed. The tile's own check
also ran a pass with 21.3 um windows, and whether the cluster's check does,
and how long that would take, was not measured. The cluster was
not routed again with the covered abstract, so its congestion and timing
with either band are open.

6. Result
=========

From commit 7410aae the tile's abstract covers M1 on the whole tile and M2
to M4 inside a 2 um edge band, and each obstruction rectangle that touches a
pin on its layer, directly or through other such rectangles, is joined to
the pin (767 rectangles on 766 pins). One tile's abstract then holds about
12,000 rectangles instead of 656,289. Cluster run 10 was routed again from
the floorplan with that abstract, with no router marker left, and the
sign-off routing check finished and passed::

    PASS  routing      6 of 6 items passed, 923 s

Its six strips, in two window sizes, took between 84 s and 272 s each on the
run's threads. The run was made without --record; the clean release run
records the figure.
