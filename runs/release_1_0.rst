=================
Release run 1.0
=================

Release 1.0 is commit c32db9a. Its figures come from the release run of
section 3, made on that commit. Sections 1 and 2 keep two earlier attempts:
the first failed the cluster's rebuilt check, and after the second a run of
the drc check with another seed found a fault in the cluster's power grid
(design review, R29), which c32db9a mends.

1. First attempt (4d8c544)
==========================

The release run cloned commit 4d8c544 into an empty folder and ran `make
signoff SIGNOFF_FLAGS=--record` there, on eight threads. The tile had been
built in the same clone at commit 1d9012f, whose tile inputs equal the
release commit's, and its stages were found up to date. The cluster was built
from synthesis. Its final stage gave the figures of cluster run 11 exactly
(setup +15.2 ps, hold +12.7 ps, 40,662 cells), and the tile those of tile
run 10.

The sign-off summary lines were::

    SIGNOFF PASS floe_tile: 26 passed; not applicable: lock, frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL floe_cluster (not signed off): 27 passed; failed: rebuilt;
        open: goals; not applicable: lock, frozen, antenna, faults, record

The rebuilt check failed because build/floe_cluster/bumps.toml, which it
compares with signoff/floe_cluster_bumps.toml, is made only by `make
cluster-bumps`, and a clean clone had never made it. cluster-final now
depends on it. The run was not repeated. The goal bench_permutation_flits_
per_kcycle is open at 7,993 against 8,000 (R21). The lock check is not
applicable outside the working tree.

The project's own scripts all passed::

    SCAN SHIFT PASS: 4682 strobes on 8 chains
    SCAN SHIFT PASS: 37340 strobes on 8 chains
    XCHECK PASS
    route-markers build/floe_cluster/logs/6_eco.log: 0 markers left: PASS
    flat ss: PASS   (setup +15.4 ps in func, capture and mbist)
    flat ff: PASS   (hold +11.3 ps)
    skew ss func     tile to spine      40.5 ps  limit  50.0  PASS
    slvt-share floe_cluster: 15843 of 167774 cells, 9.44% (limit 32%) PASS

Sign-off's figures of this run are in runs/signoff.csv. `make handoff` was
not run on this clone.

2. Second attempt (200e1d3)
===========================

Commit 200e1d3 was cloned into an empty folder beside the locked limits,
with build/ a link to an empty scratch folder, and the clone ran::

    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8
    make handoff THREADS=8

Both ended with status 0. Other runs (drc runs with other seeds) shared
the machine's 15 cores while it ran. The steps took:

=================================  ===========  ========
Step                               From         Minutes
=================================  ===========  ========
tile, synthesis to final views     16:15        1
cluster, synthesis to final views  16:16        4
tile sign-off                      16:20        10
cluster sign-off                   16:30        32
own scripts of make signoff        17:02        2
make signoff in all                16:15        49
make handoff                       17:04        16
=================================  ===========  ========

The final DEF of each level equals that of the first attempt and of tile
run 10 and cluster run 11 byte for byte, header comments aside, and the GDS
files equal theirs record for record, apart from the dates that a GDS
stream carries.

2.1 Sign-off
------------

The summary lines were::

    SIGNOFF PASS floe_tile: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster (not signed off): 29 passed; open: goals;
        not applicable: frozen, antenna, faults, record

The lock check ran and passed at both levels, and the cluster's rebuilt
check passed. The only open item is the goal
bench_permutation_flits_per_kcycle, 7,993 against at least 8,000 (design
review, R21), listed in signoff/pending. Record is not applicable because
--record wrote the run's figures (23 of the tile, 25 of the cluster) to
runs/signoff.csv; the file came out equal to the committed one.

Excerpts of the reports:

=============================  ===================================  ===================================
Item                           floe_tile                            floe_cluster
=============================  ===================================  ===================================
worst setup                    +42.7 ps, func at SS                 +29.6 ps, func at SS
worst hold                     +12.6 ps, func at FF                 +11.0 ps, func at FF
IR drop, VDD and VSS           0.159 %, 0.169 %                     1.390 %, 1.464 %
power at TT, workload window   7.594 mW                             111.1 mW (SRAMs estimated)
mutants, all and control       30 of 30, 19 of 20                   29 of 30, 20 of 20
coverage, lines and branches   100 %, 100 %                         99.5 %, 99.3 %
drc windows                    36 of 70                             156 of 779
=============================  ===================================  ===================================

The survivors are tile mutant 105 and cluster mutant 8, the same as in the
first attempt; the production test document (section 9.1) gives why no
test within the specification catches them. The tile's rtl check left 313
of 12,886 compare points (the CRC state registers) to 64 random runs of
20,000 cycles; make tile-equiv-final proved them (section 2.2). The cluster's
exceptions check lists the four scan port multicycles as in need of the
project's proof or assertion; the shift testbench asserts them (production
test document, section 8).

2.2 Own scripts
---------------

Every own script of make signoff passed::

    tile-equiv-final   equivalent, register by register, scan_en held at 0
    SCAN SHIFT PASS: 4682 strobes on 8 chains
    SCAN SHIFT PASS: 37340 strobes on 8 chains
        lockup latches: 308428 output changes checked against clk
        scan port rules: 46533 input changes and strobes checked
    XCHECK PASS
    check_targets tile: PASS; check_targets cluster: PASS
    route-markers: 0 markers left at both levels: PASS
    flat ss: PASS   (setup +15.4 ps in func, capture and mbist, hold +33.0 ps)
    flat ff: PASS   (hold +11.3 ps)
    skew ss func     within tile 26.9 ps, tile to spine 40.5 ps, cluster 58.6 ps: PASS
    slvt-share: PASS at both levels

2.3 Hand-off
------------

make handoff wrote the next files (sizes in bytes; the views are hard links
into the build folders).

=====================================  ===========  =====================================  ===========
floe_tile                              Bytes        floe_cluster                           Bytes
=====================================  ===========  =====================================  ===========
floe_tile.gds                          23,273,342   floe_cluster.gds                       106,698,988
floe_tile.lef                          959,102      floe_cluster.lef                       73,103,050
floe_tile.v                            1,947,149    floe_cluster.v                         4,740,873
floe_tile.spef                         16,132,562   floe_cluster.spef                      102,239,905
floe_tile_ss.lib                       2,301,689    floe_cluster_ss.lib                    6,042,538
floe_tile_tt.lib                       2,338,144    floe_cluster_tt.lib                    6,031,610
floe_tile_ff.lib                       2,321,604    floe_cluster_ff.lib                    5,971,677
sdc/func.sdc                           382,656      sdc/func.sdc                           1,926,112
sdc/capture.sdc                        382,665      sdc/capture.sdc                        1,926,121
sdc/shift.sdc                          359,503      sdc/shift.sdc                          1,007,816
                                                    sdc/mbist.sdc                          1,926,115
floe_tile_scan_chains.txt              296,417      floe_cluster_scan_chains.txt           2,957,231
floe_tile_test_pins.txt                1,203        floe_cluster_test_pins.txt             1,427
floe_tile_slack.txt                    5,386        floe_cluster_slack.txt                 7,988
=====================================  ===========  =====================================  ===========

The chain order files give the tile's chains as 2 x 522 and 6 x 521 flops and
the cluster's as 4 x 4,604 and 4 x 4,603 flops, each through ten lockup
latches (production test document, section 2).

The hand-off constraints loaded in a plain timer session with the hand-off
netlist, SPEF and Liberty alone, and their worst slack was compared with the
release run's sign-off reports: 36 items of the tile and 60 of the cluster,
all within the 15 ps tolerance. The largest gaps and their causes are given
in the integration notes, section 8.3; the worst of each level:

=======  =======  ======  ==========  ===========  ===========  ======
Level    Mode     Corner  Check       Hand-off ps  Sign-off ps  Gap ps
=======  =======  ======  ==========  ===========  ===========  ======
tile     func     SS      setup       38.3         42.7         -4.5
tile     func     FF      hold        13.2         12.6         +0.6
tile     shift    SS      setup       3,770.6      3,761.5      +9.1
cluster  func     SS      setup       20.1         29.6         -9.4
cluster  func     FF      hold        11.9         11.0         +0.9
cluster  shift    SS      setup       578.3        579.5        -1.2
=======  =======  ======  ==========  ===========  ===========  ======

The layout pictures were drawn again from this run's databases
(make tile-image cluster-image) and equal the committed ones byte for byte.

2.4 DRC runs with other seeds
-----------------------------

Sign-off's drc check runs the deck on a sample of the die's 10 um windows
(36 of the tile's 70, 156 of the cluster's 779). It was run again alone,
`signoff run ... --only drc --seed N --out <own folder>`, on the GDS files of
the working tree's build, which equal this attempt's record for record apart
from their dates. Every run of the tile passed. Of the cluster's runs with
seeds 1 to 10, nine passed and the run with seed 9 failed::

    fail rule/V6.S.1-2-3: 8 of 'Min. spacing between V6 : 45nm' at
        (380.42, 179.37) in floe_cluster, (380.42, 179.29) in floe_cluster,
        (380.42, 179.14) in floe_cluster and 5 more

Three via arrays of the grid stood on one M6/M7 crossing there: one across
the crossing and two one cut wide at its ends, whose cuts lay 5 nm from the
main array's. The M6 stripe piece began inside the M7 stripe, at
x = 380.383 um. One more crossing had the same three arrays, at
(212.9, 168.8). The release commit removes the four narrow arrays in the
cluster's final stage (design review, R29); section 3.4 gives the coverage
of the mended layout.

3. Release run (c32db9a)
========================

Commit c32db9a was cloned into an empty folder beside the locked limits,
with build/ a link to an empty scratch folder, and the clone ran::

    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8
    make handoff THREADS=8
    make tile-image cluster-image

All ended with status 0. A run of the drc check (section 3.4) shared the
machine during the first 17 minutes. The steps took:

=================================  ===========  ========
Step                               From         Minutes
=================================  ===========  ========
tile, synthesis to final views     18:52        1
cluster, synthesis to final views  18:53        4
tile sign-off                      18:57        12
cluster sign-off                   19:09        30
own scripts of make signoff        19:39        2
make signoff in all                18:52        49
make handoff                       19:41        15
=================================  ===========  ========

The tile's final DEF equals that of sections 1 and 2 byte for byte, header
comments aside. The cluster's differs from section 2's in four lines, the
four grid via arrays that the final stage removed; its 7_fill stage, the
last before them, is unchanged. Both GDS files equal those of the working
tree's build record for record, apart from their dates.

3.1 Sign-off
------------

The summary lines were::

    SIGNOFF PASS floe_tile: 27 passed; not applicable: frozen, macros,
        antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster (not signed off): 29 passed; open: goals;
        not applicable: frozen, antenna, faults, record

The lock check ran and passed at both levels, and so did the cluster's
rebuilt check. The only open item is the goal
bench_permutation_flits_per_kcycle, 7,993 against at least 8,000 (design
review, R21), listed in signoff/pending. --record wrote 23 figures of the
tile and 25 of the cluster to runs/signoff.csv, which came out equal to the
committed file. The report excerpts are those of section 2.1, figure for
figure: setup +42.7 ps and +29.6 ps (func at SS), hold +12.6 ps and
+11.0 ps (func at FF), IR drop 0.159 % / 0.169 % and 1.390 % / 1.464 %,
power 7.594 mW and 111.1 mW, mutants 30 of 30 and 19 of 20 at the tile, 29
of 30 and 20 of 20 at the cluster with the same two survivors, coverage
100 % / 100 % and 99.5 % / 99.3 %. The drc check ran on 36 of the tile's 70
windows and 156 of the cluster's 779 and found no marker.

3.2 Own scripts
---------------

Every own script of make signoff passed, with the figures of section 2.2:
the final tile netlist equivalent to the RTL register by register; chain
shift with 4,682 and 37,340 strobes, 308,428 lockup latch output changes and
46,533 scan port changes and strobes checked; the four-state check; the
targets and router markers at both levels; flat setup +15.4 ps at SS and
hold +11.3 ps at FF; skew 26.9 ps within a tile, 40.5 ps tile to spine and
58.6 ps over the cluster at SS; SLVT 8.78 % and 9.44 %.

3.3 Hand-off
------------

make handoff wrote the next files (sizes in bytes; the views are hard links
into the build folders).

=====================================  ===========  =====================================  ===========
floe_tile                              Bytes        floe_cluster                           Bytes
=====================================  ===========  =====================================  ===========
floe_tile.gds                          23,273,342   floe_cluster.gds                       106,697,436
floe_tile.lef                          959,102      floe_cluster.lef                       73,103,050
floe_tile.v                            1,947,149    floe_cluster.v                         4,740,873
floe_tile.spef                         16,132,562   floe_cluster.spef                      102,239,905
floe_tile_ss.lib                       2,301,689    floe_cluster_ss.lib                    6,042,538
floe_tile_tt.lib                       2,338,144    floe_cluster_tt.lib                    6,031,610
floe_tile_ff.lib                       2,321,604    floe_cluster_ff.lib                    5,971,677
sdc/func.sdc                           382,656      sdc/func.sdc                           1,926,112
sdc/capture.sdc                        382,665      sdc/capture.sdc                        1,926,121
sdc/shift.sdc                          359,503      sdc/shift.sdc                          1,007,816
                                                    sdc/mbist.sdc                          1,926,115
floe_tile_scan_chains.txt              296,417      floe_cluster_scan_chains.txt           2,957,231
floe_tile_test_pins.txt                1,203        floe_cluster_test_pins.txt             1,427
floe_tile_slack.txt                    5,386        floe_cluster_slack.txt                 7,988
=====================================  ===========  =====================================  ===========

The chain order files give the tile's chains as 2 x 522 and 6 x 521 flops and
the cluster's as 4 x 4,604 and 4 x 4,603 flops, each through ten lockup
latches (production test document, section 2).

The hand-off constraints loaded in a plain timer session with the hand-off
netlist, SPEF and Liberty alone, and their worst slack was compared with
this run's sign-off reports: 36 items of the tile and 60 of the cluster,
all within the 15 ps tolerance. The causes of the gaps are given in the integration notes, section 8.3. The
worst items of each level:

=======  =======  ======  ==========  ===========  ===========  ======
Level    Mode     Corner  Check       Hand-off ps  Sign-off ps  Gap ps
=======  =======  ======  ==========  ===========  ===========  ======
tile     func     SS      setup       38.3         42.7         -4.5
tile     func     FF      hold        13.2         12.6         +0.6
tile     shift    SS      setup       3,770.6      3,761.5      +9.1
cluster  func     SS      setup       20.1         29.6         -9.4
cluster  func     FF      hold        11.9         11.0         +0.9
cluster  shift    SS      setup       578.3        579.5        -1.2
=======  =======  ======  ==========  ===========  ===========  ======

The tables of both levels, each item's path included, came out equal to
those of section 2.3, as did the chain order files.

The layout pictures were drawn again from this run's databases.

3.4 DRC coverage
----------------

flow/drc_windows.py reads each drc run's window clips and report, places
each clip on its window and counts the union; its output is in
runs/drc_windows_tile.txt and runs/drc_windows_cluster.txt, which it
generated. The tile's layout is that of section 2, so its runs with other
seeds count in full. The cluster's runs of section 2 count outside the
eight windows within 5 um of the removed via arrays (columns 38 and 39 by
rows 17 and 18, columns 21 and 22 by rows 16 and 17); the run with seed 9
was made again on the release layout (fixed_s9) and passed.

=============  ==========  =======  =======  ===========  ============  ========
Level          Run         Windows  New      Union        Share         Minutes
=============  ==========  =======  =======  ===========  ============  ========
floe_tile      release     36       36       36 of 70     51.4 %        10
floe_tile      seed 1      36       13       49 of 70     70.0 %        11
floe_tile      seed 2      36       6        55 of 70     78.6 %        11
floe_tile      seed 3      36       3        58 of 70     82.9 %        11
floe_tile      seed 4      36       2        60 of 70     85.7 %        11
floe_tile      seed 5      36       0        60 of 70     85.7 %        10
floe_tile      seed 6      36       1        61 of 70     87.1 %        10
floe_tile      seed 8      36       1        62 of 70     88.6 %        11
floe_tile      seed 10     36       1        63 of 70     90.0 %        11
floe_cluster   release     156      156      156 of 779   20.0 %        30
floe_cluster   seed 9      156      73       229 of 779   29.4 %        16
floe_cluster   2nd att.*   156      0        229 of 779   29.4 %        31
floe_cluster   seed 1*     156      38       267 of 779   34.3 %        44
floe_cluster   seed 2*     156      36       303 of 779   38.9 %        44
floe_cluster   seed 3*     156      30       333 of 779   42.7 %        45
floe_cluster   seed 4*     156      36       369 of 779   47.4 %        43
floe_cluster   seed 5*     156      20       389 of 779   49.9 %        35
floe_cluster   seed 6*     156      20       409 of 779   52.5 %        35
floe_cluster   seed 7*     156      16       425 of 779   54.6 %        36
floe_cluster   seed 8*     156      14       439 of 779   56.4 %        28
floe_cluster   seed 10*    155      15       454 of 779   58.3 %        28
=============  ==========  =======  =======  ===========  ============  ========

Runs marked * were made on the layout of section 2 and count outside the
eight changed windows; '2nd att.' is that attempt's own draw, the same as
the release run's.

Every run listed passed with no marker. Tile runs used two threads and
cluster runs three to twelve, besides the release runs' eight. Tile seeds 7
and 9 were started and stopped once their clips were cut, because their
draws held no window that the earlier runs had missed; they checked
nothing.

The tile's union covers 63 of its 70 windows, 90.0 %. The cluster's covers
454 of 779, 58.3 %, short of the 90 % asked for. The check's draw favours
windows with the cluster's own cells: of the 439 windows not wholly inside
a tile, 355 were checked, but of the 340 that lie wholly inside a tile only
99. The last runs added 14 to 16 windows each, so 90 % would take several
tens more runs at 28 to 45 minutes each. The tile layout inside those
windows is the one checked at the tile level (90.0 % of its windows); the
cluster's grid on M7 to M9 over the tiles is checked only where a window
was drawn. This item stays open.
