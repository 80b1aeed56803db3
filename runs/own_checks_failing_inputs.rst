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

The cluster's chain shift testbench now asserts the tester timing that the
four scan port multicycles of the cluster constraints assume (production
test document, section 8). Run with ``make cluster-shift``'s inputs, the
routed cluster of cluster run 11 and the routed tile of tile run 10, and one
plusarg ``+scan_rule_break=NAME`` at a time, each bad input failed its own
assertion::

    setup_in:  SCAN SHIFT FAIL: multicycle setup from scan inputs: scan_en changed
               after the clk edge at 955.000 ns and clk rose again 6.000 ns after
               that edge, short of 10 core periods
    hold_in:   SCAN SHIFT FAIL: multicycle hold from scan inputs: scan_in[1] changed
               0.200 ns after the clk edge at 1020.000 ns, within the 1.0 ns hold
               window of the edge that launches it
    setup_out: SCAN SHIFT FAIL: multicycle setup to scan outputs: scan_out launched
               at 965.000 ns was strobed in a clk cycle of 1.000 ns, short of 10
               core periods
    hold_out:  SCAN SHIFT FAIL: multicycle hold to scan outputs: scan_out launched
               at clk edge 104 was strobed at 1040.500 ns, after edge 105 had
               launched the next value

Without a plusarg the same run passed, with 37,340 strobes and 46,533 scan
input changes and strobes checked.

The same testbench binds a check to every latch cell, which fails when a
lockup latch's output changes while clk is high. On a copy of the routed
cluster with an inverter ahead of the clock pin of u_lockup_c6_s8.u_latch the
chain test still passed, because without delays a latch of either polarity
passes the same bit on, and the latch check failed the run::

    SCAN SHIFT FAIL: lockup latch floe_cluster_shift_tb.dut.u_lockup_c6_s8.u_latch.u_phase
        changed to 1 at 65.000 ns while clk was high
    SCAN SHIFT PASS: 37340 strobes on 8 chains
    floe_cluster_shift_tb.dut.u_lockup_c6_s8.u_latch.u_phase: 3292 changes while clk was high

A copy with that latch swapped for the transparent-high cell failed it in
the same way. On the routed cluster as built it saw 308,428 latch output
changes and none while clk was high.

The hand-off constraint writer (flow/handoff/write_sdc.tcl, make
handoff-sdc) refuses a mode file that leaves anything unapplied. Given a
copy of the tile's func.sdc with one more line naming a port that does not
exist (ev_crc_err), it failed and wrote no file::

    Warning 366: func_typo.sdc line 2, port 'ev_crc_err' not found.
    Error: write_sdc.tcl, 52 write_sdc: .../func_typo.sdc does not load cleanly:
        Warning 366: func_typo.sdc line 2, port 'ev_crc_err' not found.

The plain timer session of make handoff-slack (flow/handoff/slack.tcl) was
given the cluster's hand-off func.sdc with the tile's netlist, and failed
on the first line that did not apply::

    Error: slack.tcl, 77 slack: build/handoff/floe_cluster/sdc/func.sdc does not load:
        Error 130: func.sdc line 33, pin  not found.

The comparison (flow/handoff/compare_slack.py) failed on each of the bad
inputs below, on the release run's layout (tile run 10, cluster run 11).

=========================================  ================================================================
Input                                      Result
=========================================  ================================================================
No sign-off report in build/signoff        FAIL, cannot read build/signoff/floe_tile/report.json
The cluster's report for the tile          FAIL, .../floe_cluster/report.json was not made from this
                                           build/floe_tile/final.def
A slack line with 33,0 for 33.031          FAIL, unparsed line in .../func_ss.txt
HANDOFF_TOLERANCE_PS=5 (15 is the limit)   FAIL, 4 items in floe_tile and 3 in floe_cluster
=========================================  ================================================================

With the tolerance at 5 ps it listed the items over it::

    compare_slack floe_tile: FAIL, 36 items, 4 over the tolerance or missing
      setup/shift/SS differs by +9.1 ps
      output_setup/shift/SS differs by -11.3 ps
      setup/shift/TT differs by +5.2 ps
      output_setup/shift/TT differs by -6.0 ps
    compare_slack floe_cluster: FAIL, 60 items, 3 over the tolerance or missing
      setup/func/SS differs by -9.4 ps
      setup/capture/SS differs by -9.4 ps
      setup/mbist/SS differs by -9.4 ps

With HANDOFF_SIGNOFF naming the release run's sign-off folder and the
stated 15 ps it passed with 36 items at the tile and 60 at the cluster. The causes of these gaps are given in the integration notes,
section 8.3.

make tile-equiv-final proves the final tile netlist equal to the RTL with
every register paired with its RTL twin. Given a copy of the final netlist
of tile run 10 in which one XOR gate (instance _11019_) had been made an
XNOR, the same job found the two not equivalent and exited 1, naming
tx_flit[0] and a transmit register as the suspects. On the netlist as built
it passed.

flow/drc_windows.py counts the windows that sign-off's drc check ran on
over several runs of one level. It failed on each of three bad run folders
made from tile drc run seed 1:

    drc-windows: FAIL: .../a: 35 clips, but the note gives 36 windows
    drc-windows: FAIL: .../b/report.json is missing
    drc-windows: FAIL: .../c/report.json: drc is fail, not pass

The first folder lacked one window clip, the second the run's report, and
in the third the report's drc check had been marked failed. Before its
window rule was settled it also failed on real clips whose layers did not
single out one window, rather than guess one.

Its options for runs on an earlier layout failed on bad use as well::

    drc-windows: FAIL: --earlier runs need the --changed windows
    drc-windows: FAIL: --changed 3,x is not COL,ROW

Its saved window lists (drc/windows.json, written with --save) were tried on
copies of cluster drc run seed 1 that held its report, with the note cut to
three windows, and three of its clips:

    drc-windows: FAIL: .../bad_hash/drc/windows.json: report.json has changed since the windows were saved
    drc-windows: FAIL: .../clips_edit/drc/windows.json: windows differ from the clips and report

The first copy had no clips and a list whose report hash had been replaced.
In the second one saved window had been changed while the clips were still
present. A report edited after the save, a truncated list, a window outside
the grid, a list one window short of the note and a folder with neither
clips nor list failed as well. The copy with its clips, and then with its
list alone, gave the same three windows.

Release 1.1 hand-off checks
---------------------------

The hand-off checks changed in release 1.1 were each run once on an input
that they must reject, on the release 1.1 build (tile layout of release
1.0, cluster rebuilt against the new tile views).

================================================  ================================================================
Input                                             Result
================================================  ================================================================
Release 1.0 tile shift.sdc, whose clock gates     slack.tcl failed: 24 clock gates pass no rising edge in shift,
pass only the falling edge                        first u_vc_buffer.g_vc[0].g_slot[0].u_clock_gate.u_icg
Tile shift.sdc with ENA of one gate set to 1      write_sdc.tcl failed: ...u_icg/ENA is constant in shift, so the
                                                  gate passes no rising edge
Tile shift.sdc with a line naming a missing pin   write_sdc.tcl failed: does not load cleanly, Warning 363 (the
                                                  gates' own case warnings are the only ones let through)
setRC.tcl without its set_layer_rc -via lines     extract.tcl failed: no via resistance in .../setRC.tcl
Release 1.0 tile slack files (router's SPEF,      compare_slack.py failed at 2 ps: 13 of 36 items over the
gates closed in shift)                            tolerance, the largest output_setup/shift/SS at -11.3 ps
================================================  ================================================================

On the release 1.1 files each of them passed: 17,496 path ends timed in
every tile mode and corner, 36 tile items within 0.2 ps and 60 cluster
items within 0.9 ps of sign-off.

Release 1.1 power table and gated registers
-------------------------------------------

flow/power_table.py was run on two bad reports, each a copy of the tile's
header with one bad row, and stopped with status 1 on both::

    power_table: no group for mystery (XYZ_UNKNOWN)
    power_table: /tmp/bad2.tsv:2: unreadable power ['nan?', '0', '0']

The flat timing script now sets SE of every clock gate to 0 ahead of a
mode's constraints. Its first run on a cluster build whose shift repair
had not yet timed the gated error counters failed as it must::

    flat ff shift    setup    691.5 ps  ...  hold     -6.2 ps  tns      -6.2 ps      1 ends   FAIL

Release 1.1 chain order: a block's scan enable through inverters
----------------------------------------------------------------

On the release 1.1 cluster the router's repair had put an inverter pair
(INVx3 and INVx6) on u_tile0's scan_en, and flow/handoff/chain_order.py,
which then followed a block's enable through buffers only, stopped
``make handoff`` with "scan_en of u_tile0 does not come from the port".
It now follows a block's enable through buffers and inverters and requires
an even number of inverters, as it does for each flop's SE. On the release
1.1 final netlists it passes (8 chains of 4,603 to 4,604 flops, 80
latches). On a copy of the cluster netlist in which u_tile0's scan_en is
driven by one added inverter from the scan enable tree it stopped with
status 1::

    chain-order: floe_cluster: scan_en of u_tile0 does not come from the port (inverted)

On a copy in which the pair's second inverter is bypassed, so that one
inverter drives the tile's enable and its flops', it stopped at the first
flop::

    chain-order: floe_cluster: SE of u_apb_bridge.access_wdata[13]$_DFFE_PP_ comes from inverted scan_en, not scan_en

Release 1.2 coupling report
---------------------------

flow/coupling_report.py, which gives the crosstalk figures of the
integration notes, section 5.4, stopped with status 1 on each of the
following copies of the release 1.1 cluster's final SPEF and DEF: the
SPEF cut to its first 50 MB, the SPEF cut at its last complete net, the
SPEF without the net _05663_, the SPEF with its capacitance unit changed
to 1 NF, a SPEF capacitance given as three values, a missing file, the DEF
cut to its first 40 MB, and the DEF cut inside a net with other text
after it. The messages were::

    coupling-report: FAIL: SPEF: ends inside net _17697_
    coupling-report: FAIL: routed net _17697_ has no *D_NET in the SPEF
    coupling-report: FAIL: routed net _05663_ has no *D_NET in the SPEF
    coupling-report: FAIL: capacitance unit '1 NF' not understood

The others named the unparsed capacitance, the missing file, the DEF
ending inside NETS and a path that goes on after a via.

Release 1.2 stalls run
----------------------

The checks of the testbench run stalls were seen to fail on copies of the
RTL or the case with one change each. They are listed in the production
test document, section 9.3.

Release 1.2 drc windows inside the tiles
----------------------------------------

flow/drc_block_windows.py, which counts the cluster's drc windows that lie
wholly inside a tile, stopped with status 1 when asked for a block that the
final DEF does not place, and on a union file without its "not checked:"
line::

    drc-block-windows: FAIL: build/floe_cluster/final.def: no placed instance of floe_tileX
    drc-block-windows: FAIL: /tmp/u9bad.txt: 0 'not checked:' lines, expected one

Release 1.3 spare cell checks
-----------------------------

The spare cell part of flow/check_targets.py was run on four bad inputs
and failed (status 1) on each:

* the release 1.2 tile placement (3_place.def of fc2241d, with a spare
  report of its database and a plan of 24 groups)::

    FAIL no spare cells

* the release 1.3 tile's final DEF with the line of spare_g05_xor2_0
  deleted::

    FAIL group 5 lacks 1 xor2
    FAIL 23 complete spare groups, at least 24

* the release 1.3 tile's final spare report with spare_g03_nand2_0 marked
  not dont_touch, spare_g03_nor2_0/A moved to the net _123_ and
  spare_g04_buf_0/Y given no access point, and a scan chain file with
  spare_g07_sdff_0 appended::

    FAIL spare_g03_nand2_0 dont_touch is False
    FAIL spare_g03_nor2_0/A is on _123_, not tied by spare_g03_lo
    FAIL spare_g04_buf_0/Y has no router access point
    FAIL 1 spares in the scan chains, such as ['spare_g07_sdff_0']

On the unaltered release 1.3 layouts the same script passes at both levels,
placed and final.

Release 1.3 crosstalk estimate
------------------------------

make crosstalk-estimate stopped with status 2 on a missing cluster SPEF
and on the release 1.2 cluster SPEF with every coupling capacitor removed,
writing no summary::

    Error: crosstalk.tcl, 5 flat: /var/cache/floe-rel14-build/floe_cluster/missing.spef is missing
    Error: crosstalk.tcl, 344 crosstalk: read_spef -coupling_reduction_factor has no effect on _03983_ (/var/cache/floe-aux/xtalk/bad/no_coupling.spef): total 23.9011, 23.9011 and 23.9011 fF at factors 0, 1 and 2

Its check that a report holds a path was not seen to fail on a bad input.

Release 1.3 chain order with spares
-----------------------------------

flow/handoff/chain_order.py, which writes the hand-off's chain order, now
leaves spare flops off the chains but requires their SE on a TIELO. On the
release 1.3 tile netlist with spare_g00_sdff_0's SE moved to scan_en it
stopped with status 1::

    chain-order: floe_tile: SE of spare flop spare_g00_sdff_0 is not tied low

Release 1.4 metal revision checks
---------------------------------

These checks were developed on a stand-in for the revision: copies of the
release 1.3 final databases in which one spare BUFx2 of each level
(spare_g10_buf_0 in the tile, spare_g30_buf_0 at the spine) was put in
front of one sink of a nearby net, and the three nets touched were routed
again on M2 and M3, with their GDS and SPEF made as the flow makes them.

make eco-xor compares each level's GDS with release 1.3's, layer by layer,
and fails when a layer other than M1 to M3 and V1 and V2 changed without a
row in flow/eco/xor_allowed.txt. On the stand-in it passed at both levels
(M2, M3, V1 and V2 changed, in window 2,2 of the tile and in 13 windows of
the cluster). A copy of the stand-in tile's GDS with one M5 strap of the
top cell moved 0.144 um east failed::

    M5                50/0     114    12.1725  (89.262,1.327)-(89.526,60.773)     CHANGED, FROZEN
    Frozen masks changed: M5
    gds_xor floe_tile: FAIL, 5 masks changed, 1 frozen layers changed

With a row for M5 in a copy of the allowed list the same input passed, the
layer marked "changed, allowed". A missing GDS failed with "gds_xor: FAIL,
... is missing".

flow/check_targets.py reads the revision's list of used spares with
--eco-spares (make eco-tile-targets, eco-cluster-targets). On the stand-in
it passed at both levels, with the tile's group 10 and the spine's group
30 no longer complete. Against the stand-in tile it failed (status 1) on
three bad lists:

* one that also names spare_g11_nand2_0, which is still tied::

    FAIL the change records spare_g11_nand2_0, but its output drives no logic
    FAIL the change records spare_g11_nand2_0, but every input is still on spare_g11_lo

* an empty one, while spare_g10_buf_0 drives logic::

    FAIL 1 spares drive logic but the change does not record them, such as ['spare_g10_buf_0']

* one that names spare_g99_buf_0::

    FAIL the change records spare_g99_buf_0, which is no spare here

flow/handoff/spare_list.py stopped with status 1 on that last list too
(--used). make eco-bist, run with ECO_BIST_MAX_CYCLES=2600, failed on the
mbist run's 2,656 cycles::

    eco-bist: the longest memory BIST took 2656 cycles, at most 2600

The revision stage's own guards were each seen to stop on a bad input, on
the development build:

* flow/eco/check_base.py, run by flow/eco/stage.sh before anything else,
  on a copy of the tile's release 1.3 final DEF with one comment line
  added (the stage exited 1 and wrote nothing)::

    base: .../final.def has SHA-256 a1087bdf..., not release 1.3's f739ef7c...; the revision is not made

* tools/changed.py (then flow/eco/changed.py) on the report of a comparison that ended equal
  (the release 1.3 tile's own equivalence)::

    changed: the comparison ended EQUIVALENT, so it names no changed register

* tools/changed.py on copies of the cluster's INCONCLUSIVE report with a
  second reason added, with one point undecided, with one point open and
  with the verdict UNCHECKABLE-SETUP (each exited 1)::

    changed: the comparison ended INCONCLUSIVE, so it names no changed register
    changed: 1 points were left undecided
    changed: the diagnosis leaves 1 points open
    changed: the comparison ended UNCHECKABLE-SETUP, so it names no changed register

* flow/eco/procs.tcl, asked to put a spare's input on _06285_, whose
  wiring has an M4 segment, and to take spare_g07_xnor2_0 on the revised
  tile, which the change had already used::

    Error: eco: net _06285_ has wiring on M4, above M3
    Error: eco: spare spare_g07_xnor2_0 pin B is not tied

* flow/eco/splice.py on a routed DEF from which the new net eco_tx_crc24
  was removed::

    splice: touched net eco_tx_crc24 is missing from .../routed.def

* flow/eco/finish.tcl on the revised tile's DEF with _06285_ listed as
  rerouted (its wiring reaches M4)::

    eco: net _06285_ has a shape on M4
    Error: eco: 5 shapes outside the plan
