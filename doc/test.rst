.. ---------------------------------------------------------------------------
.. test.rst : Floe-SW scan chains, test pins and test procedures
.. ---------------------------------------------------------------------------

=========================================
Floe-SW Production Test
=========================================

1. Design
=========

Every flop of the tile and of the spine is a mux-D scan flop, except the
flops of the TAP on jtag_tck, which keep test_mode steady while the chains
shift. Synthesis maps every register to DFFHQNx1. After the floorplan, the
layout flow replaces each DFFHQNx1, DFFHQNx2 and DFFHQNx3 by SDFHx1 of the
same threshold flavour, keeps the instance name, and connects SE to scan_en.
The scan input is held by a tie cell until the first global placement,
after which the chains are stitched in placement order. The clock gates
(ICG cells) take scan_en on their test enable from the RTL, so every gated flop
is clocked during shift. After stitching, scan_en is given a buffer tree with
at most 32 loads on a net. Later repair steps resize and regroup that tree
within the library's slew and capacitance limits, and the routed tile has up
to 54 loads on one of its nets.

Repair later upsizes some of them, and the routed top of cluster run 6 holds
SDFHx2, SDFHx3 and SDFHx4 besides SDFHx1. Every SDFH cell has only an inverted
output (QN), which also drives the functional logic. Every flop on a chain therefore inverts the bit that it passes on,
while lockup latches and buffers do not.

The four route-table SRAMs are tested by a March C- engine in the clk domain,
which the TAP starts and reads (section 5). The cluster has no on-chip clock
control, so the tester drives every shift and capture pulse at the clock pins.

The rules that the chains must meet (eight chains a level, balance within
2 %, lockup latches at tile boundaries and clock changes, the cluster's chain
order) are those of the specification, section 11.1.

2. Chains
=========

2.1 Tile
--------

The tile's flops are cut into eight slices of equal count by their angle seen
from the scan pins, which sit in the middle of the spine edge. Slice k forms
chain k. Within a slice, the chain runs outwards along one half of the slice
and back along the other, in rows one flop pitch deep, so that it starts and
ends near the pins. Chain 0 holds the western slice, and the chain number
rises towards the east, in the order of the pins on the edge.

The routed tile of tile run 10 (the release layout) holds 4,170 scan flops,
and its chain lengths, read from the release run's chain order file,
are listed in the next table. The longest and shortest chain differ by one
flop (0.19 %). In tile run 9 the scan connections added up to about
5,350 um of wire, 1.3 um a flop.

=======  ==========  ===========  =====  ==================
Chain    Input       Output       Flops  Output is inverted
=======  ==========  ===========  =====  ==================
0, 1     scan_in[k]  scan_out[k]  522    no
2 to 7   scan_in[k]  scan_out[k]  521    yes
=======  ==========  ===========  =====  ==================

2.2 Cluster
-----------

Cluster chain k starts at scan_in[k], runs through chain k of tiles 0, 1, 2,
3, 7, 6, 5 and 4, then through the top's own segment k, and ends at
scan_out[k]. Both ends lie on the west edge. The nine lockup latches
u_lockup_c<k>_s0 to u_lockup_c<k>_s8 at the tile boundaries are part of the
cluster RTL, and the stitching traces every chain through them and through
the tiles, so that a wiring fault in the RTL stops the flow. The top segment
follows u_lockup_c<k>_s8, so that every latch of the RTL keeps its input and
only the scan output, which the layout rewires, changes.

A top segment holds the flops of the APB side (apb_pclk) first and those of
the core clock (clk) after them, so that it ends on a clk flop, as the scan
outputs are timed on clk. The lockup latch between the two groups is
u_lockup_c<k>_domain1.u_latch (DLLx1), clocked by apb_pclk and transparent
while it is low, so that the first clk flop captures on the next rising edge
what the last apb_pclk flop launched. The 56 flops of the TAP (40 plain flops
and 16 with an asynchronous reset, all on jtag_tck) are not scanned. The
segments are sized so that the whole cluster chains, tiles included, differ by
one flop at most.

A synchronizer's first stage is placed in its chain directly ahead of its
second stage. Its output then feeds only that flop in every mode, and no
segment ends on it.

The lengths of the cluster chains are listed in the next table. They are
read from the chain order file that ``make handoff`` wrote in the release
1.1 run (Release 1.1 run record, section 1), with
3,468 scan flops in the top: the 3,464 of cluster run 6 and the four
retiming flops that the reset synchronizers gained after it. Every chain
passes ten lockup latches. A chain's output is inverted when its scan cells
invert it an odd number of times, as the file's test pin summary states.

=======  ===========  ===========  ===========  ==================
Chain    Tile chains  Top segment  Whole chain  Output is inverted
=======  ===========  ===========  ===========  ==================
0, 1     8 x 522      428          4,604        no
2, 3     8 x 521      436          4,604        no
4 to 7   8 x 521      435          4,603        yes
=======  ===========  ===========  ===========  ==================

Each chain starts in u_tile0 and ends among the top's registers. The
first and last flops of each chain are:

=====  ================================================  ==============================================
Chain  First flop                                        Last flop
=====  ================================================  ==============================================
0      u_tile0/u_route_request.g_vc[3].request_id[10]    u_rst_sync.retime_b_q
1      u_tile0/u_route_request.g_vc[3].request_id[6]     u_registers.access_rdata[6]
2      u_tile0/u_egress.cr_refund[3]                     u_registers.access_rdata[18]
3      u_tile0/u_egress.ev_hop_drop                      u_registers.access_rdata[25]
4      u_tile0/u_route_request.g_vc[0].alternate_port[0] u_registers.access_rdata[28]
5      u_tile0/u_route_request.g_vc[0].use_alternate     u_registers.g_port[3].g_group[0].value[18]
6      u_tile0/u_vc_buffer.xb_out_flit[131]              u_registers.g_port[3].g_group[0].value[30]
7      u_tile0/u_route_request.g_vc[1].primary_port[1]   u_reset_tree.stage_b_tile_q[4]
=====  ================================================  ==============================================

The names are the netlist's register names without the cell suffix that
synthesis adds ($_DFF_P_ and the like); the chain order file gives them in
full, with each element's place.

3. Test pins
============

3.1 Pin map
-----------

Every test pin of the cluster is on the west edge, on M4, as a 0.5 x 0.024 um
shape that runs in from the die edge (x = 0 to 0.5 um). The next table gives
each pin's centre (y from the die's lower edge, in the routed cluster of run
6) and its use in shift and capture. The scan pins sit on a 0.384 um pitch.

===================  ======  ================  ==================  ==========================
Pin                  Dir     y (um)            Shift               Capture
===================  ======  ================  ==================  ==========================
apb_presetn          in      94.668            1                   pattern value, static
apb_pclk             in      94.284            100 MHz with clk    100 MHz, own pulses
clk                  in      92.748            100 MHz             1.0 GHz pulses
rst_n                in      91.212            1                   pattern value, static
scan_en              in      77.772            1                   0
scan_in[0] to [7]    in      77.388 to 74.700  data                any
scan_out[0] to [7]   out     74.316 to 71.628  data                not strobed
jtag_tck             in      71.244            0, stopped          0, stopped
jtag_trst_n          in      70.860            1                   1
jtag_tms             in      70.476            0                   0
jtag_tdi             in      70.092            any                 any
jtag_tdo             out     69.708            0                   0
===================  ======  ================  ==================  ==========================

test_mode has no pin at the cluster. It is set through the TAP with the
SCAN_MODE instruction (section 4.1) and held by the TAP's own unscanned flop,
which jtag_trst_n and Test-Logic-Reset clear. While it is set, rst_n and
apb_presetn bypass their synchronizers and pass two retiming flops, as in
every other mode, so a reset pin acts two cycles of its own clock after it is
sampled (two more for rst_n, through the reset pipeline to the tiles and the
spine). Both retiming flops are scanned, so the resets do not disturb shift,
and their values in capture come from the pattern.

The tile's own test pins lie on its spine edge (the south edge in the tile's
own orientation) on M3 and M5, as the next table shows for tile run 9.
test_mode is a pin of the tile. The cluster connects it to the TAP's flop.

===================  ==========  ==================================
Pin                  Layers      x (um), y = 0.1 um
===================  ==========  ==================================
scan_out[0] to [7]   M5, M3      45.036 to 45.693, alternating
clk                  M5          46.236
scan_in[0] to [7]    M3, M5      46.773 to 47.292, alternating
scan_en              M3          47.349
test_mode            M5          47.436
rst_n                M3          47.493
===================  ==========  ==================================

3.2 Tester timing
-----------------

The tester timing of each pin in shift at 100 MHz and in capture at 1.0 GHz
is given in the next table. Times count from the rising edge of clk at its
pin. The constraints give each port its budget from the clock as it reaches
the registers, which follows the pin by an insertion delay of 0.38 to 0.48 ns
at SS (the integration notes, section 3.2), and the windows below keep that
margin. In shift, clk and apb_pclk are one source in phase, since the shift
constraints time them as one clock and leave no room for skew between the two
pins beyond the 8 ps hold uncertainty.

===================  ==========================================  =============================================
Pin                  Shift, 10 ns cycle                          Capture, 1.0 ns pulses
===================  ==========================================  =============================================
clk                  rises at 0, falls at 5.0 ns                 rises at 0, falls at 0.5 ns, period 1.0 ns
apb_pclk             same waveform as clk                        10 ns period, pulses apart from clk's
scan_en              changes 1.0 to 4.0 ns after a rising edge   held at 0 through every capture pulse
scan_in[7:0]         changes 1.0 to 4.0 ns after a rising edge   held
scan_out[7:0]        strobed 7.0 to 9.5 ns after a rising edge   not strobed
rst_n, apb_presetn   held at 1                                   set in the last shift cycle, held
jtag_trst_n          held at 1                                   held at 1
===================  ==========================================  =============================================

The shift limits follow from the shift constraints, which give the scan
inputs 4.0 ns (40 % of the period) after the clock edge and the scan outputs
4.0 ns before the next one, with no hold margin asked of the tester. scan_en
is constant in each mode's constraints, and the flow's constraints give its
change ten core cycles at 1.0 GHz, so the clocks pause for at least one shift
period (10 ns) between the last shift edge and the first capture pulse, and
again before the next shift edge. scan_en changes in these pauses, 1.0 to
4.0 ns after the last edge.

The capture constraints time apb_pclk at 100 MHz and asynchronous to clk. A
pattern therefore captures the APB flops with an apb_pclk pulse of its own,
and the flops that take data across the two clocks are left out of its
comparison.

While the TAP is used, jtag_tck runs at 25 MHz (40 ns). jtag_tms and jtag_tdi
change 1.0 to 18.0 ns after the rising edge of jtag_tck (45 % of the period).
jtag_tdo changes at the falling edge, is valid 2 ns after it, and is strobed
25 to 38 ns after the rising edge (30 ns nominal).

4. Scan procedure
=================

4.1 Setup
---------

The TAP follows IEEE 1149.1, with jtag_tms and jtag_tdi sampled at the rising
edge of jtag_tck and jtag_tdo driven from the falling edge. Registers shift
least significant bit first. From Run-Test/Idle, an instruction scan takes
10 TCK cycles with jtag_tms at 1, 1, 0, 0, 0, 0, 0, 1, 1, 0, and the four
instruction bits go on jtag_tdi in cycles 5 to 8. A data scan of L bits takes
L + 5 cycles with jtag_tms at 1, 0, 0, then L - 1 zeros and a one, then 1, 0.
The bits go on jtag_tdi in cycles 4 to L + 3, and jtag_tdo is strobed in the
same cycles. The instruction register captures 4'b0001.

Scan mode is set with the following sequence, 17 TCK cycles after the reset.

1. Hold jtag_trst_n low for at least 40 ns with jtag_tms high, and release it.
   The TAP is in Test-Logic-Reset.
2. One TCK cycle with jtag_tms low takes the TAP to Run-Test/Idle.
3. Scan the instruction SCAN_MODE (4'h2), jtag_tdi 0, 1, 0, 0. jtag_tdo gives
   1, 0, 0, 0.
4. Scan one data bit with jtag_tdi at 1. test_mode is set at the falling
   edge of TCK in Update-DR. jtag_tdo gives the old value of test_mode.
5. A second one-bit scan with jtag_tdi at 1 reads test_mode back as 1
   (6 more cycles).
6. Stop jtag_tck low in Run-Test/Idle.
7. Set scan_en to 1 and start clk and apb_pclk together at 100 MHz.

4.2 Load and unload
-------------------

Cycle m is the clock period that ends with shift edge m. A bit applied at
scan_in[k] in cycle n is held in the first flop after edge n and appears at
scan_out[k] after edge n + L - 1, where L is the number of flops in the chain.
It is therefore strobed in cycle n + L. Because every flop inverts, the bit
arrives inverted when L is odd and unchanged when L is even. Loading a pattern
of L bits takes L shift cycles, and the response of the previous pattern
leaves in the same cycles.

At the cluster, scan_in[k] feeds the latch u_lockup_c<k>_s0 ahead of tile 0,
which is transparent while clk is low, so the bit must be steady before the
rising edge and may change after it. scan_out[k] comes through the port
buffer from the last clk flop of the top segment, changes after the rising
edge and is strobed before the next one.

The next table shows the pattern 0011 on tile chain 0 (L = 522, even) and on
tile chain 2 (L = 521, odd).

====================  ==============  =================  =================
Cycles                scan_in[k]      scan_out[0]        scan_out[2]
====================  ==============  =================  =================
n to n + 3            0, 0, 1, 1      earlier data       earlier data
n + L to n + L + 3    next pattern    0, 0, 1, 1         1, 1, 0, 0
====================  ==============  =================  =================

4.3 Capture
-----------

After the last shift cycle of a load, scan_en falls, and after the pause of
section 3.2 the tester gives the pattern's capture pulses on clk at 1.0 GHz
(a launch and a capture pulse for a transition pattern). scan_en then rises,
and the next load unloads the response. test_mode stays set, and jtag_tck stays
stopped, through every load and capture.

5. Memory BIST procedure
========================

5.1 Conditions
--------------

BIST runs in mbist mode: clk at 1.0 GHz, rst_n released, scan_en at 0 and
test_mode clear (the TAP reset of step 1 clears it). apb_pclk and the APB are
not needed. The engine waits for the route-table clear that follows rst_n,
and that wait counts within the cycle bound, so BIST can be started at once
after rst_n rises. jtag_trst_n stays high, and jtag_tms must not take the TAP
through Test-Logic-Reset while BIST runs (section 5.4).

5.2 Instructions and registers
------------------------------

The TAP's instructions and data registers are listed in the next table. Every
code that the table does not name selects BYPASS.

==========  ==============  =========  ==========================  ================================
Code        Instruction     DR bits    Captured                    Loaded at Update-DR
==========  ==============  =========  ==========================  ================================
4'h1        IDCODE          32         0x2F10E001 (1.3: 1F10E001)  nothing
4'h2        SCAN_MODE       1          test_mode                   test_mode
4'h8        MBIST_CTRL      1          mbist_run                   mbist_run, 1 starts, 0 aborts
4'h9        MBIST_STATUS    6          BIST status                 nothing
4'hF        BYPASS          1          0                           nothing
==========  ==============  =========  ==========================  ================================

IDCODE is selected after every TAP reset, so a data scan straight from reset
reads it. Its bits leave on jtag_tdo in the order 1000 0000 0000 0111 0000
1000 1111 0100 (bit 0 first), whatever jtag_tdi shifts in.

MBIST_STATUS captures the bits in the next table. They pass a two-flop
synchronizer into jtag_tck, and the fail bits are sampled once, one TCK cycle
after done has passed it, so they are stable whenever they are captured.

=====  ========  ====================================================================
Bit    Field     Meaning
=====  ========  ====================================================================
0      done      the last run finished, kept until the next start
1      running   a run was started and has neither finished nor been aborted, also
                 while it waits for the clear
2      fail[0]   bank 0 read a wrong value, valid while done is 1, zero otherwise
3      fail[1]   bank 1, as fail[0]
4      fail[2]   bank 2, as fail[0]
5      fail[3]   bank 3, as fail[0]
=====  ========  ====================================================================

A passing run reads 6'b000001. A run with any fail bit set has found a faulty
bank, and fail bit 2 + b names bank b.

5.3 Sequence
------------

The procedure is given in the next table, with the TCK cycles of each step at
25 MHz. Scans start and end in Run-Test/Idle as in section 4.1.

====  ==========================================  =========================  ==========================  =====
Step  Action                                      jtag_tdi, bit 0 first      jtag_tdo, bit 0 first       TCK
====  ==========================================  =========================  ==========================  =====
1     jtag_trst_n low for at least 40 ns with     none                       0                           1
      jtag_tms high, release, then one cycle
      with jtag_tms low
2     data scan of 32 bits (IDCODE)               any                        0x2F10E001 (1.3: 1F10E001)  37
3     instruction scan MBIST_CTRL                 0, 0, 0, 1                 1, 0, 0, 0                  10
4     data scan of 1 bit, start                   1                          0                           6
5     Run-Test/Idle, jtag_tms low                 none                       0                           80
6     instruction scan MBIST_STATUS               1, 0, 0, 1                 1, 0, 0, 0                  10
7     data scan of 6 bits, status                 0                          1, 0, 0, 0, 0, 0 on pass    11
8     instruction scan MBIST_CTRL                 0, 0, 0, 1                 1, 0, 0, 0                  10
9     data scan of 1 bit, stop                    0                          1                           6
====  ==========================================  =========================  ==========================  =====

The sequence takes 171 TCK cycles (6.84 us). Step 9 lowers mbist_run, so
that the next start is a new rise. The clear that follows BIST leaves every
route-table entry invalid, so the tables are written again through the APB
before traffic.

BIST takes at most 3,000 clk cycles (3.0 us, 75 TCK cycles) from the first
clk edge at which the synchronized mbist_run is high to the edge that sets
done, including a wait for the clear (256 cycles) and March C- itself
(2,560 operations, one a cycle). The start reaches the clk domain through a
two-flop synchronizer, and done reaches the TAP through three jtag_tck flops,
so a capture 81 TCK cycles or more after the Update-DR of step 4 reads done.
Steps 5 and 6 and the first three cycles of step 7 give 93.5 cycles, so a part
that reads done at 0 in step 7 has missed the bound and fails. A tester that
reads the status earlier repeats step 7 (11 cycles each) until done is 1.

5.4 Resets during a run
-----------------------

A low level on jtag_trst_n resets the TAP at once, without TCK. The TAP goes
to Test-Logic-Reset, IDCODE is selected, test_mode and mbist_run fall and the
TAP's done and fail bits clear. After a finished run, MBIST_STATUS reads the
run's done and fail bits again within two jtag_tck cycles after the release.
The fall of mbist_run passes its synchronizer
into the clk domain and aborts the run. done stays low, the clear then runs
for 256 clk cycles and leaves every entry at zero, and lookups wait with no
flit lost. The APB register STATUS keeps the fail bits of the aborted run
until the next start. Five TCK cycles with jtag_tms high, or a 0 written to
MBIST_CTRL, abort a run in the same way.

rst_n stops a run and clears the engine. If mbist_run is still high when rst_n
rises again, the clk domain sees a new start, and BIST runs again after the
clear.

5.5 Results
-----------

The testbench's tap run reads IDCODE straight after a TAP reset (with
jtag_tdi at all ones) and again through the IDCODE instruction, and checks
every instruction's capture and update and the status after BIST. Its mbist
run starts BIST through MBIST_CTRL, polls done through the APB, reads
MBIST_STATUS, and repeats with traffic, with a table write waiting, and with a
run aborted by jtag_trst_n. Both runs pass on the RTL and testbench of commit
a0ff7c7, and the mbist run measures 2,656 clk cycles from the Update-DR of the start to the
APB read that first shows done, against the bound of 3,000. They also pass on
the routed netlists of cluster run 6 in sign-off's gate-level runs, where only
the workload run is open.

6. Chain order and pin map files
================================

The stitching writes two files for each level into the level's build folder,
and make handoff writes two more into the level's hand-off folder (the
integration notes, section 8). The next table gives their contents.

===============================  ===========================================================
File                             Contents
===============================  ===========================================================
scan_chains.txt                  the stitch's own record, one line for each flop: chain,
                                 position from the scan input (0 is the first flop),
                                 instance name; at the cluster, tile flops appear as
                                 u_tile<p>/<instance>
scan_pins.txt                    the stitch's record, one line for each chain: chain, scan
                                 input, scan output, flops, 1 if the output is inverted,
                                 lockup latches
<level>_scan_chains.txt          the chain order read from the final netlist and DEF, one
                                 line for each flop and lockup latch in shift order: chain,
                                 bit, kind (flop or latch), 1 where the cell holds the
                                 inverse of the bit applied at the scan input, x and y of
                                 the cell's origin in um, instance name
<level>_test_pins.txt            one line for each chain (chain, scan input, scan output,
                                 flops, lockup latches, 1 if the output is inverted), then
                                 one line for each test pin (pin, direction, edge, layer,
                                 x and y in um), read from the final DEF
===============================  ===========================================================

In <level>_scan_chains.txt the bit counts flops from the scan input, and a
latch line carries a dash. After a load of L cycles, bit b holds the bit
applied in cycle L - b, inverted where the line's fourth field is 1. Tile flops at the cluster carry the
tile instance as a prefix and are placed through that instance's
orientation.

The chain order script (flow/handoff/chain_order.py) walks each chain back
from its scan output through buffers, inverters, lockup latches and, at the
cluster, the tiles' own chains, to its scan input. It fails when a chain
stops at an open pin, passes a cell that is not a scan cell, latch or buffer,
reaches another chain's input, skips or repeats a tile, or leaves a scan flop
or latch on no chain, when a scan flop's SE does not come from scan_en, and
when the order differs from the stitch's record. It was seen to fail on
copies of the final netlists with an open SI, two SI nets exchanged within a
chain and across two chains, one flop's output feeding two scan inputs, three
flops reordered consistently, a scan flop's SE taken from a functional net, an
open lockup latch, two tile scan outputs exchanged and a tile bypassed, and on
the stitch's record of a rebuild in progress against the final netlist of
run 6.

7. Shift simulation
===================

The shift simulation runs the netlist with the PDK's cell models, from an
unknown state, with scan_en and test_mode at 1. It takes the chain lengths
from scan_pins.txt, shifts an independent pseudo-random sequence into every
chain for twice the longest chain plus 64 cycles, and compares every strobe
from cycle L on with the bit applied L cycles earlier, inverted where L is
odd. An unknown or wrong bit on any chain fails the run. The tester model
changes the scan inputs 2 ns after each rising edge of clk and strobes the
scan outputs 8 ns after it. The targets are ``make tile-shift`` and
``make cluster-shift``, and tools/ names the simulator that runs them.

At the cluster the testbench first loads SCAN_MODE through the TAP and fails
unless test_mode reads back as 1. It then raises scan_en 2 ns after a rising
edge of clk, shifts four cycles and runs one capture procedure of section
4.3: scan_en falls 2 ns after the last shift edge, clk pauses until 10 ns
after that edge, gives a launch and a capture pulse at 1.0 GHz, and pauses
again for 10 ns after the capture pulse, during which scan_en rises. The
captured values are not judged, because the chain test that follows loads
every flop again. Two checks watch the whole run besides the chain test:

* the tester timing assertions of section 8, at the scan ports;
* a check bound to every latch cell, which fails when the output of a lockup
  latch changes while clk is high at the pin.

The latch check is needed because, without delays, a latch clocked the wrong
way round passes the same bit down the chain as a transparent-low one, so
the chain test alone does not tell its polarity.

The shift simulation has been run on the netlists in the next table.

=============================================  ======  ===============  =======================
Netlist                                        Result  Strobes checked  Latch changes checked
=============================================  ======  ===============  =======================
routed tile, tile run 10                       pass    4,682            none, the tile has none
routed cluster, cluster run 11, with the tile  pass    37,340           308,428
release 1.1 tile (its release run)             pass    4,682            none, the tile has none
release 1.1 cluster, with the tile             pass    37,340           302,813
=============================================  ======  ===============  =======================

Both testbenches were also run on copies of the routed netlists in which the
scan inputs of two flops had been exchanged. The tile run failed with 786 of
4,682 strobes wrong and the cluster run with 2,325 of 37,232. A copy of the routed cluster of run 11 with an inverter ahead of the clock pin
of u_lockup_c6_s8.u_latch passed the chain test with all 37,340 strobes right
and failed the latch check, with 3,292 changes of that latch's output while
clk was high.

8. Tester timing assertions
===========================

The functional, capture and BIST modes and the layout flow time the scan
ports with clk at 1.0 GHz, where one shift cycle of the tester spans ten core
periods. Four multicycle exceptions in constraints/floe_cluster/cluster.sdc
give these port paths ten cycles and move their hold checks back to the
launching edge. The shift constraints time shift itself at 100 MHz and carry
no exception. The exceptions hold only while the tester changes the scan
inputs and strobes the scan outputs at its shift rate, so the cluster's shift
testbench asserts that rule at the pins.

The assertions count rising edges of clk at its pin, and ten core periods are
10 ns. A change of a scan input is launched by the last rising edge before it
(L). scan_en is taken by every rising edge, and scan_in by the rising edges
at which scan_en is high. A strobe names the edge whose value it takes. The
next table maps each exception to its assertion and to the bad input that
was seen to fail it (the plusarg ``+scan_rule_break=NAME`` of the testbench).

======  =================================  ================================================  ==================================
Line    Exception                          Assertion                                         Bad input
======  =================================  ================================================  ==================================
79      setup, -start 10, from scan_en     A change launched by edge L is taken by no        setup_in: the launch pulse comes
        and scan_in                        rising edge before L + 10 ns.                     6 ns after the last shift edge
80      hold, -start 9, from scan_en       The hold check is made at L itself, so a change   hold_in: scan_in changes 0.2 ns
        and scan_in                        comes at least 1.0 ns after the edge L that       after a shift edge
                                           takes the input, the start of the tester's
                                           input window (section 3.2). No edge between L
                                           and L + 10 ns needs the old value, which the
                                           assertion of line 79 covers.
81      setup 10, to scan_out              The cycle in which scan_out is strobed lasts at   setup_out: a strobe between the
                                           least 10 ns from the edge that launched the       launch and the capture pulse
                                           value.
82      hold 9, to scan_out                The hold check is made at the launching edge,     hold_out: one strobe 0.5 ns after
                                           so the value launched by edge L is strobed        the next shift edge
                                           before the next rising edge.
======  =================================  ================================================  ==================================

The testbench passed with every assertion on the routed cluster of cluster
run 11, with 46,533 scan input changes and strobes checked. Each bad input
failed its own assertion, and the record of own checks seen failing on bad
inputs lists the messages. The assertions check the count of core periods
only. Where a change or a strobe falls within the shift cycle is set by the
shift constraints' port delays (40 % of the period each way), which sign-off
times.

The functional testbench is no tester model. Its runs keep scan_en low and
never strobe scan_out, so no flop takes scan_in there, even in the tap run,
which sets test_mode.

9. Known weaknesses
===================

9.1 Surviving mutants
---------------------

With the stalls run added in release 1.2 (section 9.3), the tile's testbench
runs catch 29 of 30 mutants and 20 of 20 in control logic, and the
cluster's 28 of 30 and 20 of 20, within the bars of 26 and 14, as in
release 1.1. The survivors are still tile mutant 4 and cluster mutants 9
and 21; in release 1.0 they were tile mutant 105 and cluster mutant 8, the
same changes as cluster mutants 21 and 9. No test within the specification
can catch any of the three.

Tile mutant 4 holds the enable of the clock gate of VC 2's running CRC at
the egress open whenever the egress's VC field reads 2 ('flit_valid &&
!drop' stuck at 1 at rtl/floe_egress.sv, line 95). The stalls run was
written to catch it, with packets stalled part-way at every egress and
other VCs' flits between the flits of a VC 2 packet, and it does not. The
crossbar's output register loads zero in every cycle in which its output
is granted no flit, so in the gaps of a stalled packet the egress reads VC
field 0, or the VC of an interleaved flit, and VC 2's gate stays shut. The
mutant therefore differs only while a dropped flit of VC 2 is at the
egress. Those flits change VC 2's running value, the dropped tail sets it
back to 0xFFFFFFFF, and the only change that leaves the tile is in tx_flit
bits 31:0 in the cycle of the dropped tail, with tx_valid low, as for
cluster mutant 21 below. Traces of tx_valid and tx_flit at all eight ports
with and without the mutant differed in 7 port-cycles of the stalls run and
19 of the errors run, and in none of the workload, contention and latency
runs. Every difference had tx_valid low and lay in bits 31:0 of a dropped
VC 2 tail.

The egress updates its running CRC only with the flits that it transmits
(the specification, section 3.3). Cluster mutant 21 (tile mutant 105 of
release 1.0) makes it update the value with dropped flits too ('!drop'
stuck at 1 at rtl/floe_egress.sv, line 95, in the CRC clock gate's enable
of tile 1's VC 2).
The running value
then differs only between the head and the tail of a packet dropped at the
egress, and the tail sets it back to 0xFFFFFFFF, as every tail does. The next
packet on the VC starts from the same value with or without the mutant. The
only change that leaves the tile is in tx_flit bits 31:0 in the cycle after
the dropped tail, where the tail's CRC field is formed from the altered value
but tx_valid is low. The specification defines tx_flit only while tx_valid is
high, so no test judges that value. The errors run already sends ten
four-flit packets with hop count zero on VC 2 of port 1, then a packet with
hop count one on the same VC to the same output, and checks its CRC against
the reference model, which starts every packet's CRC from 0xFFFFFFFF. A trace
of that run with and without the mutant differed in 52 cycles, each with
tx_valid low and each in bits 31:0 of a dropped tail.

Cluster mutant 9 (mutant 8 of release 1.0) inverts the clock of the lockup
latch u_lockup_c6_s8. In the
RTL every tile ties scan_out low, so the D input of each boundary latch is a
constant 0, and its output is 0 from the first time the latch is transparent.
Inverted, the latch is transparent while clk is high, and its output can
differ only from time zero to the first rising edge of clk, from a start in
which the latch holds 1, before any reset has acted. No RTL run can judge
that, and a simulation without delays has no hold race for the latch to
prevent. The latch check of the cluster's shift simulation (section 7) covers
the polarity of every lockup latch in the routed netlist, and failed a copy
of that netlist with the mutant's change.

9.2 Equivalence of the tile
---------------------------

In the release run, sign-off's rtl check of the tile left 313 of its 12,886
compare points, the running CRC registers of the ingress and egress among
them, on 64 random runs of 20,000 cycles. Those points are proved in full
by the project's equivalence step on the final netlist,
``make tile-equiv-final``, which ``make signoff`` runs among its own
scripts. It compares the RTL, as the synthesis tool's reference reader
reads it, with the final netlist, with scan_en held at 0 and the scan
outputs removed, and pairs every register of the netlist with its RTL twin
(a register may hold its twin's complement). Its proof certificate is
checked. It does not look for glitches that the netlist could add on clocks
and resets; the clock and the reset of every register are proved equal to
the RTL by sign-off's rtl and equiv checks (4,170 of 4,170 each).

``make tile-equiv``, which CI runs, is the older job on the placed netlist:
it proves the 376 outputs equal for every power-up state of the netlist,
with the registers left free rather than paired, so it does not by itself
prove the CRC registers.

The jobs were run on the netlists of tile run 10 with the results in the
next table; the last is ``make tile-equiv-final``.

======================================================  ========  ==========  =====
Job                                                     Netlist   Result      Time
======================================================  ========  ==========  =====
outputs, registers free (``make tile-equiv``)           placed    equivalent  4.4 s
outputs, registers free                                 final     equivalent  4.8 s
registers paired, complements allowed, no glitch check  final     equivalent  38 s
======================================================  ========  ==========  =====

Each compared 448 points, 376 of them outputs, over 4,194 register bits on
each side. The paired job, given a copy of the final netlist in which one
XOR gate had become an XNOR, failed with the two netlists found not
equivalent.

9.3 Stalled and interleaved packets
-----------------------------------

The testbench run stalls, added in release 1.2, stalls packets part-way at
every ingress and egress. It is written from the interface specification
(sections 3.2 to 3.4) and the relay cluster specification (sections 3.2
and 4.1), and every flit that leaves is compared with the reference
model's, data, control, hop count and regenerated CRC included. Its three
phases are given in the next table. The first two send CRC errors,
packets with hop count zero and route misses (5 % each), and the counters
are read after each phase.

=====  ================================================  ===============================================
Phase  Traffic at every ingress                          Link partner at every egress
=====  ================================================  ===============================================
1      24 packets of 1 to 8 flits on random VCs and      returns each credit in the cycle after the flit
       outputs, the flits of one packet a VC
       interleaved flit by flit in random order, 0 to
       7 idle cycles ahead of each flit
2      100 packets of 1 to 6 flits, interleaved the      holds each VC's credits for random spells of 0
       same way, 0 or 1 idle cycle ahead of each flit    to 40 cycles, then returns 1 to 3 of them
3      8 packets of 1, 4, 6 or 8 flits on each VC, VC    holds for 0 to 16 cycles, then returns one
       v to output p + 1 + v, so that four inputs on
       four VCs share each output
=====  ================================================  ===============================================

The link partner at the egresses holds two slots a VC in this run, against
four elsewhere, so that packets run short of credits. A link that sent its
flits strictly in queue order could hold a packet's remaining flits behind
another VC's flit that has no credit, while the packet owns its output VC.
The first version of the run stopped that way in phase 1, so each link now
sends its oldest flit whose VC holds a credit, as a link layer with a queue
for each VC does.

Besides the flit checks, the run checks the credits at every port:

* Each flit sent fills a slot of its VC, and each rx_credit pulse after the
  initial credits frees the oldest filled slot. A pulse with no slot filled
  fails.
* A forwarded flit leaves its tx port exactly three cycles after the pulse
  that freed its slot, since the read at g+1 and the flit in the tx output
  register at g+4 are fixed by the interface specification (sections 3.2
  and 3.3). Dropped flits free their slots and never leave.
* A partner never holds more credits than the buffer depth, nor the
  cluster more than 15, and a flit is never sent without a credit.
* After the last phase every credit is back on both sides of every link,
  and every slot filled has been freed.
* Every VC of every egress had packets stalled for want of a credit right
  after the head and right before the tail. The run fails otherwise.

In the run of the testbench on the release RTL, the least count over the
32 output VCs is 3 stalls right after a head and 7 right before a tail (274
and 438 over all of them), with 4,363 flits checked. The run passes on the
release 1.1 RTL, and on its synthesized and final netlists at both levels
(sign-off's gatesim, from three random starts and from all ones), so no
fault was found and release 1.2 makes no ECO. The stimulus repeats exactly:
the cases come from model/make_cases.py with seed 1212, and each egress
partner draws its spells from its own generator, seeded 0x9E3779B9 and
0x7F4A7C15, each exclusive-ORed with the port number shifted left by 8.

The run's own checks were seen to fail on the inputs of the next table,
each a copy of the RTL or of the case with one change.

=======================================================  =========================================================
Bad input                                                First failure
=======================================================  =========================================================
rx_credit one cycle late                                 a flit left 2 cycles after its slot was freed, not 3
no rx_credit for a flit discarded as a route miss        a flit from input 5 left 2 cycles after its slot was
                                                         freed, not 3, then left before rx5_credit freed its slot
no random holds at the egresses                          tx0 VC0: no packet stalled right after its head or
                                                         right before its tail
random holds still on at the end                         tx0 VC0: 2 of 2 credits with the cluster, 0 held by
                                                         the partner, whose random holds are still on
=======================================================  =========================================================

In the stalls run a lost rx credit starves its link first, and the drain
then reports flits never sent. The check that every rx credit is back at
the end was therefore seen failing on a case of two packets on port 0,
VC 0, the second a route miss, with the RTL copy that returns no credit
for a discarded flit and slot tracking off: "rx0 VC0: 4 of 6 credits back
at the end". The same case passes on the released RTL.
