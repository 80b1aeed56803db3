===========================
Release run 1.0 (4d8c544)
===========================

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
