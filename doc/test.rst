.. ---------------------------------------------------------------------------
.. test.rst : Floe-SW scan chains, test pins and shift procedure
.. ---------------------------------------------------------------------------

=========================================
Floe-SW Scan Test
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
(ICGx1) take scan_en on their test enable from the RTL, so every gated flop
is clocked during shift. After stitching, scan_en is given a buffer tree with
at most 32 loads on a net. Later repair steps resize and regroup that tree
within the library's slew and capacitance limits, and the routed tile has up
to 54 loads on one of its nets.

SDFHx1 has only an inverted output (QN), which also drives the functional
logic. Every flop on a chain therefore inverts the bit that it passes on,
while lockup latches and buffers do not.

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

The routed tile holds 4,170 scan flops, and its chain lengths are listed in
the next table. The longest and shortest chain differ by one flop (0.19 %).
The scan connections add up to about 5,350 um of wire, 1.3 um a flop.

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

The lengths of the cluster chains are listed in the next table. They come
from the routed cluster of run 6, with 3,464 scan flops in the top. Every
chain passes ten lockup latches.

=======  ===========  ===========  ===========  ==================
Chain    Tile chains  Top segment  Whole chain  Output is inverted
=======  ===========  ===========  ===========  ==================
0, 1     8 x 522      427          4,603        yes
2 to 7   8 x 521      435          4,603        yes
=======  ===========  ===========  ===========  ==================

3. Test pins
============

The pin map of the cluster in shift is given in the following table. The
pins of the tile have the same names, and test_mode is then an input.

===================  =========  ==============================================
Pin                  In shift   Note
===================  =========  ==============================================
scan_en              1          0 for the capture cycles
scan_in[7:0]         data       applied in the first half of the cycle
scan_out[7:0]        data       strobed in the second half of the cycle
clk, apb_pclk        100 MHz    one source, in phase, 50 % duty cycle
jtag_trst_n          1          a low level clears test_mode
jtag_tck, tms, tdi   idle       used only to load SCAN_MODE
rst_n, apb_presetn   any        reach the resets directly while test_mode is 1
link and APB inputs  any        not used by shift
===================  =========  ==============================================

4. Shift procedure
==================

4.1 Setup
---------

1. Hold jtag_trst_n low for at least one TCK period and release it, so that
   the TAP is in Test-Logic-Reset.
2. Load the instruction SCAN_MODE (4'h2) through Shift-IR and Update-IR.
3. Shift a 1 into the one-bit data register and pass Update-DR, which sets
   test_mode on the falling edge of TCK. A second pass through Capture-DR
   reads test_mode back on jtag_tdo.
4. Leave the TAP in Run-Test/Idle and keep TCK idle.
5. Set scan_en to 1 and start clk and apb_pclk together at 100 MHz.

4.2 Load and unload
-------------------

Cycle m is the clock period that ends with shift edge m. A bit applied at
scan_in[k] in cycle n is held in the first flop after edge n and appears at
scan_out[k] after edge n + L - 1, where L is the number of flops in the chain.
It is therefore strobed in cycle n + L. Because every flop inverts, the bit
arrives inverted when L is odd and unchanged when L is even. Loading a pattern
of L bits takes L shift cycles, and the response of the previous pattern
leaves in the same cycles.

At the cluster, scan_out[k] comes from the latch u_lockup_c<k>_s8, which is
transparent while clk is low. The output changes after the falling edge of
clk and is strobed before the next rising edge. scan_in[k] feeds the first
flop of the top segment and must be steady ahead of the rising edge.

The next table shows the pattern 0011 on tile chain 0 (L = 522, even) and on
tile chain 2 (L = 521, odd).

====================  ==============  =================  =================
Cycles                scan_in[k]      scan_out[0]        scan_out[2]
====================  ==============  =================  =================
n to n + 3            0, 0, 1, 1      earlier data       earlier data
n + L to n + L + 3    next pattern    0, 0, 1, 1         1, 1, 0, 0
====================  ==============  =================  =================

5. Chain order and pin map files
================================

The stitching writes two files for each level into the level's build folder.
They are part of the hand-off with the netlist they were written from.

=================  ===========================================================
File               Contents
=================  ===========================================================
scan_chains.txt    one line for each flop: chain, position from the scan
                   input (0 is the first flop), instance name; at the
                   cluster, tile flops appear as u_tile<p>/<instance>
scan_pins.txt      one line for each chain: chain, scan input, scan output,
                   flops, 1 if the output is inverted, lockup latches
=================  ===========================================================

6. Shift simulation
===================

The shift simulation runs the netlist with the PDK's cell models, from an
unknown state, with scan_en and test_mode at 1. It takes the chain lengths
from scan_pins.txt, shifts an independent pseudo-random sequence into every
chain for twice the longest chain plus 64 cycles, and compares every strobe
from cycle L on with the bit applied L cycles earlier, inverted where L is
odd. An unknown or wrong bit on any chain fails the run. At the cluster the
testbench first loads SCAN_MODE through the TAP and fails unless test_mode
reads back as 1. The targets are ``make tile-shift`` and
``make cluster-shift``, and tools/ names the simulator that runs them.

The shift simulation has been run on the netlists in the next table.

==========================================  ========  ===============
Netlist                                     Result    Strobes checked
==========================================  ========  ===============
routed tile                                 pass      4,682
routed cluster with the routed tile         pass      37,232
==========================================  ========  ===============

Both testbenches were also run on copies of the routed netlists in which the
scan inputs of two flops had been exchanged. The tile run failed with 786 of
4,682 strobes wrong and the cluster run with 2,325 of 37,232.
