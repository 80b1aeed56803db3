==========================
Release 1.4 run record
==========================

Release 1.4 is commit 1c0df6a; its layouts were first built and signed off
at commit 72f0d7d (sections 1 to 9), and 1c0df6a, whose RTL patch also holds
the RTL's own checks, was signed off again from scratch (section 10). It
changes three functions of release 1.3 in metal alone, on the spare cells
of the release 1.3 layouts: the egress stomps the CRC of a poisoned tail,
ev_crc_error counts a packet at most once, and IDCODE reads 0x2F10E001 (interface document, section 9). rtl/ and every
script that builds the release 1.3 layouts are unchanged; the RTL change is
eco/rtl.patch, the testbench and model change eco/bench.patch. The revised
tile is signed off (SIGNOFF PASS); the revised cluster's sign-off is OPEN on
the workload goal alone (design review, R21), as at release 1.3.

1. Release run on 72f0d7d
=========================

A clean clone of commit 21cb9e3 beside the locked limits and RTL, with its
build folder an empty folder under /var/cache, built both release 1.3
levels from scratch (make tile-final, make cluster-final, THREADS=4, 6
minutes). Commit 21cb9e3 differs from 72f0d7d only in files that the base
layouts do not read (the revision's scripts, configurations, patches and
documents). The clone was moved to 72f0d7d, where make found every base
stage up to date by content, and ran::

    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=4     (85 minutes)
    make handoff THREADS=4

make signoff signed off both base levels, ran their own scripts, then
built the revision of both levels (patched sources, synthesis, changed
logic, the revision stage, GDS, SPEF, views), signed both off and ran their
own scripts. Four threads were used for every build step, as in releases
1.1 to 1.3. The summary lines were::

    SIGNOFF PASS floe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS floe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster_eco (not signed off): 30 passed; open: goals; not applicable: antenna, faults, record

The open item of both cluster runs is the workload goal, 7,993 flits in
1,000 cycles against 8,000 (R21). Sign-off recorded its figures in
runs/signoff.csv (--record), which gained the rows of floe_tile_eco and
floe_cluster_eco; the base levels' rows came out as at release 1.3.

The base levels' final DEFs were rebuilt byte for byte::

    build/floe_tile/final.def     SHA-256 f739ef7cea393242c20691f30732fdb12536ee3a72559fb9652cfdf74c08da7b
    build/floe_cluster/final.def  SHA-256 ae52462d241d69cd2dfdebd486d6afca7d309b5029a6670700b5edaab9efb815

The revised levels' final DEFs are::

    build/floe_tile_eco/final.def     SHA-256 0c067805d4ce53a19748a52fa083199379b4ce5e9988704bdef3475dd2200764
    build/floe_cluster_eco/final.def  SHA-256 202bd9eb23727c0333386d18ff5417d14792d12299e8b61caecacbed29388418

The development build gave the same four files. In runs/tile_runs.csv and
runs/cluster_runs.csv the revision is run tile_r15 on tile_r14 and
cluster_r18 on cluster_r17 (stage eco_metal: the revision's routing, with
no router violation left). Commits after 72f0d7d change the documents, the
DRC window counts and the changed-register reader's handling of an equal
comparison, which gives the same changed.txt here. Each level's revision stage
compares its base DEF with the checksum above before it starts
(flow/eco/base.txt), and stopped on a copy of the tile's with one comment
line added (own checks on bad inputs, release 1.4 section).

2. Changed logic
================

The patched RTL was synthesized with the flow's synthesis script, and the
equivalence checker compared each level's netlist with release 1.3's,
register by register (make tile-eco-cones, cluster-eco-cones). The
comparison ended NOT-EQUIVALENT with no point undecided, and the registers
whose next state differs are exactly those that the change means to alter::

    floe_tile     u_egress.tx_flit[24]   u_ingress.ev_crc_error
    floe_cluster  u_tap.dr_shift[28]     u_tap.dr_shift[29]

The new logic was put on spares by hand in flow/eco/tile.tcl and
flow/eco/cluster.tcl, which name each group and the reason for it
(integration notes, section 8.4). The revised tile's final netlist is
proved equal to the patched RTL register by register (make tile-eco-equiv,
certificate accepted), and sign-off's equiv and rtl checks compare both
revised netlists with the patched RTL and its synthesized netlist.

3. Spares used and nets rerouted
================================

=====================================  ==============================  ==============================
Figure                                 floe_tile (each instance)       floe_cluster (spine)
=====================================  ==============================  ==============================
Spares used                            3: XNOR2 of group 07; NAND2     5: NAND2, XOR2, XNOR2 and both
                                       and INV of group 02             INVs of group 30
Spares left / complete groups left     285 / 22 of 24                  895 / 74 of 75
Farthest cell from a complete group    16.0 um (11.0 at 1.3)           17.9 um (17.9 at 1.3)
Nets with new wiring (plan, frozen)    9: 3 new, 4 rerouted, 2         10: 5 new, 3 rerouted, 2
                                       branched                        branched
Router violations of the routing       0                               0
Cells added, removed, moved, resized   0, 0, 0, 0                      0, 0, 0, 0
Wire added (M2 / M3)                   14.2 / 67.0 um                  22.2 / 28.6 um
=====================================  ==============================  ==============================

Sign-off's frozen check passed at both levels, with 0 changes to base
layers, placement, ports, pins, pin order, outline, clock tree and every
layer from V3 up, and nets_rerouted equal to the plan's 9 and 10. The
targets script passed at both levels with the revision's list of used
spares (make eco-tile-targets, eco-cluster-targets). make handoff wrote
the spare lists of release 1.4 with the used spares marked.

4. Masks changed
================

make eco-xor compared the release 1.3 and 1.4 GDS of each level layer by
layer. Only M2, V1, V2 and M3 differ, at both levels, and no other layer,
the base layers and M1 included::

    floe_tile     M2 52 shapes, V1 21, V2 91, M3 43, within (38.182, 3.415)-(80.825, 45.689)
    gds_xor floe_tile: PASS, 4 masks changed, 0 frozen layers changed
    gds_xor floe_cluster: PASS, 4 masks changed, 0 frozen layers changed

The cluster's differences are the spine's, around group 30 beside the TAP,
and the tile's in each of the eight instances. The boxes are listed in
build/floe_*_eco/xor_boxes.txt. No change needed a mask above M3, so the
revision reuses every mask of release 1.3 from V3 up and all base layers.

5. Figures against release 1.3
==============================

The release 1.3 column is the base levels' run in the same release run,
which equals the release 1.3 record.

=============================================  ==========================  ==========================
Figure                                         Release 1.3                 Release 1.4
=============================================  ==========================  ==========================
Tile sign-off setup / hold                     +46.7 / +12.8 ps            +47.6 / +12.8 ps
Cluster sign-off setup / hold                  +26.5 / +12.5 ps            +26.5 / +12.5 ps
Flat setup SS / hold FF (every mode)           +26.8 / +7.7 ps             +26.8 / +7.2 ps
Skew within tile / tile to spine (SS)          25.1 / 34.2 ps              25.1 / 34.2 ps
Skew over the cluster (SS)                     39.8 ps                     39.8 ps
Worst clock slew at TT, cluster / tile         38.3 / 30.3 ps              38.3 / 30.3 ps
Power at TT, tile / cluster                    6.411 / 89.722 mW           6.412 / 89.730 mW
Tile IR drop (VDD, VSS)                        0.168 / 0.149 %             0.168 / 0.149 %
Cluster IR drop (VDD, VSS)                     1.198 / 1.221 %             1.199 / 1.221 %
SLVT share, tile / cluster with tiles          5.58 / 6.45 %               5.58 / 6.45 %
Coverage lines, branches (cluster, tile)       99.5 / 99.3, 100 / 100 %    99.5 / 99.3, 100 / 100 %
Mutants (tile, cluster, of 30; control of 20)  29, 28; 20, 20              29, 28; 20, 20
Workload / stride / latency / credit / BIST    7,993 / 8,000 / 10 / 3 /    7,993 / 8,000 / 10 / 3 /
                                               2,656                       2,656
Shift simulation strobes, tile / cluster       4,682 / 37,340              4,682 / 37,340
Four-state check                               pass                        pass
DRC, LVS, routing rules                        pass                        pass
Hand-off slack against sign-off                within 0.9 / 1.3 ps         within 0.8 / 1.3 ps
=============================================  ==========================  ==========================

No slack moved by more than 2 ps. The tile's setup rose 0.9 ps and the flat
hold at FF fell 0.5 ps, both on paths that the change does not touch.
A first tile patch that gated the poison bit behind the CRC failure lost 81
ps on ev_crc_error and missed setup by 34 ps at SS; the gate went to the
AND3's early input before the release (design review, R39). The cluster's
power rose 8 uW, all of it the spares now switching, and stays 0.27 mW under
the 90 mW goal.

6. Crosstalk estimate
=====================

make eco-crosstalk ran the estimate of the integration notes, section 5.4,
on the revised cluster in the release clone after the release run (99 s).
It counts every coupling capacitance twice for setup at SS and leaves it
out for hold at FF, with the tiles as views and flat. The figures are
estimates and judge nothing.

=====================================  ===========================  ===========================
Figure                                 Release 1.3                  Release 1.4
=====================================  ===========================  ===========================
Setup x2, func, capture, mbist         -201.4 ps views (917 ends),  -201.4 ps views (917 ends),
                                       -214.0 ps flat               -214.0 ps flat (705 ends)
Setup x1 (views / flat)                +26.3 / +26.8 ps             +26.3 / +26.8 ps
Hold x0, shift (views / flat)          -11.7 / -12.5 ps             -11.7 / -12.5 ps
Hold x0, func flat                     -1.9 ps (10 ends)            +1.4 ps
Hold x1 flat                           +7.7 ps                      +7.2 ps
=====================================  ===========================  ===========================

The one figure that moved by more than 2 ps, func hold flat at x0, is on
the same path in both releases (tx6_credit[3] to
u_tile6/u_egress.cr_ret[3]), whose own cells and wires the change does not
touch and whose delays are equal in both reports. The port's input delay
counts from the clock arrival of the register nearest the clock's mean
arrival (at_mean_arrival in the cluster's constraints). That register was
u_tile2's g_vc[1].g_slot[3].data[68] at release 1.3 and is u_tile7's
g_vc[2].g_slot[1].data[61] at release 1.4, and their arrivals at FF without
coupling differ by 3.2 ps (200.3 and 203.5 ps). The tiles' clock wiring is
unchanged (frozen clock_tree); the revision's new M2 and M3 wires change
the extracted loads of the tile slightly, which is enough to change which
register lies nearest the mean. The same change of reference moves the x1
flat hold by 0.5 ps. This was read from the two reports and not tested
further.

7. DRC windows
==============

Sign-off's drc check runs the deck on a sample of 10 um windows. A window
in which the GDS XOR shows no difference within 1 um keeps its release 1.3
results, and the release 1.3 runs count there; every window that holds a
difference must be checked on the release 1.4 layout. The revised layouts
of the development build are the release run's, byte for byte, so seeded
runs of the drc check alone on them count for release 1.4, each with its
own --out and flow/drc_windows.py --save. runs/drc_windows_tile_1_4.txt and
runs/drc_windows_cluster_1_4.txt are the counts, made by
flow/drc_windows.py with the release 1.3 runs given as --earlier and the
XOR's windows as --changed. Every run passed.

==========================================  ======================  ======================
Figure                                      floe_tile_eco           floe_cluster_eco
==========================================  ======================  ======================
Windows within 1 um of a difference         9                       96
Of them checked on the release 1.4 layout   9 of 9                  68 of 96
Runs on release 1.4 (whole run's draw and   4                       23
seeds 101 and up)
Runs on release 1.3 (counted outside the    9                       21
changed windows)
Windows covered                             65 of 70 (92.9 %)       671 of 779 (86.1 %)
==========================================  ======================  ======================

The tile meets the aim of 90%. The cluster does not: 86.1%, short of 90%,
after 23 runs on release 1.4 of about 25 minutes each, four at a time
beside the release run. Its 28 changed windows still unchecked on
release 1.4 (4,13 4,15 5,13 14,2 14,3 14,14 14,15 14,16 18,4 18,14 19,5 24,3 24,5 24,14 24,15 24,16 25,2 25,3 25,5 25,16 34,13 35,2 35,4 35,5 35,14 35,15 35,16 39,4) all lie inside tile instances (26 wholly, 2
partly), where sign-off's draw seldom goes; their differences are the
tile's own, whose 9 windows were checked in the tile's runs. Every
difference in the spine was checked.

8. Sign-off's proof and the form of the patch
=============================================

The first patch wrote the stomp inside the CRC select (tail ? crc_field ^
stomp : data). Its synthesis built the egress CRC trees in another form
than release 1.3's netlist, which the revision keeps, and sign-off's equiv
left 151 egress CRC registers undecided (ABC's last try at 50,000
conflicts), also at four times the patience, and with the synthesis told to
build the operators as release 1.3 did. The equivalence checker proved
every one of them. The patch now applies the stomp after the select, the
same function; synthesis then keeps the CRC trees, and sign-off's equiv
passed in 16 s (design review, R42).

9. Not done or open
===================

- The revised cluster stays open on the workload goal (R21).
- DRC windows of the cluster: 86.1%, short of 90%, and 28 of its 96 changed
  windows, all inside tiles, not yet drawn on release 1.4 (section 7).
- The crosstalk estimate stays negative in setup with coupling doubled and
  in shift hold without coupling, as at release 1.3 (integration notes,
  section 5.4); it judges nothing.
- make eco-crosstalk is outside make signoff, as make crosstalk-estimate
  is, and ran after the release run.

10. Release run on 1c0df6a
==========================

Commit 1c0df6a puts the RTL's own checks back into the RTL patch (Release
1.4 test record, section 6), gives the patched testbench the overrun case
and other draws of the workload, and reads the cluster's changed
registers with tools/changed.py. A clean clone of 1c0df6a beside the
locked limits and RTL, with its build folder an empty folder under
/var/cache, ran on a new build machine::

    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=4     (108 minutes, both levels from scratch)
    make handoff THREADS=4

The summary lines were those of section 1::

    SIGNOFF PASS floe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS floe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster_eco (not signed off): 30 passed; open: goals; not applicable: antenna, faults, record

The four final DEFs came out with the SHA-256 sums of section 1
(f739ef7c..., ae52462d..., 0c067805..., 202bd9eb...), and the synthesized
netlists of the patched RTL with and without the checks are the same.
runs/signoff.csv, written with --record, did not change: every recorded
figure equals that of the run on 72f0d7d. Sign-off's rtl, bench, coverage,
mutants and gatesim read the RTL with its checks: coverage 100 % and 100 %
at the tile (147 of 147 lines, 75 of 75 branches) and 99.5 % and 99.3 % at
the cluster (655 of 658 lines), mutants 29 of 30 and 28 of 30 with 20 of 20
control mutants and the survivors of the production test document, section
9.1; gatesim passed 24 of 24 at the cluster, whose tiles it runs as RTL
from random starts, so no check fired there. Every own script passed, with
the figures of section 5: flat timing +26.8 ps setup (SS) and +7.2 ps hold
(FF), skews 25.1, 34.2 and 39.8 ps (SS), SLVT 5.58 % and 6.45 %, BIST 2,656
cycles, chains of 521 to 522 and 4,603 to 4,604 flops, the final tile
netlist proved equal to the patched RTL register by register, masks
changed M2, M3, V1 and V2 alone, hand-off within 1.3 ps.

On this machine the comparison of the cluster's synthesized netlists ends
INCONCLUSIVE on unmatched registers alone, with the same two differing
points (u_tap.dr_shift[28] and [29]) and no point undecided, where the run
on 72f0d7d ended NOT-EQUIVALENT: the checker found no trace from power-up
to jtag_tdo before its time ran out, since those bits reach the pin only
after 28 shifts. tools/changed.py takes that verdict with that reason
alone and still refuses any other (Own checks on failing inputs).
