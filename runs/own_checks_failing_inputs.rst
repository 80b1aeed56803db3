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
