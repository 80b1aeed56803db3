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
halved twice, from 5.4 to 1.35 um. The following table gives the figures of
each step.

=======================  ==========  ==========  ==========
Figure                   Run 5       Step 1      Run 6
=======================  ==========  ==========  ==========
M5 pitch                 5.4 um      2.7 um      1.35 um
Estimated drop, VDD      1.79%       0.96%       0.58%
Estimated drop, VSS      1.78%       1.00%       0.64%
Setup slack, flow        +29.3 ps    +30.0 ps    +28.8 ps
Hold slack, flow         +12.0 ps    +11.0 ps    +12.5 ps
Router violations        0           0           0
=======================  ==========  ==========  ==========

The estimate is still above the tile's 0.4% share, and each further halving
gains less. Sign-off's ir check, on
the workload's own activity, decides, and it has not yet run.
