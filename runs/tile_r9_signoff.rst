============================
Tile run 9: whole sign-off
============================

Tile run 8 kept the spine pins out of the 23 um at each end of the spine
edge (cluster run 1), and run 9 only wrote the abstract again from the wires'
own shapes (cluster run 3). The new ECO stage found nothing to repair on the
routed tile::

    eco: 16677 cells before, 16677 after, 0 router markers left

The whole sign-off command ran on run 9 at commit 6fa2a66 with --record. Its
verdict was OPEN: every check passed but those that the workload's throughput
miss holds back, which stand in the pending lists::

    SIGNOFF OPEN floe_tile (not signed off): 22 passed; open: bench, coverage, mutants, gatesim

The power and IR checks took their activity from the peak run, the
workload's traffic without its throughput bound. The worst figures of each
mode and corner are given in the following table.

==============================  ==============  ==============  ==============
Figure                          SS              TT              FF
==============================  ==============  ==============  ==============
Setup slack, func and capture   +42.7 ps        +193.4 ps       +270.8 ps
Hold slack, func and capture    +33.5 ps        +20.8 ps        +12.6 ps
Setup slack, shift              +3,761.5 ps     +3,832.9 ps     +3,870.8 ps
Port register skew              12.9 ps         9.5 ps          7.5 ps
==============================  ==============  ==============  ==============

Other figures: 15,890 cells routed (10,115 at synthesis), 51.7% utilization
(52.1% counting tap cells, make tile-targets), 93,247 um of wire, 5.13 mW on
the peak run at TT, static IR drop 0.133% on VDD and 0.132% on VSS against the
tile's share of 0.4%, clock slew at most 25.8 ps at TT, DRC and LVS passed
(the kit's LVS traces metal to the cells' pins only).

The worst setup path runs from the route reply port rt_rsp_entry[23] to the
alternate-port choice of VC 3, and the worst hold at FF is a scan shift path
between neighbouring buffer flops.
