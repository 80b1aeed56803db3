====================================
Cluster run 3: the tile's abstract
====================================

Run 3 repaired only setup and hold on the global routes (cluster run 2).
The stage ended with 38,635 cells, +16.1 ps of setup and +10.2 ps of hold on
the estimates, and no crowded area. Detailed routing still left violations,
and the new ECO stage, with the router's own repair and marker mending, left
almost as many::

    [WARNING DRT-9910] 377 violations are left after 5 rounds; this layout does not close.
    eco: 46354 cells before, 46756 after, 366 router markers left

This time the markers were not in crowded places. Of the 377, 276 were metal
spacing and 79 shorts, and 65 of the shorts were between a top net and a tile
instance, all at the tiles' pins on both the spine edge and the link edge.
The tile's abstract showed why. It was written with shapes grown and merged
(the default), and along each edge the merged shapes of the tile's own wires
had closed the gaps between the pins::

    LAYER M5 ;
     RECT  23.136 0 69.336 0.085 ;
     RECT  22.08 0.085 69.336 0.116 ;

Each pin (0 to 0.2 um from the edge) then lay inside one obstruction across
the whole pin window, and any wire that reached a pin broke the spacing to it.
From tile run 9 the abstract keeps the wires' own shapes
(write_abstract_lef -bloat_factor 0). With that abstract the global route of
cluster run 4 had 20 gcell edges over the adjusted capacity by 20 tracks in
all, against 70 by 70 in run 3.
