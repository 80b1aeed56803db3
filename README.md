# Floe-SW relay cluster

Floe-SW is an eight-port switch cluster for a memory fabric, built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies of one
hardened port tile sit in two rows of four around a spine that holds four
256 x 64 route-table SRAMs, a separable switch allocator, a 136-bit 8 x 8
crossbar, an APB register block, an IEEE 1149.1 TAP and March C- memory BIST.
Each port carries one 136-bit flit a cycle in each direction on four
credit-based virtual channels.

![Routed cluster of release 1.3, 400.4 x 184.4 um](runs/cluster_routed.png)

Release 1.4 is commit 1c0df6a, the current release, first built at commit
72f0d7d with the same layouts. It is release 1.3's layout with three changes
of function made in metal alone, on the spare cells that release 1.3 put
into both levels: the egress stomps the CRC of a poisoned tail (XOR
0x01000000), so that a link error on the poison bit cannot make the packet
look good; ev_crc_error counts a packet at most once, at the first port
where it fails with its poison bit clear; and IDCODE reads 0x2F10E001
(interface document, section 9). Only the M2, V1, V2 and M3 masks differ
from release 1.3. The revised tile is signed off (SIGNOFF PASS); the revised
cluster's sign-off is OPEN, with 30 checks passing, its full-load power at
89.73 mW against the 90 mW goal of the specification (section 10), and one
goal open, the permutation workload, which delivers at least 7,944 flits in
1,000 cycles against the required 8,000 in every draw measured (7,972 to
7,999 over 300 draws, 7,993 in the draw that sign-off judges; specification,
section 6.1, design review, finding R21). The cluster is therefore not
signed off. Releases 1.3 (commit 72db08d), 1.2 (fc2241d), 1.1 (9fe12d2) and
1.0 (c32db9a) had the same sign-off state, at 89.72, 89.49, 89.49 and 111.1
mW.

## Targets and results

The table gives each target of the requirements against the figure measured
on the revised levels of release 1.4 in its release run on commit 1c0df6a,
with `make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=4` and `make
handoff THREADS=4` in a clean clone that built every layout from scratch
(record in `runs/release_1_4.rst`, section 10; every figure equals that of
the first release 1.4 run on 72f0d7d, whose record sets it against release
1.3). Sign-off figures are those of the installed `signoff` command, whose
recorded figures are in `runs/signoff.csv`; own scripts are the make targets
named; the flow's figures are those of its last stage.

| Target (requirements) | Limit | Measured | Check |
|---|---|---|---|
| Clock, every mode at SS and FF | 1.0 GHz | sign-off, worst of all modes and corners: tile setup +47.6 ps, hold +12.8 ps; cluster setup +26.5 ps, hold +12.5 ps (84 items met) | sign-off slack |
| Flat timing across the hierarchy, every mode | setup 10 ps, hold 0 | setup +26.8 ps (SS), hold +7.2 ps (FF) | `make eco-flat-timing` |
| Permutation workload | 8,000 flits / 1,000 cycles | **at least 7,944** in every draw measured (miss, listed): 7,972 to 7,999 over seeds 1 to 300 with link grants of 4, 6 and 15 credits; 7,993 in sign-off's draw (seed 101) | sign-off goal, testbench run workload; `make eco-workload-seeds` (every draw at or above 7,944; 60 seeds in CI) |
| Strided destination IDs 1, 4, 16; one bank | 8,000 | 8,000 each | testbench run stride |
| Header latency | at most 10 cycles | 10 | sign-off goal, testbench run latency |
| Credit to grant | at most 4 cycles | 3 | sign-off goal, testbench run latency |
| Memory BIST | at most 3,000 cycles | 2,656 | sign-off goal, testbench runs mbist and bist_fault |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | cluster 28 and 20, tile 29 and 20, with the stalls run among the twelve runs (survivors listed in the production test document, section 9.1) | sign-off mutants |
| Packets stalled part-way at every ingress and egress | every credit back, model checks on each flit | pass on the RTL and on both levels' synthesized and final netlists; every output VC stalled at least 3 times right after a head and 7 right before a tail | testbench run stalls; sign-off bench and gatesim |
| Netlist equal to the RTL | proved | both revised levels in sign-off, against the patched RTL; at the tile 313 of 4,170 registers' next states (CRC state) on random cycles in the rtl check, proved register by register on the final netlist | sign-off rtl and equiv; `make tile-eco-equiv` |
| Coverage, lines and branches | 90% | cluster 99.5% and 99.3%, tile 100% and 100% | sign-off coverage |
| Tile size | about 22,000 cells | 10,448 synthesized (patched RTL), 16,576 routed with 288 spares (VC_DEPTH 6, the largest allowed) | sign-off size |
| Top size | about 17,000 cells | 22,992 synthesized (patched RTL), 35,670 standard cells placed and routed with 900 spares | sign-off size |
| Skew within a tile | 80 ps | 25.1 ps (SS) | `make eco-clock-skew` |
| Skew tile to spine (boundary budget) | 50 ps | 34.2 ps (SS, at u_tile3/xb_out_flit[83]); 24.0 ps (FF); at a reset pin 27.2 ps (u_tile3/rst_n, release 1.3 run, same clock tree) | `make eco-clock-skew` |
| Skew over the cluster | 100 ps | 39.8 ps (SS) | `make eco-clock-skew` |
| Port register skew, clock slew | 50 ps, 60 ps at TT | pass at both levels; worst clock slew 38.3 ps at the cluster, 30.3 ps at the tile | sign-off clocks |
| SLVT share | at most 32% of cells | tile 5.58%, cluster with tiles 6.45% | `make eco-slvt-share` |
| Tile utilization | 52% | 52.2% of the core, spares counted | `make tile-targets` |
| Spare cells for metal-only changes | every standard cell within 20 um of a complete group, 1% to 2% of the cells | release 1.3: tile 24 groups, 11.0 um, 1.24%; cluster 75 groups, 17.9 um, 1.43% with the tiles' (2.40% of the spine's own). After the release 1.4 change: tile 3 used, 285 left, 22 groups complete, farthest cell 16.0 um; spine 5 used, 895 left, 74 groups complete, 17.9 um | `make tile-targets cluster-final-targets eco-tile-targets eco-cluster-targets` |
| Crosstalk delay (estimate, no limit) | none | setup at SS with coupling x2: -214.0 ps flat; hold at FF without coupling: -12.5 ps in shift (listed weakness) | `make crosstalk-estimate` |
| Static IR drop, each rail, full load | tile 0.4%, top 2.0% | tile 0.17% and 0.15%, cluster 1.20% and 1.22% | sign-off ir |
| Power at full load (TT) | cluster 90 mW (plan, sign-off goal since release 1.1) | tile 6.41 mW, cluster 89.73 mW, spares counted (release 1.3: 6.41 and 89.72 mW) | sign-off power, workload window |
| Scan: 8 chains a tile, within 2% | 2% | 521 to 522 flops (0.19%) | `make handoff` chain order |
| Scan: 8 cluster chains, shift simulation | pass | pass on the final netlists: chains of 4,603 and 4,604 flops, 37,340 strobes, scan port assertions and lockup latch polarity; tile 4,682 strobes | `make eco-tile-shift eco-cluster-shift` |
| No control output unknown after reset | pass | pass on the patched RTL | `make eco-xcheck` |
| Channels between tiles | at most 10 um | 7.8 to 8.2 um | `make cluster-targets` |
| Routing rules, DRC and LVS | pass | pass at both levels; DRC on sampled 10 um windows, all runs passing, release 1.3 runs counted outside the windows that the layout XOR changes: tile 65 of 70 (92.9%) over 13 runs, every changed window checked on the release 1.4 layout; cluster 671 of 779 (86.1%) over 44 runs, short of 90% (open), 68 of 96 changed windows checked, the rest inside tiles | sign-off routing, drc (with seeds), lvs; `make eco-xor` |
| Hand-off slack against sign-off | within 3 ps | tile 36 items within 0.8 ps, cluster 60 items within 1.3 ps | `make handoff` |
| Change of function in metal alone (release 1.4) | no cell added, removed, moved or resized; masks above M3 and base layers as release 1.3 | 0 cells at both levels; 9 tile and 10 spine nets rerouted, within the plan; M2, V1, V2 and M3 differ, no other layer | sign-off frozen; `make eco-xor` |

Power and IR drop are taken over the workload's measured window, in which
every port sends a flit each cycle.

Three kinds of figure rest on a sample or an estimate:

- DRC: sign-off's drc check runs the deck on a sample of 10 um windows (36
  of the tile's 70, 156 of the cluster's 779 in a run). A window in which
  the layout XOR of releases 1.3 and 1.4 shows no difference within 1 um
  keeps its release 1.3 results, and the release 1.3 runs count there; a
  window that holds a difference counts only from runs on the release 1.4
  layout. So counted, runs with other seeds covered 92.9% of the tile
  (65 of 70 windows, 13 runs, every one of its 9 changed windows
  checked on release 1.4) and 86.1% of the cluster (671 of 779, 44 runs,
  23 of them on release 1.4). 68 of 96 of the cluster's changed windows
  were checked on release 1.4; the 28 others lie inside tile instances,
  which sign-off's draw seldom picks, and hold the tile's own changes,
  checked at the tile level (Release 1.4 run record, section 7). The aim of
  90% at the cluster is open.
- SRAMs: the route-table SRAM has a typical-only timing model and no layout,
  so timing paths through it, power and IR drop that involve it are
  estimates.
- Equivalence: sign-off's rtl check leaves the next states of 313 of the
  tile's 4,170 registers, the running CRC registers, to 64 random runs of
  20,000 cycles; `make tile-equiv-final` and, for the revised tile against
  the patched RTL, `make tile-eco-equiv`, both run by `make signoff`, prove
  them on the final netlist, register by register, without their check for
  glitches on clocks and resets (which sign-off's checks prove equal to the
  RTL).

Known weaknesses, each described where named: three mutants survive, and
no test within the specification can catch them, the stalls run included
(production test document, section 9.1); the tile's hand-off shift
constraints hold its clock gates open by a case on SE that conflicts with
scan_en, because the kit's clock gate model passes no rising edge otherwise
(integration notes, section 8.2); hand-off port checks differ from
sign-off's because the two pick different reference registers (integration
notes, section 8.3); the cluster's flow turns the router's coupling cures
off, and the crosstalk estimate, with every coupling capacitance counted
twice, misses setup by up to 214 ps on long spine nets, and hold by up to
12.5 ps in shift with none (integration notes, section 5.4); power stands
0.27 mW under its goal.

## Release 1.4

Release 1.4 makes a change of function as a metal revision of the release
1.3 layouts, as the chip team would take it after release 1.3's base layers
are frozen (design review, R38). rtl/ and every script that builds the
release 1.3 layouts stay as they were, so make still rebuilds those layouts
byte for byte. The RTL change is `eco/rtl.patch` and the testbench and
model change `eco/bench.patch`, which `make eco-source` applies to a copy
in `build/eco/`. Each level's revision (`flow/eco/`) refuses a base other
than release 1.3's by its SHA-256, finds the registers that the patched RTL
changes by comparing its synthesized netlist with release 1.3's, rewires
spare cells by name, routes the touched nets on M2 and M3 with every other
wire held, and splices their wiring into the base DEF (integration notes,
section 8.4). Each revised level has a sign-off configuration of its own
(`signoff/floe_tile_eco.toml`, `signoff/floe_cluster_eco.toml`) with the
locked limits, a frozen table that allows no change of base layers,
placement, pins, outline, clock tree or any layer from V3 up, and goals of
no cell added, removed, moved or resized. `make signoff` and `make handoff`
build, sign off and hand off both revised levels after the base. The RTL
patch also holds the RTL's own checks (a VC written while full or popped
while empty, a route reply without a request, a head from the owner of its
output VC, a crossbar select without a valid flit), each held off until
rst_n has been low at two clk edges in a row; synthesis leaves them out,
and the netlists are the same without them (Release 1.4 test record,
section 6). From a clean clone of commit 1c0df6a, the release run gave
(`runs/release_1_4.rst`, section 10; the same at 72f0d7d, section 1):

- floe_tile_eco: **SIGNOFF PASS** (28 checks pass, frozen among them) at
  6.41 mW. The revised tile is signed off.
- floe_cluster_eco: **SIGNOFF OPEN**, not signed off. 30 checks pass, among
  them frozen and power at 89.73 mW; the workload goal stays open (R21).
- The base levels gave release 1.3's verdicts and DEFs. Every own script
  passed on the revised layouts, and the layout XOR found differences on
  M2, V1, V2 and M3 alone. `make handoff` wrote the release 1.4 views
  beside release 1.3's (`build/handoff/floe_tile_eco`,
  `build/handoff/floe_cluster_eco`), with the used spares marked.

## Release 1.3

Release 1.3 puts spare cells into both levels' base layers (design review,
R36), so that the next change of function can be made in metal alone. The
layout flow places groups of two inverters, a buffer, NAND2, NOR2, AOI22,
OAI22, XOR2, XNOR2, a scan flop, TIELO and TIEHI after global placement, on
a regular grid and wherever a cell would be farther than 20 um from a
complete group, and adds groups for cells that later repairs put out of
reach (specification, section 8.5). Inputs are tied low, gates are
dont_touch, flops are clocked and out of the chains. The floorplan and scan
targets script holds the placed and final layouts to the plan, and the
integration notes (section 8.4) give the chip team the spares and the steps
of a metal-only change, with `make handoff` writing each level's spare
list. The rebuild also moved the cluster's clock balance to flat timing's
view (R37): the tile-to-spine skew is 34.2 ps, from 49.6 ps. A crosstalk
delay estimate gives the chip team a bound (integration notes, section
5.4). Its record is `runs/release_1_3.rst`. From a clean clone, `make
signoff SIGNOFF_FLAGS="--record -j 8" THREADS=4` and `make handoff
THREADS=4` gave:

- floe_tile: **SIGNOFF PASS** (27 checks pass) at 6.41 mW. The tile is
  signed off.
- floe_cluster: **SIGNOFF OPEN**, not signed off. 29 checks pass, among them
  power at 89.72 mW against the 90 mW goal; the workload goal stays open
  (R21).
- Every own script of `make signoff` passed, the spare targets of both
  levels placed and routed among them, and `make handoff` wrote both levels' hand-off files with their spare lists and timed them against sign-off (all 96 items within 1.3 ps).

The final DEFs (SHA-256 f739ef7c... for the tile, ae52462d... for the
cluster) are the base of the next metal-only change; make rebuilds them
byte for byte from the release commit.

## Earlier releases

Release 1.3 (commit 72db08d) is the base of release 1.4; its layouts are
rebuilt by every later commit. Releases 1.2 (commit fc2241d) and 1.1 (commit
9fe12d2) share one layout. Release 1.1 recovered the cluster's full-load
power from 111.1 mW to 89.49 mW and mended the two hand-off weaknesses of
release 1.0; release 1.2 added the testbench run stalls, which found no
fault (records `runs/release_1_1.rst`, `runs/release_1_2.rst`). Each of
releases 1.1 to 1.3 builds from a clean clone of its commit beside the
locked limits and RTL: `git checkout` the commit, link `build/` to an empty
folder, and run `make signoff SIGNOFF_FLAGS=--record THREADS=4` and `make
handoff THREADS=4`.

Release 1.0 builds from its own commit: clone the repository, `git
checkout c32db9a`, link `build/` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--record THREADS=8`. Its RTL differs from the locked RTL of
later releases, so its sign-off runs with a lock that holds the locked
limits alone. Its record is `runs/release_1_0.rst`, and its figures were:
tile setup +42.7 ps and hold +12.6 ps, cluster setup +29.6 ps and hold
+11.0 ps, flat +15.4 / +11.3 ps, tile 7.59 mW, cluster 111.1 mW, die
403.812 x 185.490 um.

The chip team's notes are in `doc/integration.rst`, and the scan and BIST
procedures in `doc/test.rst`.

## RTL freeze and outlines

RTL freeze is declared at commit 8817d03. Three changes followed it, each
with its reason from a report: commit 39301e3 retimes each reset through two
flops after the reset synchronizer's test-mode bypass, because sign-off's
crossings check found the pins reaching registers through the bypass (design
review, R24); commit 7c9ca8f gates the clocks of the route-table SRAMs and
the running CRCs and gives each VC's buffer slots the write data only in a
cycle that writes the VC (R30 to R32, from the power report); commit 98cbc27
gates the clocks of the 24 error counters (R31, from the power report). The
outlines at RTL freeze, which the locked limits hold, are:

| Level        | Die                     | Die area     | Core utilization          |
|--------------|-------------------------|--------------|---------------------------|
| floe_tile    | 92.448 x 62.640 um      | 5,791 um2    | 52% of routed cells (51.7% measured) |
| floe_cluster | 403.812 x 185.490 um    | 74,903 um2   | tiles in two rows, 7.8 to 8.2 um channels |

From release 1.1 the tile's core is sized for the smaller routed growth
that the hold repair's delay cells leave (release 1.1 changes, after RTL
freeze: design review R30 to R32, each with its reason from the power
report). The tile is then 91.584 x 62.100 um (5,687 um2) and the cluster
400.356 x 184.410 um (73,830 um2), within the locked limits' areas of 5,800
and 75,000 um2.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's tests, the function checks of sign-off
at both levels (lock, design, testbench, coverage and mutants), the tile
through placement with equivalence and early sign-off, the cluster's early
sign-off, the floorplan, scan and spare targets, the four-state check and the
tile's chain shift. It also makes the patched copy of release 1.4, runs the
patched model's tests and the testbench on the patched RTL, a credit
overrun that must trip the RTL's check in the VC buffer (`make
eco-overrun`), and 60 draws of the permutation workload, each with three
link credit grants, every one judged against the listed 7,944 flits (`make
eco-workload-seeds`).

`make signoff` builds both levels from a clean checkout to GDS and hand-off
views, runs the whole sign-off on the tile and then on the cluster, and runs
the project's own scripts: chain shift simulation at both levels, the
four-state check, floorplan, utilization, scan and spare cell targets of
both levels placed and routed, router markers left after the last ECO
stage, flat timing across the hierarchy, clock skew and SLVT share. It then
builds release 1.4's metal revision of both levels on those layouts, signs
both off with their own configurations and runs the same scripts on them,
with the revised tile's register-by-register equivalence, the memory BIST
cycles of the patched testbench and the layout XOR against release 1.3
(`make eco-signoff`). `make crosstalk-estimate` (`make eco-crosstalk` for
the revised cluster) times the final cluster with coupling doubled for setup
and left out for hold, as an estimate that judges nothing. `SIGNOFF_FLAGS=--record` makes sign-off write its figures to
`runs/signoff.csv`; without it, sign-off compares them with that file.
`make handoff` collects the hand-off views of both levels, base and revised,
in `build/handoff/`, writes each mode's stand-alone constraints from the final
netlist and parasitics, and times them in a plain timer session against
sign-off's report in `build/signoff/`.

Other targets build one stage at a time (`make tile-place`, `make
cluster-route`, `make tile-views`, and so on); `build/` holds every output
and should be a link to a scratch folder.

The project needs these tools:

- `signoff`, the sign-off command (version 1.6d), configured in `signoff/`;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions, and the step each runs, in `tools/README.rst`;
- OpenROAD (pictures and the final parasitic extraction), KLayout with its Python module (GDS merge), Verilator,
  Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts
  under `$FLOW_HOME`.

## Repository

| Folder         | Contents |
|----------------|----------|
| `rtl/`         | SystemVerilog RTL, one module per file (release 1.3) |
| `eco/`         | release 1.4's change as patches to the RTL, the testbench and the model |
| `tb/`          | cluster testbench, four-state bench and the SRAM simulation model |
| `model/`       | Python reference model, case generator and protocol models |
| `tests/`       | generated test cases and the scan shift benches |
| `constraints/` | SDC by level and mode |
| `flow/`        | layout stages, floorplan, pin, scan, hand-off and check scripts; `flow/eco/` the metal revision |
| `tools/`       | everything that names the installed tools |
| `signoff/`     | sign-off configurations, locked limits and open items |
| `designs/`     | design descriptions of the tile and of release 1.4's patched copy |
| `doc/`         | specification, interface, scan test, integration notes, protocol model, design review |
| `runs/`        | run table, run records, sign-off figures and layout pictures |
