==========================
Release 1.1 run record
==========================

Release 1.1 recovers the cluster's full-load power towards the 90 mW plan
of the specification (section 10) and mends the two hand-off weaknesses of
release 1.0. Its first release attempt, on commit 0e69076, signed off the
tile and brought the cluster to 89.99 mW, but the cluster failed three
checks. The crossings failure is mended on the branch since; the clock slew
and DRC failures are open, and no second attempt has run. Release 1.1 is
therefore not signed off, and release 1.0 (commit c32db9a) stays the
signed-off release.

1. Release attempt on 0e69076
=============================

A clean clone of commit 0e69076 beside the locked limits, with its build
folder under /var/cache, ran::

    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=4

Four threads were used for every build step, as in the development builds
that the figures below were first measured on, and the layouts came out
equal to them (tile 16,500 cells, cluster 35,455 cells). The summary lines
were::

    SIGNOFF PASS floe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL floe_cluster (not signed off): 26 passed; failed: crossings, drc, clocks; open: goals; not applicable: frozen, antenna, faults, record

The cluster's failures were::

    FAIL  crossings    11 of 12 items passed
            fail reset/rst_n: ... stage 1 of 2 (u_rst_sync.retime_a_q) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[0], u_rst_sync.retime_b_q
    FAIL  clocks       40 of 44 items passed
            fail slew/func/TT: 66.327 ps (at most 60), u_registers.g_port[0].g_group[2].value[14]$_DFF_P_/CLK; 22 of 3604 pins over
    FAIL  drc          3 of 4 items passed
            fail rule/V4.S.1-2-3: 6 of 'Min. spacing between V4 : 33nm' at (244.91, 66.47) in floe_cluster, (246.35, 67.05) in floe_cluster, (146.94, 67.05) in floe_cluster and 3 more; stock blocks have none
    OPEN  goals        5 of 6 items passed
            fail bench_permutation_flits_per_kcycle: 7993 (at least 8000) [open: ... design review R21]

The power goal of 90 mW passed (89.99 mW). The own scripts of `make
signoff` all passed on the attempt's layout: equivalence of the final
tile, chain shift at both levels (4,682 and 37,340 strobes), the four-state
check, targets, router markers, flat timing (setup +27.4 ps at SS, hold
+10.8 ps at FF), clock skew and SLVT share (10.28% with the tiles). `make
handoff` was not run on the attempt. runs/signoff.csv holds the attempt's
recorded figures.

Cause and state of each failure:

- crossings: the scan stitch ended chain 0 on the first retiming flop
  after the reset synchronizer's bypass. The stitch now treats
  ``*retime_a_q*`` as a synchronizer's first stage (commit after 0e69076).
  On the rebuilt cluster, sign-off's crossings check passes (12 of 12), and
  slack (84 of 84, setup +32.4 ps, hold +4.1 ps) and power (37.81 mW
  without the tiles, 88.94 mW with them) pass too.
- clocks: the error counters' clock gates drive their 32 registers at x8
  without a tree (design review, R31), and 22 clock pins of two counters
  reach 66 ps of slew at TT against 60. Open: a gate placed at its
  registers' centre or a small tree of its own fed from higher in the
  column would mend it, and neither was tried on a whole run.
- drc: six V4 spacing markers at y = 66.5 to 67.1 um, along the south edge
  of the spine on the smaller release 1.1 die. Not examined; open.

2. Power
========

Sign-off power at TT over the workload's measured window, by group and
level, from flow/power_table.py on the per-instance reports (mW):

==========================================  ========  =========  ========  =========
Group                                       1.0 tile  1.0 total  1.1 tile  1.1 total
==========================================  ========  =========  ========  =========
Clock network (tree buffers, clock gates)   0.79      9.05       0.66      7.70
Registers and lockup latches                3.05      30.38      2.18      22.48
Datapath and control logic                  2.12      20.25      2.31      23.42
Repeaters, port and hold buffers            1.62      27.69      1.22      18.74
SRAMs, Liberty model                        0         10.90      0         4.86
SRAMs, 3 mW each                            0         12.00      0         12.00
Leakage                                     0.03      0.82       0.02      0.79
Total                                       7.59      111.09     6.39      89.99
==========================================  ========  =========  ========  =========

The changes behind the figures, each judged on its own build first:

==============================================================  ===============  =================
Change                                                          Tile (mW)        Cluster (mW)
==============================================================  ===============  =================
Release 1.0                                                     7.594            111.1
SRAM clock gates, per-VC CRC gates, per-VC slot write data      7.040            98.6
Error counter clock gates                                       7.040            97.4
Spine flow: no coupling cures, no kept placement repair,        7.237 (tile      94.9
routed wire values; tile output loads at the cluster's means    loads raised)
Tile flow: delay cells for hold, no BUFx12f tree leaves,        6.391            89.3 to 90.0
10 ps routed margin, core for the new growth
==============================================================  ===============  =================

Raising the tile's output loads to the cluster's routed means added about
0.2 mW a tile. Without it the tile's figure would leave out the wire that
the crossbar inputs gained when their repeaters went, which the cluster's
figure leaves to the tile. The coupling cures that were turned off answer
crosstalk, which no check of sign-off judges; the unbuffered crossbar
input nets run up to about 210 um.

3. Other figures
================

======================================  ===================  =============================
Figure                                  Release 1.0          Release 1.1 attempt
======================================  ===================  =============================
Tile sign-off setup / hold              +42.7 / +12.6 ps     +40.7 / +13.4 ps
Cluster sign-off setup / hold           +29.6 / +11.0 ps     +27.9 / +10.6 ps
Flat setup SS / hold FF (every mode)    +15.4 / +11.3 ps     +27.0 / +4.2 ps (rebuilt)
Skew within tile / tile to spine        26.9 / 40.5 ps       25.8 / 40.5 ps (rebuilt)
Skew over the cluster                   58.6 ps              56.9 ps (rebuilt)
Tile IR drop                            0.159 %              0.161 %
Cluster IR drop                         1.46 %               1.53 %
Tile cells / cluster cells              15,890 / 40,650      16,500 / 35,443
Tile die / cluster die                  5,791 / 74,903 um2   5,687 / 73,830 um2
Coverage lines, branches (cluster)      99.5 / 99.3 %        99.5 / 99.3 %
Mutants (tile, cluster)                 30, 29 of 30         29, 28 of 30 (bars 26)
Workload                                7,993                7,993
======================================  ===================  =============================

Figures marked rebuilt come from make flat-timing and make clock-skew on
the build with the crossings fix, which differs from the attempt's layout
only from the cluster's scan stitch on.

4. Hand-off and DRC windows
===========================

The hand-off corrections (integration notes, section 8) were measured on
the release 1.0 tile layout and a cluster rebuilt against the new tile
views: every item within 0.9 ps of sign-off, against 9.4 ps at release 1.0,
and tile shift now times all 17,496 path ends. `make handoff` has not run
on a release 1.1 layout.

DRC windows on the release 1.1 tile (runs/drc_windows_tile.txt): the
attempt's own draw and seeds 1 to 9 cover 65 of 70 windows (92.9%), every
run passing. No seeded run has been made on a release 1.1 cluster layout;
the attempt's own draw failed as above.
