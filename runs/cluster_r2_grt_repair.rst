========================================
Cluster run 2: repair on global routes
========================================

Run 2 was built on tile run 8, whose spine pins keep out of the outer 23 um
of the edge (cluster run 1). The first global route, before any repair, no
longer reported a crowded area::

    [INFO GRT-9010] 76 gcell edges exceed the adjusted capacity by 80 tracks; all have free tracks.

The repair on the global routes then added 11,419 buffers, again mostly on
nets into or over the tiles (9,539 nets flagged for sharper edges against
neighbours' coupling), and the crowding came back at the pin rows, with 11%
of the die over capacity and up to 139% near (265.6, 65.0) um. Detailed
routing left more violations than in run 1, now in front of the tiles' pin
windows at y = 60 to 70 um and 110 to 120 um::

    [WARNING DRT-9910] 631 violations are left after 3 rounds; this layout does not close.

Of these, 112 were shorts, many between the top's M5 and M6 wires and the
tiles' obstructions next to their pins, and 161 were end-of-line keep-out
faults on M6.

The same clock-tree database was then taken through global routing with the
setup and hold repair alone, leaving slew and load limits to a repair on the
routed layout. The following table compares the two.

=============================  ====================  ====================
Global route stage             Run 2 (flow)          Timing repair only
=============================  ====================  ====================
Cells after repair             48,098                46,354
Edges over adjusted capacity   69 (75 tracks)        70 (70 tracks)
Crowded share of the die       11%, up to 139%       not reported
Setup slack, estimate          -55.8 ps              +16.1 ps
Hold slack, estimate           +10.7 ps              +10.2 ps
Slew violations, estimate      not counted           3
=============================  ====================  ====================

The coupling buffers bought no setup slack, since the estimate was better
without them. From run 3 the global route stage repairs timing only, and a
new ECO stage on the routed database repairs slew, load, setup and hold on
extracted parasitics and mends the router's last markers.
