# Floe-SW relay cluster

Floe-SW is an eight-port switch cluster for a memory fabric, built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies of one
hardened port tile sit in two rows of four around a spine that holds four
256 x 64 route-table SRAMs, a separable switch allocator, a 136-bit 8 x 8
crossbar, an APB register block, an IEEE 1149.1 TAP and March C- memory BIST.
Each port carries one 136-bit flit a cycle in each direction on four
credit-based virtual channels.

![Routed cluster, 403.8 x 185.5 um](runs/cluster_routed.png)

The design is **not signed off**. The tile's sign-off is OPEN and the
cluster's @CLUSTER_VERDICT@. Every open item stands in `signoff/pending` with
its figure. The main miss is the permutation workload, which delivers 7,993
flits in 1,000 cycles against the required 8,000 (see the design review,
finding R21).

## Targets and results

The table gives each target of the requirements against the last measured
figure and the run that measured it. Sign-off runs are those of the installed
`signoff` command; own scripts are the make targets named.

@TARGETS@

## Status

@STATUS@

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
four-state check, floorplan, utilization and scan targets, flat timing across
the hierarchy, clock skew and SLVT share.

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
