==========================================
Cluster run 6: whole sign-off after fixes
==========================================

Run 6 took the fixes of run 5: a second ECO pass on the shift constraints,
and a top scan segment that takes the APB flops first and ends on clk flops.
The clock tree stage balanced apb_pclk with twelve root buffers (5.7 ps
ahead of clk), routing left 8 markers, and the two ECO passes mended them and
added 1,595 cells, mostly hold buffers::

    eco: 47610 cells before, 49015 after, 0 router markers left
    eco: 49015 cells before, 49210 after, 0 router markers left

The chains came out at 4,603 flops each (0.00% imbalance), with ten lockup
latches in each.

The whole sign-off command ran at commit f9b7d1e with --record.
Every check but one had finished after 43 minutes; the routing rules check
was still running on one window (x below 79.3 um) after 155 minutes and the
run was then stopped, so it printed no verdict and recorded no figures. Of the
checks that finished, 22 passed, the reset crossing check failed, and bench,
coverage, mutants and gatesim were open on the workload's throughput miss::

    FAIL  crossings    11 of 12 items passed, 75 s
    PASS  slack        84 of 84 items passed, 340 s
    PASS  ir           2 of 2 items passed, 653 s
    PASS  clocks       44 of 44 items passed, 1510 s
    PASS  drc          3 of 3 items passed, 2454 s

The levels and goals checks, which run last, did not run. In run 4 the
routing rules check had stopped at its 30-minute time-out on the same window,
and its other items passed.

Compared with run 4, equivalence with the synthesized netlist and with the
RTL, setup and hold in every mode at SS, TT and FF (84 items), clock slew,
the electrical limits and the port buffers now pass. The figures of the
following table come from this run and from the project's own scripts on the
same layout.

===============================  ==================================  ===========
Figure                           Run 6                               Limit
===============================  ==================================  ===========
Power on the peak run, TT        not printed (run stopped)          none
Static IR drop, VDD and VSS      1.14% and 1.14%                     2.0%
Flat setup, SS (func)            +1.1 ps                             0
Flat hold, FF (func)             +12.5 ps                            0
Flat hold, SS (shift)            +31.1 ps                            0
Skew within a tile, SS           26.9 ps                             80 ps
Skew tile to spine, SS           60.1 ps at u_tile4 sa_req_more[0]   50 ps
Skew over the cluster, SS        83.6 ps                             100 ps
SLVT share, cluster with tiles   10.98%                              32%
Chain shift, cluster             pass, 37,336 strobes                pass
===============================  ==================================  ===========

Two faults of run 4 and 5 remain open. The reset crossing check finds
apb_presetn reaching 37 registers of the APB bridge through the reset
synchronizer's test-mode bypass, which synthesis merged into OA21 gates with
their synchronous resets; the core reset does not fail the same way only
because its tree retimes the reset twice before it fans out. Skew between
tile and spine registers measured flat is 60.1 ps at SS, over the boundary
budget, although flat setup and hold across the boundary pass. Both stand in
signoff/pending.
