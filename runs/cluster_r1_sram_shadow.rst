=======================================
Cluster run 1: pins in the SRAM shadow
=======================================

The first cluster layout on the routed tile of run 7 (die 403.8 x 185.5 um,
spine from y = 67.8 to 117.7 um) placed with +57.5 ps and reached detailed
routing, but the router stopped with violations left and extraction refused
the shorts::

    [WARNING DRT-9910] 125 violations are left after 4 rounds; this layout does not close.
    [ERROR RCX-0577] 28 faults of the layout; no parasitics are kept.

The first global route already showed the cause before any repair::

    [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 138% near (267.9, 65.0) um.

After repair on the global routes the crowded area had grown to 12% of the
die, up to 161% near (127.7, 119.7) um. Counted by place, the horizontal
overflow lies at x = 100 to 150 um and 275 to 300 um, in the strips of about
4 um between the SRAMs and the tile rows and over the SRAMs themselves.
Those are the ends of the tiles' spine edges that face the SRAM pairs. The
tile spread its spine pins over the whole edge, so tile 1's xb_out pins and
tile 6's xb_in pins, among others, stood where the SRAMs block M1 to M4 and
only the thin strips and M6 over the SRAM are left for the buses to turn.
Repair then added 14,058 buffers on 11,752 nets, 9,596 of them nets into or
over the tiles, which made the hot spots worse.

Two trials on the clock-tree database, scripts kept outside the project,
compared the repair on global routes. The following table gives their
figures after the repair and a new global route.

=============================  ==============  ==============  ==============
Repair on global routes        Flow            No margins      Timing only
=============================  ==============  ==============  ==============
Cells after repair             49,248          65,332          47,945
Crowded share of the die       12%             14%             8%
Worst crowding                 161%            161%            142%
Setup slack, estimate          -90.7 ps        -246.7 ps       -35.6 ps
=============================  ==============  ==============  ==============

Neither removes the hot spots, which are there before any repair. The fix
was made in the tile (run 8): its spine pins keep out of the outer 23 um of
the edge at both ends, the 21 um that an SRAM pair covers plus the macro
halo, so that no tile pin stands in front of an SRAM.
