==========================
Release 1.2 run record
==========================

Release 1.2 is commit fc2241d. It adds the testbench run stalls, which
stalls packets part-way at every ingress and egress, to the release 1.1
design. The run passes on the released RTL and netlists, so no fault was
found and no ECO was made: the RTL, the flow and the layouts of both levels
are those of release 1.1 (commit 9fe12d2). Its figures come from the
release run of section 1. The tile is signed off (SIGNOFF PASS); the
cluster's sign-off is OPEN on the workload goal alone (design review, R21),
as at release 1.1.

1. Release run on fc2241d
=========================

A clean clone of commit fc2241d beside the locked limits, with its build
folder an empty folder under /var/cache, ran::

    make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=4
    make handoff THREADS=4

Four threads were used for every build step, as in release 1.1. make
signoff took 43 minutes. The final DEFs came out equal, byte for byte, to
release 1.1's (SHA-256 c90841b5374c0532... for the tile and
425bb8c831ad5e6d... for the cluster), and every figure that sign-off
records in runs/signoff.csv came out as at release 1.1. The summary lines
were::

    SIGNOFF PASS floe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN floe_cluster (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, faults, record

The cluster's open item::

    OPEN  goals        5 of 6 items passed
            fail bench_permutation_flits_per_kcycle: 7993 (at least 8000) [open: ... design review R21]

Sign-off's bench and gatesim checks now hold twelve runs, the stalls run
among them. gatesim passed all 24 items at each level (the twelve runs on
the synthesized and on the final netlist, each from three random starts and
from all ones). The own scripts of make signoff all passed: equivalence of
the final tile (register by register, certificate accepted), chain shift at
both levels (4,682 and 37,340 strobes), the four-state check, the floorplan
and scan targets at both levels, router markers (none left), flat timing,
clock skew and SLVT share. make handoff: section 5.

2. The stalls run
=================

The run is described in the production test document, section 9.3. It
sends idle cycles and interleaves the VCs flit by flit on every link,
withholds each VC's credits at every egress for random spells and returns
them in bursts, and brings four inputs on four VCs to each output while
its credits come back one at a time. Besides the reference model's check
of every flit, it tracks every credit to the buffer slot it frees and
requires stalls right after a head and right before a tail on every output
VC (at least 3 and 7 of them, 274 and 438 in all).

No check of the design failed in any version of the run, on the release
1.1 RTL, and it passed in this run on the release netlists of both
levels. No fault was found, so
the release makes no ECO, and the review findings that depend on a changed
layout (section 4) stay as they were. The cases come from
model/make_cases.py with seed 1212. The egress partners' spells come from
the testbench's own generators, seeded 0x9E3779B9 and 0x7F4A7C15, each
exclusive-ORed with the port number shifted left by 8. Sign-off's bench runs
use the simulator's seed 1. The first version of the run stopped in phase 1
because the testbench's links sent their flits strictly in queue order (a
testbench fault, production test document, section 9.3). Its stall count
then fell short on the first settings of the egress spells and link depth,
and the settings of the table in section 9.3 meet it on every output VC
with the margins above.

3. Mutants
==========

The mutants before and after the stalls run are given in the next table.
The draw is the same, because the RTL is.

=======  =====================  =====================  =====================
Level    Release 1.1            Release 1.2            Survivors
=======  =====================  =====================  =====================
tile     29 of 30, 20 of 20     29 of 30, 20 of 20     4
cluster  28 of 30, 20 of 20     28 of 30, 20 of 20     9, 21
=======  =====================  =====================  =====================

Tile mutant 4 (the egress CRC gate of VC 2 held open) was the reason for the
run and survives it. The crossbar's output register is zero in every cycle
without a grant, so a stalled packet leaves the egress reading VC 0 in its
gaps and the gate shut. The mutant differs from the design only while a
dropped VC 2 flit is at the egress, and changes nothing but tx_flit bits
31:0 with tx_valid low. Traces with and without it, at all eight ports,
differed in 7 port-cycles of the stalls run and 19 of the errors run, all
of that kind (production test document, section 9.1).

4. Review findings
==================

- The tile-to-spine skew is 49.6 ps at u_tile4/rst_n (SS), against the
  50 ps boundary allowance of the specification's timing budget. The
  cluster's layout did not change in this release, so the pair was not
  worked on and stays a known weakness (release 1.0: 40.5 ps).
- The cluster's flow turns the router's coupling cures off, and no check
  judges crosstalk. The integration notes, section 5.4, now give the
  longest nets with their lengths, layers and coupling share from the
  final SPEF (flow/coupling_report.py, runs/cluster_coupling.txt). The
  longest crossbar input net is 178.2 um, 96 % of it on M6 and M7, with
  38.7 % of its capacitance coupling. 808 of the 1,096 crossbar inputs keep
  repeaters; the release 1.1 record's "unbuffered, up to about 210 um"
  was release 1.0's layout and is corrected there.
- Seeded drc runs on the shipped layout: section 6.

5. Hand-off
===========

make handoff took 18 minutes and wrote the GDS, abstract, Liberty at SS,
TT and FF, netlist, SPEF, stand-alone constraints of every mode, chain
order and test pins of both levels, and timed the constraints in a plain
timer session against sign-off's report of the same run. Every figure was
as at release 1.1:

- chain order: tile 8 chains of 521 to 522 flops (0.19%), cluster 8 chains
  of 4,603 to 4,604 flops (0.02%) with 80 lockup latches;
- slack: tile 36 items, cluster 60 items, all within the 3 ps tolerance.
  The worst difference is 1.1 ps at the tile (output hold, TT, in every
  mode) and 2.4 ps at the cluster (output setup, SS, in func, capture and
  mbist; 1.7 ps in shift). Setup, hold and recovery items agree within
  0.6 ps (tile) and 0.4 ps (cluster).

6. DRC windows
==============

Sign-off's drc check runs the deck on a sample of the die's 10 um windows,
36 of the tile's 70 and 156 of the cluster's 779 a run. The release run's
own draw gave the same windows as release 1.1's. Runs of the check alone
with other seeds, each with its own --out, were kept going on the shipped
layout whenever cores were free, three threads a run (six for the last
two) and up to five at a time, at 35 to 40 minutes a run. They read the development build, whose
final DEFs equal the release run's and whose GDS files hold the same
geometry as the release run's at both levels (KLayout's layout comparison
found no difference; the files' checksums differ). Every run passed with
no marker. flow/drc_windows.py --save counted each run's windows into its
drc/windows.json, after which the run's clips were deleted, and
runs/drc_windows_cluster.txt gives each run's windows and the union.

- Tile: 65 of 70 windows (92.9%) over the release 1.1 runs, on the same
  tile layout (final DEF c90841b5...).
- Cluster: the two release draws and seeds 1 to 23, 26 to 33, 36, 37, 40
  and 41 (37 runs) cover 682 of 779 windows (87.5%), short of the 90%
  aim, which stays open. Each of the last six runs added 1 to 6 windows. Counted by
  flow/drc_block_windows.py from the final DEF's tile placements, 262 of
  the 340 windows that lie wholly inside a tile were drawn, and 420 of the
  other 439. The release 1.1 record gave 130 of 320 for the windows inside
  a tile, a count that could not be reproduced here.

7. Other figures
================

Every figure of release 1.1 holds, as the next table shows. The layouts are
the same, so the layout figures are the same; the function figures include
the stalls run.

=============================================  ==========================  ==========================
Figure                                         Release 1.1                 Release 1.2
=============================================  ==========================  ==========================
Tile sign-off setup / hold                     +40.7 / +13.4 ps            +40.7 / +13.4 ps
Cluster sign-off setup / hold                  +39.6 / +14.4 ps            +39.6 / +14.4 ps
Flat setup SS / hold FF (every mode)           +36.0 / +13.9 ps            +36.0 / +13.9 ps
Skew within tile / tile to spine (SS)          25.8 / 49.6 ps              25.8 / 49.6 ps
Skew over the cluster (SS)                     58.7 ps                     58.7 ps
Worst clock slew at TT, cluster / tile         38.7 / 25.0 ps              38.7 / 25.0 ps
Power at TT, tile / cluster                    6.39 / 89.49 mW             6.39 / 89.49 mW
Tile IR drop (VDD, VSS)                        0.155 / 0.161 %             0.155 / 0.161 %
Cluster IR drop (VDD, VSS)                     1.53 / 1.17 %               1.53 / 1.17 %
Tile cells / cluster cells placed              16,500 / 34,359             16,500 / 34,359
Tile die / cluster die                         5,687 / 73,830 um2          5,687 / 73,830 um2
SLVT share, tile / cluster with tiles          7.25 / 8.90 %               7.25 / 8.90 %
Tile utilization (make tile-targets)           51.8 %                      51.8 %
Coverage lines, branches (cluster)             99.5 / 99.3 %               99.5 / 99.3 %
Coverage lines, branches (tile)                100 / 100 %                 100 / 100 %
Chains, tile / cluster                         521 to 522 / 4,603 to       521 to 522 / 4,603 to
                                               4,604 flops                 4,604 flops
Workload / stride / latency / credit / BIST    7,993 / 8,000 / 10 / 3 /    7,993 / 8,000 / 10 / 3 /
                                               2,656                       2,656
Testbench runs, sign-off bench and gatesim     11                          12
=============================================  ==========================  ==========================

8. Rebuilding earlier releases
==============================

Release 1.1 builds from commit 9fe12d2 beside the same locked limits and
RTL, with the commands of section 1; this run's layouts equal its own.
Release 1.0's RTL (commit c32db9a) differs from the locked RTL, so its
sign-off runs with a lock that holds the locked limits alone, as the README
says.
