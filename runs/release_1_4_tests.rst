==============================
Release 1.4 test record
==============================

Release 1.4 changes three functions of release 1.3 (interface
specification, section 9): a poisoned tail leaves with its CRC field XOR
0x01000000, ev_crc_error counts only a tail that fails and arrived with its
poison bit clear, and IDCODE reads 0x2F10E001. The RTL change is
``eco/rtl.patch``. The model, case generator, model tests and testbench
change with ``eco/bench.patch``, and ``make eco-source`` applies both to a
copy in ``build/eco/`` and writes the cases there from the patched model.
The designs ``designs/floe_tile_eco.json`` and
``designs/floe_cluster_eco.json`` name that copy. This record gives the runs
of the new cases on the patched sources and on release 1.3.

1. Cases
========

The testbench keeps its twelve runs. The new cases sit in the runs listed
below, and one new check of the testbench applies to every run.

=========  ==================================================================
Run        Case
=========  ==================================================================
every run  each tail at each tx port must end its packet's running CRC at
           zero, or at 0xDC6D9AB7 when its poison bit is set, computed by the
           testbench itself from the flits that leave
errors     one port alone: a clean tail that fails, a poisoned one that fails,
           a poisoned one that passes and a clean one that passes, with the
           port's CRC error counter read after each
errors     on every VC of every port, packets of kind 2 and of kind 3 that
           fail here, arrive poisoned with a good CRC, or arrive poisoned
           with a failing CRC; 216 poisoned tails leave stomped over all
           eight outputs, 117 of kind 2 and 99 of kind 3, every VC at least
           24 times of each kind
errors     packets looped from tx3 into rx5 now arrive there stomped, fail,
           and are not counted a second time
tap        IDCODE read 0x2F10E001 after a TAP reset and by instruction
mbist      the BIST procedure from jtag_trst_n: a 32-bit data scan straight
           from the reset reads 0x2F10E001, then BIST runs
resets     IDCODE read after each reset of the TAP
stalls     its CRC errors (5% of packets) now leave stomped
=========  ==================================================================

2. Patched sources
==================

``python3 -m pytest -q build/eco/model`` passed 42 tests, among them
the stomp residue by polynomial division, the count over two hops and the
poisoned test vectors of the specification, section 3.4.
``python3 -m pytest -q model`` on the unpatched model passed its 35.

``signoff run build/eco_scratch/tile.toml --only design,bench --out
build/signoff/eco_scratch_bench`` (the tile's configuration with
``designs/floe_tile_eco.json``) and the same for the cluster passed, every
figure as at release 1.3 (7,993 flits, latency 10, credit to grant 3,
BIST 2,656 cycles)::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        15 of 15 items passed, 28 s
    PASS  bench        17 of 17 items passed, 32 s

Coverage and mutants on the patched RTL kept their bars. The figures are
given in the next table against release 1.3 (README).

=======================  ===================  ===================
Figure                   Release 1.3          Release 1.4 copy
=======================  ===================  ===================
Tile lines, branches     100 %, 100 %         100 %, 100 % (128, 67)
Tile mutants             29 of 30, 20 of 20   29 of 30, 20 of 20
Cluster lines            99.5 %               99.5 % (624 of 627)
Cluster branches         99.3 %               99.3 % (269 of 271)
Cluster mutants          28 of 30, 20 of 20   28 of 30, 20 of 20
=======================  ===================  ===================

The two added branches are the two arms of the stomp select in the egress,
and both are covered. No mutant of either draw fell on a changed line.

3. Release 1.3 design
=====================

The patched testbench and cases were run on the release 1.3 RTL (the
cluster configuration with ``rtl/`` and the copy's testbench, ``--only
bench``). Six of the twelve runs failed and the six without a poisoned
tail or an IDCODE read passed::

    FAIL  bench        11 of 17 items passed, 37 s
    fail run/test=errors: BENCH FAIL after 10 errors
    fail run/test=resets: ... TAP data register read 1f10e001, expected 2f10e001
    fail run/test=resets,verilator+rand+reset+2,verilator+seed+606: ... read 1f10e001, expected 2f10e001
    fail run/test=tap: ... TAP data register read 1f10e001, expected 2f10e001
    fail run/test=mbist: ... TAP data register read 1f10e001, expected 2f10e001
    fail run/test=stalls: ... tx4 VC1: tail 1610e0...391ba3 ends its packet at CRC 00000000, expected dc6d9ab7

The first errors of the errors run are the testbench's own CRC check and
the model's flit check on the same tail::

    ERROR 1 at 1519.0 ns, clk edge 1519: tx5 VC0: tail d2dc39...e72a42d1 ends its packet at CRC 00000000, expected dc6d9ab7
    ERROR 2 at 1519.0 ns, clk edge 1519: tx5 VC0: flit d2dc39...e72a42d1, expected d2dc39...e62a42d1 (out 5) from input 1

Sign-off's gatesim ran the errors, stalls, tap, mbist and bist_fault runs
on the release 1.3 netlists, with ``files.synth`` set to the flow's final
netlist and ``files.def`` to the final DEF (SHA-256 f739ef7c... and
ae52462d..., those of release 1.3), so that both halves of the check
simulate the final layout. At the tile the final tile netlist stood in all
eight places with the release 1.3 RTL around it. At the cluster the final
cluster netlist ran with the tiles as release 1.3 RTL, since sign-off took
the tile's RTL for the macro. At both levels errors, stalls, tap and mbist
failed from every start and bist_fault passed::

    FAIL  gatesim      2 of 10 items passed, 141 s     (tile)
    FAIL  gatesim      2 of 10 items passed, 209 s     (cluster)
    fail final/test=errors: fails from seed1, seed2, seed3, ones
    fail final/test=mbist: fails from seed1, seed2, seed3, ones: ... TAP data register read 1f10e001, expected 2f10e001

4. Each rule alone
==================

On release 1.3 the errors run stops at its tenth error, on stomped tails,
before its counter reads. Each rule was therefore checked alone in the
simulator, on the patched RTL with one file put back to release 1.3.

=======================  ===================  ===================================================
File of release 1.3      Runs that failed     First error
=======================  ===================  ===================================================
floe_ingress.sv (count)  errors               APB read 4018: read 00000004, expected 00000003
floe_egress.sv (stomp)   errors, stalls       tx5 VC0: tail ... ends its packet at CRC 00000000,
                                              expected dc6d9ab7
floe_tap.sv (IDCODE)     tap, mbist, resets   TAP data register read 1f10e001, expected 2f10e001
=======================  ===================  ===================================================

With the count of release 1.3 the port-6 counter reads 4 after the
poisoned tail that fails, where the patched design keeps 3. With all three
files patched the eleven runs of the testbench passed in the simulator as
well (the random start of the resets run was left to sign-off's bench).

5. Not checked
==============

ev_crc_error is a tile port, which the testbench cannot reach, so the count
is checked through the CRC error counters alone. The release 1.4 netlists
were not simulated here, because the metal revision was still being built.
The cluster gatesim of section 3 used RTL tiles, and the tile netlist was
simulated in the tile-level run only.

6. RTL checks
=============

Release 1.4's RTL patch holds the RTL's own checks again: in floe_vc_buffer
a VC written while it holds VC_DEPTH flits and a VC popped while its front
flit is not stored, in floe_route_request a route reply with no pending
request, in floe_allocator a head from the input that owns its output VC,
and in floe_crossbar a selected input without a valid flit. Each is
disabled until rst_n has been low at two clk edges in a row. The
synthesized netlists of the patched RTL are the same with and without them
(SHA-256 6d0c6956... tile, a3051b7b... cluster, on the routed tile views).

Runs of the twelve testbench runs on the patched RTL, each with every
check in place:

==========================================  =========================================
Start                                       Result
==========================================  =========================================
reset from X (simulator)                    12 of 12 passed, no check fired
random two-state, seeds 606 and 1 to 11     132 of 132 passed, no check fired
(simulator, every run)
resets run, seeds 12 to 41 (simulator)      30 of 30 passed
Verilator, seeds 606, 1 to 6 and 9          88 of 88 passed
Verilator, resets run, seeds 12 to 41       30 of 30 passed
sign-off bench, cluster configuration       17 of 17 items passed
==========================================  =========================================

Without the hold-off the checks fired at 0.5 and 1.5 ns from the random
starts of seeds 606, 5 and 8 in the simulator and 606, 1, 2, 5 and 8 in
Verilator. With a flag set at the first edge with rst_n low they still
fired at 1.5 ns for seeds 606, 1, 4, 6 and 9 in the simulator and 1 and 6
in Verilator: a tile's last reset-tree flop can power up low while the
spine's is high, so the tile sees one low edge and then random grants and
replies (seed 606: tiles 0, 3 and 6). The second low edge comes from the
shared stage of the reset tree.

Each check fired once on a scratch mutant of the patched RTL:

============================  ============================================  ============  =========
Check                         Mutation                                      Run           Fired at
============================  ============================================  ============  =========
VC written while full         one credit too many on VC0 after reset        contention    1,822.5 ns
VC popped while empty         allocator without its re-grant filter         latency       749.5 ns
reply without request         reply also sent to the next requester         workload      4,208.5 ns
head from the owner           ownership kept past the tail                  workload      4,225.5 ns
select without valid flit     select not gated by the output's busy state   workload      57.5 ns
============================  ============================================  ============  =========

The last two mutants pass the testbench's own checks; only the RTL's checks
catch them.

make eco-overrun runs the case overrun, in which the link sends one flit
beyond the credits of VC0 at port 0 (illegal input, outside sign-off's
runs). It passes only when the simulator reports a failed check in
floe_vc_buffer after the bench's ILLEGAL INPUT line. On the patched RTL
without the checks (commit f6d4701) it failed::

    ILLEGAL INPUT rx0 VC0: one credit beyond the buffer at clk edge 507, the next flit overruns it
    ILLEGAL FAIL overrun: no failed check in floe_vc_buffer, see build/sim/eco_overrun/overrun.log
    ERROR 1 at 535.0 ns, clk edge 535: tx3 VC0: tail 429c...fbe ends its packet at CRC 552d22c8, expected 00000000

and with them (commit 1c0df6a) it passed::

    ERROR: .../build/eco/rtl/floe_vc_buffer.sv:145: [ProcAssertFail] immediate assertion failed
           Time: 509500  Scope: floe_cluster_tb.dut.u_tile0.u_vc_buffer.g_vc[0]
    ILLEGAL PASS overrun: the check in floe_vc_buffer caught the illegal input

The runner was also seen failing on a check that fires before the illegal
input, on a check reported only as a warning, on a check placed in another
module and on a time-out.

7. Other draws of the workload
==============================

make eco-workload-seeds SEEDS=300 JOBS=6 (commit f6d4701, 7 minutes) ran
seeds 1 to 300 of the case generator's permutation workload, each with link
grants of 4, 6 and 15 credits a VC, and judged each against
PERMUTATION_FLOOR = 7,944::

    eco-workload-seeds: 900 of 900 runs passed, figures 7972 to 7999, floor 7944

Each seed gave the same figure under the three grants. 124 seeds fell below
7,993, none reached 8,000, and seed 101 gave 7,993.

=======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Figure   7972   7978   7982   7985   7986   7987   7988   7989   7990
Seeds    1      1      1      1      2      9      12     12     21
Figure   7991   7992   7993   7994   7995   7996   7997   7998   7999
Seeds    34     30     36     33     39     38     15     8      7
=======  =====  =====  =====  =====  =====  =====  =====  =====  =====

With the floor set to 7,993 in a scratch copy, 60 seeds gave::

    seed 2 grant 4: 7991 FAIL
    eco-workload-seeds: 105 of 180 runs passed, figures 7982 to 7999, floor 7993

A crash, a log without the figure and a missing log each failed the run.

A probe of the lookups, in a scratch copy of the testbench only (the
delivered bench also runs on netlists, where internal names are not
kept), measured each lookup's wait from request to reply over the same 900
runs. The longest wait of a draw was 5 cycles in 41 seeds, 6 in 121, 7 in
101, 8 in 21, 9 in 14, 10 in 1 and 11 in 1 (seed 63, the lowest figure,
7,972). Seeds with waits of at most 7 gave 7,985 to 7,999. In every run
the flits lost in the window were fewer than the sum of the eight ports'
longest waits up to the window's end, by 25 to 56. The flits lost equalled
the growth of the ports' longest waits during the window in 120 of 900
runs only; for seed 101 the longest waits grow by 8 cycles in the window
(ports 0 and 7 by one, ports 1, 4 and 5 by two) for 7 flits lost.
