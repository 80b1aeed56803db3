# Floe-SW relay cluster

Floe-SW is an eight-port switch cluster for a memory fabric, built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies of one
hardened port tile sit in two rows of four around a spine that holds four
256 x 64 route-table SRAMs, a separable switch allocator, a 136-bit 8 x 8
crossbar, an APB register block, an IEEE 1149.1 TAP and March C- memory BIST.
Each port carries one 136-bit flit a cycle in each direction on four
credit-based virtual channels.

![Routed cluster of release 1.0, 403.8 x 185.5 um](runs/cluster_routed.png)

Release 1.0 is commit c32db9a, the signed-off release: the tile is signed
off (SIGNOFF PASS), and the cluster's sign-off is OPEN, with 29 checks
passing and one goal open, the permutation workload, which delivers 7,993
flits in 1,000 cycles against the required 8,000 (design review, finding
R21). Release 1.1, which brings the cluster's full-load power from 111.1 mW
to the 90 mW plan, is **not signed off**: its first attempt signed off the
tile and failed three of the cluster's checks (section Release 1.1).

## Targets and results

The table gives each target of the requirements against the figure measured
in the release run, a clean clone of commit c32db9a built and signed off with
`make signoff SIGNOFF_FLAGS="--record -j 8"` and `make handoff` (record in
`runs/release_1_0.rst`). Sign-off figures are those of the installed
`signoff` command, whose recorded figures are in `runs/signoff.csv`; own
scripts are the make targets named; the flow's figures are those of its last
stage.

| Target (requirements) | Limit | Measured | Check |
|---|---|---|---|
| Clock, every mode at SS and FF | 1.0 GHz | sign-off, worst of all modes and corners: tile setup +42.7 ps, hold +12.6 ps; cluster setup +29.6 ps, hold +11.0 ps (84 items met); the flow's final stage at the cluster: setup +15.2 ps, hold +12.7 ps | sign-off slack; flow |
| Flat timing across the hierarchy, every mode | setup 10 ps, hold 0 | setup +15.4 ps (SS), hold +11.3 ps (FF) | `make flat-timing` |
| Permutation workload | 8,000 flits / 1,000 cycles | **7,993** (miss, listed) | sign-off goal, testbench run workload |
| Strided destination IDs 1, 4, 16; one bank | 8,000 | 8,000 each | testbench run stride |
| Header latency | at most 10 cycles | 10 | testbench run latency |
| Credit to grant | at most 4 cycles | 3 | testbench run latency |
| Memory BIST | at most 3,000 cycles | 2,656 | testbench runs mbist and bist_fault |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | cluster 29 and 20, tile 30 and 19 (survivors listed in the production test document, section 9.1) | sign-off mutants |
| Netlist equal to the RTL | proved | both levels in sign-off; at the tile 313 of 12,886 compare points (CRC state) on random cycles there, proved register by register on the final netlist | sign-off rtl and equiv; `make tile-equiv-final` |
| Coverage, lines and branches | 90% | cluster 99.5% and 99.3%, tile 100% and 100% | sign-off coverage |
| Tile size | about 22,000 cells | 10,115 synthesized, 15,890 routed (VC_DEPTH 6, the largest allowed) | synthesis, tile run 10 |
| Top size | about 17,000 cells | 22,747 synthesized, 40,662 standard cells routed | synthesis, cluster run 11 |
| Skew within a tile | 80 ps | 26.9 ps (SS) | `make clock-skew` |
| Skew tile to spine (boundary budget) | 50 ps | 40.5 ps (SS), 20.7 ps (FF) | `make clock-skew` |
| Skew over the cluster | 100 ps | 58.6 ps (SS) | `make clock-skew` |
| Port register skew | 50 ps | pass at both levels | sign-off clocks |
| SLVT share | at most 32% of cells | tile 8.78%, cluster with tiles 9.44% | `make slvt-share` |
| Tile utilization | 52% | 51.7% of the core (52.1% with taps) | `make tile-targets` |
| Static IR drop, each rail, full load | tile 0.4%, top 2.0% | tile 0.16% and 0.17%, cluster 1.39% and 1.46% | sign-off ir |
| Power at full load (TT) | cluster 90 mW (plan, goal from release 1.1) | release 1.0: tile 7.59 mW, cluster 111.1 mW; release 1.1 attempt (0e69076): tile 6.39 mW, cluster 89.99 mW | sign-off power, workload window |
| Scan: 8 chains a tile, within 2% | 2% | 521 to 522 flops (0.19%) | tile run 10 |
| Scan: 8 cluster chains, shift simulation | pass | pass on the final netlists: chains of 4,603 and 4,604 flops, 37,340 strobes, scan port assertions and lockup latch polarity; tile 4,682 strobes | `make tile-shift cluster-shift` |
| No control output unknown after reset | pass | pass | `make sim-xcheck` |
| Channels between tiles | at most 10 um | 7.8 to 8.2 um | `make cluster-targets` |
| Routing rules, DRC and LVS | pass | pass at both levels; DRC on sampled 10 um windows: tile 63 of 70 (90.0%) over 9 runs, cluster 454 of 779 (58.3%) over 12 runs, short of 90% (open); no marker on the release layout (the earlier layout's one fault, R29, is mended) | sign-off routing, drc (with seeds), lvs |

Power and IR drop are taken over the workload's measured window, in which
every port sends a flit each cycle.

Three kinds of figure rest on a sample or an estimate:

- DRC: sign-off's drc check runs the deck on a sample of 10 um windows (36
  of the tile's 70, 156 of the cluster's 779 in the release run). Further
  runs of it with other seeds covered 90.0% of the tile. On the cluster the
  draw favours the spine, and 12 runs covered 454 of 779 windows (58.3%),
  short of 90%: of the 340 windows wholly inside a tile only 99 were drawn
  (release record, section 3.4). This item is open.
- SRAMs: the route-table SRAM has a typical-only timing model and no layout,
  so timing paths through it, power and IR drop that involve it are
  estimates.
- Equivalence: sign-off's rtl check leaves 313 of the tile's 12,886 compare
  points, the running CRC registers, on 64 random runs of 20,000 cycles;
  `make tile-equiv-final`, run by `make signoff`, proves them on the final
  netlist, register by register, without its check for glitches on clocks
  and resets (which sign-off's checks prove equal to the RTL).

Known weaknesses, each described where named: two mutants survive
(production test document, section 9.1); the tile's hand-off shift
constraints hold its clock gates open by a case on SE that conflicts with
scan_en, because the kit's clock gate model passes no rising edge otherwise
(integration notes, section 8.2). Since release 1.1 the flow's SPEF is
extracted as sign-off extracts it, and hand-off slack agrees with
sign-off's within 0.9 ps (section 8.3).

## Release 1.1

Release 1.1 is in progress on this branch, and its record is
`runs/release_1_1.rst`. From a clean clone of commit 0e69076, `make signoff
SIGNOFF_FLAGS="--record -j 8" THREADS=4` gave:

- floe_tile: **SIGNOFF PASS** (27 checks pass) at 6.39 mW, against 7.59 mW
  at release 1.0.
- floe_cluster: **SIGNOFF FAIL**, not signed off. 26 checks pass, among them
  power, whose new goal of 90 mW (specification, section 10) is met at
  89.99 mW. Crossings failed on a scan chain that ended on the reset's first
  retiming flop, which the branch has mended since (crossings, slack and
  power pass on the rebuilt cluster, 88.94 mW). Clocks failed on 22 clock
  pins of two error counters at 66 ps of slew against 60, and drc on six V4
  spacing markers; both are open. The workload goal stays open (R21).

The power was recovered at its causes: clock gates on the SRAMs, the
running CRCs and the error counters, write data that reaches a VC's buffer
slots only when it is written (design review, R30 to R32), no coupling
cures or kept placement repair in the cluster's flow, delay cells for the
tile's hold repair and a tree without oversized leaves. The specification,
section 10, gives the power by level and group against the estimate. The
hand-off SPEF now comes from the same extractor as sign-off's, and
hand-off slack agrees with sign-off within 0.9 ps (integration notes,
section 8.3). The tables on this page still give release 1.0's figures
except where release 1.1 is named.

Release 1.0 builds from its own commit: clone the repository, `git
checkout c32db9a`, link `build/` to an empty folder and run `make signoff
SIGNOFF_FLAGS=--record THREADS=8` beside the locked limits.

## Release 1.0

Release 1.0 is commit c32db9a, and every figure of this page comes from its
release run unless another run is named. From a clean clone of that commit,
`make signoff` built both levels to GDS and hand-off views in 5 minutes and
signed them off in 49 minutes on eight threads, and `make handoff` took 15
more:

- floe_tile: **SIGNOFF PASS** (27 checks pass). The tile is signed off.
- floe_cluster: **SIGNOFF OPEN**, not signed off. 29 checks pass, the lock
  and rebuilt checks among them; the goal bench_permutation_flits_per_kcycle
  is open at 7,993 against 8,000. When several of the eight lockstep heads
  of the permutation meet in one route bank, the last waits up to six cycles
  for its lookup, and a port loses a flit each time a wait exceeds the
  longest it has seen. Three different fixes missed (design review, R21);
  the specification, section 6.1, derives the bound on each port's loss.
- Every own script of `make signoff` passed: equivalence of the final tile,
  chain shift at both levels with the scan port assertions and the lockup
  latch check, four-state check, targets, router markers, flat timing,
  clock skew and SLVT share.
- `make handoff` wrote the GDS, LEF, Liberty at SS, TT and FF, netlists,
  SPEF, stand-alone constraints, chain order and test pins of both levels,
  and timed the constraints in a plain timer session against sign-off
  (within 15 ps in all 96 items, 9.4 ps at most).

Two earlier attempts are kept in the release record. The first, on commit
4d8c544, failed the cluster's rebuilt check because a clean build did not
make the bump file. The second, on commit 200e1d3, passed as this one did,
but a later run of the drc check with another seed found overlapping via
arrays at two crossings of the cluster's power grid (design review, R29),
which the release commit removes in the cluster's final stage. The chip team's notes are in `doc/integration.rst`, and the scan and
BIST procedures in `doc/test.rst`.

## RTL freeze and outlines

RTL freeze is declared at commit 8817d03. One change followed it, with its
reason from a report: commit 39301e3 retimes each reset through two flops
after the reset synchronizer's test-mode bypass, because sign-off's crossings
check found the pins reaching registers through the bypass (design review,
R24). The outlines at RTL freeze, which the locked limits hold, are:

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
sign-off, the floorplan and scan targets, the four-state check and the
tile's chain shift.

`make signoff` builds both levels from a clean checkout to GDS and hand-off
views, runs the whole sign-off on the tile and then on the cluster, and runs
the project's own scripts: chain shift simulation at both levels, the
four-state check, floorplan, utilization and scan targets, router markers
left after the last ECO stage, flat timing across the hierarchy, clock skew
and SLVT share. `SIGNOFF_FLAGS=--record` makes sign-off write its figures to
`runs/signoff.csv`; without it, sign-off compares them with that file.
`make handoff` collects the hand-off views of both levels in
`build/handoff/`, writes each mode's stand-alone constraints from the final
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
| `rtl/`         | SystemVerilog RTL, one module per file |
| `tb/`          | cluster testbench, four-state bench and the SRAM simulation model |
| `model/`       | Python reference model, case generator and protocol models |
| `tests/`       | generated test cases and the scan shift benches |
| `constraints/` | SDC by level and mode |
| `flow/`        | layout stages, floorplan, pin, scan, hand-off and check scripts |
| `tools/`       | everything that names the installed tools |
| `signoff/`     | sign-off configurations, locked limits and open items |
| `doc/`         | specification, interface, scan test, integration notes, protocol model, design review |
| `runs/`        | run table, run records, sign-off figures and layout pictures |
