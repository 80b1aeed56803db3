======================================================
Cluster run 11: IR drop at full load and a third repair
======================================================

From commit a4fbd12 power and IR drop take their activity from the
workload's measured window (4,502.5 to 5,502.5 ns), in which every port sends
a flit each cycle, instead of the whole run with its warm-up and drain. On
cluster run 10 that raised the power from 37.9 mW to 110.8 mW, and the IR
drop check failed::

    fail drop/VDD: 2.2071 % (at most 2), 15.4 mV at hold32608 (379.431, 184.95)
    fail drop/VSS: 2.0286 % (at most 2), 14.2 mV at hold32600 (380.025, 0.54)

1. Cause
========

All 58 pins over 2% lay in the core's top row near the east end, and the VSS
worst in its bottom row. Near the east end the drop by row was as follows.

==============  ===========  ===========
Rail y (um)     Worst drop   Mean drop
==============  ===========  ===========
183.87          4.0 mV       2.2 mV
184.41          4.0 mV       2.2 mV
184.95 (edge)   15.4 mV      11.6 mV
==============  ===========  ===========

The rails on the core's top and bottom edges met the grid through two via
stacks east of x = 340 um, against thirteen on every inner rail, because the
M5 straps end at the core's edge. The tx hold buffers of ports 3 and 7 stood
in those rows.

2. Fix
======

The floorplan takes out the core's top and bottom rows before the taps are
placed, so the outermost rails that feed cells lie inside the straps' reach.
A placement blockage over them was tried first and failed the placement
check, since the end caps and taps were already placed there.

Run 11 also ended with a counter path 3.1 ps short of setup in func after the
shift pass added its hold buffers, so the routed repair now runs a third time
on the flow's constraints, to the first pass's margins. It added 20 cells.

3. Result
=========

The following table compares runs 10 and 11 (power and IR drop by sign-off,
--only power,ir; timing and skew by the project's scripts).

=================================  =============  =============
Figure                             Run 10         Run 11
=================================  =============  =============
Power, workload window, TT         110.8 mW       111.1 mW
IR drop VDD / VSS                  2.21% / 2.03%  1.39% / 1.46%
Final setup / hold                 +25.3 / +13.8  +15.2 / +12.7
Flat setup at SS, every mode       +25.5 ps       +15.4 ps
Flat hold at FF, every mode        +13.2 ps       +11.3 ps
Skew tile to spine, SS             39.8 ps        40.5 ps
=================================  =============  =============

Sign-off ran whole on this layout in the release run (runs/release_1_0.rst).
