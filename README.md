# Floe-SW relay cluster

Floe-SW is an eight-port switch cluster for a memory fabric, built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies of one
hardened port tile sit in two rows of four around a spine that holds four
256 x 64 route-table SRAMs, a separable switch allocator, a 136-bit 8 x 8
crossbar, an APB register block, an IEEE 1149.1 TAP and March C- memory BIST.
Each port carries one 136-bit flit a cycle in each direction on four
credit-based virtual channels.

![Routed cluster, 403.8 x 185.5 um](runs/cluster_routed.png)

The tile is signed off (SIGNOFF PASS). The cluster is **not signed off**: in
the release run it gave SIGNOFF FAIL on one check, rebuilt, because a clean
build did not make the committed bump file's twin (fixed in the make rules
after the run, not yet run again), and it is open on the permutation
workload, which delivers 7,993 flits in 1,000 cycles against the required
8,000 (design review, finding R21). Its other 27 checks pass. The workload
miss stands in `signoff/pending` with its figure and cause.

## Targets and results

The table gives each target of the requirements against the figure measured
in the release run, a clean clone of commit 4d8c544 built and signed off with
`make signoff SIGNOFF_FLAGS=--record` (record in `runs/release_1_0.rst`).
Sign-off figures are those of the installed `signoff` command, whose
recorded figures are in `runs/signoff.csv`; own scripts are the make targets
named.

| Target (requirements) | Limit | Measured | Check |
|---|---|---|---|
| Clock, every mode at SS and FF | 1.0 GHz | tile setup +42.7 ps, hold +12.6 ps; cluster setup +15.2 ps, hold +12.7 ps, all 84 mode and corner items met | sign-off slack |
| Flat timing across the hierarchy, every mode | setup 10 ps, hold 0 | setup +15.4 ps (SS), hold +11.3 ps (FF) | `make flat-timing` |
| Permutation workload | 8,000 flits / 1,000 cycles | **7,993** (miss, listed) | sign-off goal, testbench run workload |
| Strided destination IDs 1, 4, 16; one bank | 8,000 | 8,000 each | testbench run stride |
| Header latency | at most 10 cycles | 10 | testbench run latency |
| Credit to grant | at most 4 cycles | 3 | testbench run latency |
| Memory BIST | at most 3,000 cycles | 2,656 | testbench runs mbist and bist_fault |
| Mutants caught, all modules and control logic | 26 of 30, 14 of 20 | cluster 29 and 20, tile 30 and 19 | sign-off mutants |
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
| Power at full load (TT) | none (plan 90 mW) | tile 7.59 mW, cluster 111.1 mW | sign-off power, workload window |
| Scan: 8 chains a tile, within 2% | 2% | 521 to 522 flops (0.19%) | tile run 10 |
| Scan: 8 cluster chains, shift simulation | pass | pass on the final netlists (37,340 strobes on 8 chains; tile 4,682) | `make tile-shift cluster-shift` |
| No control output unknown after reset | pass | pass | `make sim-xcheck` |
| Channels between tiles | at most 10 um | 7.8 to 8.2 um | `make cluster-targets` |
| Routing rules, DRC and LVS | pass | pass at both levels | sign-off routing, drc, lvs |

Power and IR drop are taken over the workload's measured window, in which
every port sends a flit each cycle. Figures that involve the SRAMs rest on
the typical-only fakeram model and are estimates.

## Release 1.0

Release 1.0 is commit 4d8c544. From a clean clone of it, `make signoff`
built both levels to GDS and hand-off views and gave:

- floe_tile: SIGNOFF PASS (26 checks pass);
- floe_cluster: SIGNOFF FAIL, with 27 checks passing, the goal
  bench_permutation_flits_per_kcycle open (7,993 against 8,000) and the
  rebuilt check failed, because `make cluster-final` did not build
  `build/floe_cluster/bumps.toml` in a clean clone. The rule now builds it;
  the release run was not repeated;
- every own script of `make signoff` passed (chain shift at both levels,
  four-state check, targets, router markers, flat timing, clock skew, SLVT
  share).

The lock check was not applicable in the release clone, which lies outside
the folder of the locked limits; it passes in the working tree. `make
handoff` was not run on the release clone.

`make handoff` collects the GDS, LEF, Liberty at SS, TT and FF, netlists,
SPEF, constraints and chain order of both levels; the chip team's notes are
in `doc/integration.rst`, and the scan and BIST procedures in
`doc/test.rst`.

The open item: when several of the eight lockstep heads of the permutation
meet in one route bank, the last waits up to six cycles for its lookup, and a
port loses a flit each time a wait exceeds the longest it has seen. Three
different fixes missed (design review, R21). The specification, section 6.1,
derives the bound on each port's loss from the bank arbitration.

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
`build/handoff/`.

Other targets build one stage at a time (`make tile-place`, `make
cluster-route`, `make tile-views`, and so on); `build/` holds every output
and should be a link to a scratch folder.

The project needs these tools:

- `signoff`, the sign-off command (version 1.6d), configured in `signoff/`;
- the synthesis, layout, simulation and equivalence tools listed with their
  versions, and the step each runs, in `tools/README.rst`;
- OpenROAD (pictures), KLayout with its Python module (GDS merge), Verilator,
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
