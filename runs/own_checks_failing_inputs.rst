=====================================
Own checks seen failing on bad inputs
=====================================

Each of the project's own checks added in this round was run once on an
input that it must reject. The checks of flat timing, clock skew and SLVT
share have their own record (cluster run 4 checks).

make tile-targets holds the routed tile to 52% utilization. Given the placed
tile's DEF in place of the routed one, it failed::

    figure: final utilization 44.9%
    FAIL final utilization 44.9%, target 52%
    check_targets tile: FAIL, 1 faults

make route-markers reads the result line of the last ECO stage. Given the
detailed routing log, which has no such line, it failed::

    route-markers: build/floe_cluster/logs/6_route.log holds 0 ECO result lines, not one

On the logs of tile run 9 and cluster run 6 it passed with 0 markers left at
both levels.

make flat-timing now holds setup to a margin of 10 ps (FLAT_SETUP_MARGIN_PS).
On cluster run 10 with the margin raised to 30 ps it failed at SS in the
three modes timed at 1.0 GHz, and passed in shift and at FF::

    flat ss func     setup     25.5 ps  ...  hold     33.1 ps  ...  FAIL
    flat ss: FAIL in func capture mbist
    flat ff: PASS

The four-state check (make sim-xcheck) failed in a clean clone on the RTL
with the reset retiming, with the link outputs still unknown at clk edge 6,
before the reset had reached the tiles::

    rx3_credit is 0000000x at 6.0 ns
    BENCH FAIL after 16 unknown outputs

It now judges the link outputs from the seventh clk edge and passes.
