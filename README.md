# Floe-SW relay cluster

Floe-SW is an eight-port switch cluster for a memory fabric, built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies of one
hardened port tile sit in two rows of four around a spine that holds four
256 x 64 route-table SRAMs, a separable switch allocator, a 136-bit 8 x 8
crossbar, an APB register block, an IEEE 1149.1 TAP and March C- memory BIST.
Each port carries one 136-bit flit a cycle in each direction on four
credit-based virtual channels.

![Routed cluster, 403.8 x 185.5 um](runs/cluster_routed.png)

The design is **not signed off**. The tile's sign-off is OPEN, and the
cluster's last whole run gave no verdict, because sign-off's routing rules
check did not finish one window in 155 minutes (run 6). Every open item
stands in `signoff/pending` with its figure. The main miss is the permutation workload, which delivers 7,993
flits in 1,000 cycles against the required 8,000 (see the design review,
finding R21).

## Targets and results

The table gives each target of the requirements against the last measured
figure and the run that measured it. Sign-off runs are those of the installed
`signoff` command; own scripts are the make targets named.

Tile figures come from tile run 9, signed off at commit 6fa2a66; cluster
figures from cluster run 6, signed off at commit f9b7d1e, unless another run
is named. The records of each run are in `runs/`. `runs/signoff.csv` holds
the figures that sign-off recorded for tile run 9 and cluster run 4; cluster
run 6 was stopped before it recorded its own.

| Target (requirements) | Limit | Measured | Run |
|---|---|---|---|
| Clock, every mode at SS and FF | 1.0 GHz | tile setup +42.7 ps, hold +12.6 ps; cluster setup and hold met in all 84 items | sign-off, tile run 9 and cluster run 6 |
| Flat timing across the hierarchy, every mode, SS and FF | no negative slack | setup +1.1 ps (SS func), hold +12.5 ps (FF) | `make flat-timing`, cluster run 6 |
| Permutation workload | 8,000 flits / 1,000 cycles | **7,993** (miss, listed) | testbench run workload |
| Strided destination IDs 1, 4, 16; one bank | 8,000 | 8,000 each | testbench run stride |
| Header latency | at most 10 cycles | 10 | testbench run latency |
| Credit to grant | at most 4 cycles | 3 | testbench run latency |
| Memory BIST | at most 3,000 cycles | 2,656 | testbench run mbist |
| Tile size | about 22,000 cells | 10,115 synthesized, 15,890 routed (VC_DEPTH 6, the largest allowed) | synthesis, tile run 9 |
| Top size | about 17,000 cells | 22,737 synthesized, 41,479 standard cells routed | synthesis, cluster run 6 |
| Skew within a tile | 80 ps | 26.9 ps (SS) | `make clock-skew`, cluster run 6 |
| Skew over the cluster | 100 ps | 83.6 ps (SS) | `make clock-skew`, cluster run 6 |
| Skew tile to spine (boundary budget) | 50 ps | **60.1 ps** at SS (miss, listed) | `make clock-skew`, cluster run 6 |
| Port register skew | 50 ps | tile 12.9 ps, cluster pass (38.8 ps at SS in run 4) | sign-off clocks |
| SLVT share | at most 32% of cells | tile 8.8%, cluster with tiles 11.0% | `make slvt-share` |
| Tile utilization | 52% | 51.7% of the core (52.1% with taps) | `make tile-targets`, tile run 9 |
| Static IR drop, each rail | tile 0.4%, top 2.0% at peak load | tile 0.13%, cluster 1.14% on VDD and VSS | sign-off ir on the peak run |
| Power at peak load (TT) | none (plan 90 mW) | tile 5.13 mW, cluster 78.74 mW (run 4) | sign-off power on the peak run |
| Scan: 8 chains a tile, within 2% | 2% | 521 to 522 flops (0.19%) | tile run 9 |
| Scan: 8 cluster chains, shift simulation | pass | 8 x 4,603 flops, pass on the final netlists | `make tile-shift cluster-shift` |
| No control output unknown after reset | pass | pass | `make sim-xcheck` |
| Channels between tiles | at most 10 um | 7.8 to 8.2 um | `make cluster-targets` |
| DRC and LVS | pass | pass at both levels | sign-off drc, lvs |

## Status

Open items, each in `signoff/pending` with its figure:

- The workload delivers 7,993 flits in 1,000 cycles against 8,000. When
  several of the eight lockstep heads meet in one route bank, the last waits
  up to six cycles for its lookup, and a port loses a flit each time a wait
  exceeds the longest it has seen. Three different fixes missed (design
  review, R21). Because that run fails, sign-off does not judge coverage or
  mutants, gatesim fails on that run alone, and the cluster's goal for the
  figure has no value. Power and IR drop take their activity from the peak
  run, the same traffic without the throughput bound.
- The tile's own sign-off is therefore OPEN, which leaves the cluster's
  levels check open.
- Sign-off's reset crossing check finds apb_presetn reaching the APB bridge's
  registers through the reset synchronizer's test-mode bypass, which
  synthesis merged with the registers' resets. Two retiming flops after the
  bypass would close it; the RTL is frozen without them.
- Skew between tile and spine registers, measured flat, is 60.1 ps at SS
  against the boundary budget's 50 ps. Flat setup and hold across the
  boundary still pass.
- Sign-off's routing rules check did not finish one window of the cluster
  in 155 minutes (run 6) and timed out there in run 4. It stands as a
  `tool:` item; `make route-markers` (no router markers left at either
  level) and sign-off's DRC check (pass) stand in.

No SDC of the project limits slew on clock paths, so no clock slew script is
needed; sign-off checks its own clock slew limit. Figures that involve the
SRAMs rest on the typical-only fakeram model and are estimates.

## RTL freeze and outlines

RTL freeze is declared at commit 8817d03, the last change under `rtl/`.
An RTL change after it needs a reason from a report, a review or a failing
test, given in its commit message. The outlines at RTL freeze are:

| Level        | Die                     | Die area     | Core utilization          |
|--------------|-------------------------|--------------|---------------------------|
| floe_tile    | 92.448 x 62.640 um      | 5,791 um2    | 52% of routed cells (51.7% measured) |
| floe_cluster | 403.812 x 185.490 um    | 74,903 um2   | tiles in two rows, 7.8 to 8.2 um channels |

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's tests, the function checks of sign-off
(lock, design, testbench, coverage and mutants), the tile through placement
with equivalence and early sign-off, the cluster's early sign-off, the
floorplan and scan targets, the four-state check and the tile's chain shift.

`make signoff` builds both levels from a clean checkout to GDS and hand-off
views, runs the whole sign-off on the tile and then on the cluster, and runs
the project's own scripts: chain shift simulation at both levels, the
four-state check, floorplan, utilization and scan targets, router markers
left after the last ECO stage, flat timing across the hierarchy, clock skew
and SLVT share.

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
| `tb/`          | cluster testbench and the SRAM simulation model |
| `model/`       | Python reference model, case generator and protocol models |
| `tests/`       | generated test cases and the scan shift benches |
| `constraints/` | SDC by level and mode |
| `flow/`        | layout stages, floorplan, pin, scan and check scripts |
| `tools/`       | everything that names the installed tools |
| `signoff/`     | sign-off configurations, locked limits and open items |
| `doc/`         | specification, interface, scan test, protocol model, design review |
| `runs/`        | run table, run records, sign-off figures and layout pictures |
