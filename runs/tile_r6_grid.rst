=================================
Tile run 6: M5 strap density
=================================

Sign-off could not compute the tile's IR drop (run 4), so the router's own
static analysis was run on the routed tile as an estimate. It used the
default switching activity of 0.1 a cycle on every input (14.4 mW at SS)
rather than the workload, so the figures below are estimates only and do not
replace sign-off's check against the specification's 0.4%::

    Total power      : 1.44e-02 W
    Worstcase IR drop: 1.13e-02 V
    Percentage drop  : 1.79 %

Widening the M5 straps did not change the result, while halving their pitch
halved the drop, so most of the drop lies in the via stacks from the M2
rails up to M5, whose number follows the number of M5 straps. The M5 pitch was
halved from 5.4 to 2.7 um. The following table gives the figures before and
after.

=======================  ==========  ==========
Figure                   Run 5       Run 6
=======================  ==========  ==========
M5 pitch                 5.4 um      2.7 um
Estimated drop, VDD      1.79%       0.96%
Estimated drop, VSS      1.78%       1.00%
Setup slack, flow        +29.3 ps    +30.0 ps
Hold slack, flow         +12.0 ps    +11.0 ps
Router violations        0           0
=======================  ==========  ==========

The estimate is still above the tile's 0.4% share. Sign-off's ir check, on
the workload's own activity, decides, and it has not yet run.
