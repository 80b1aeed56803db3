=================================
Tile run 4: first whole sign-off
=================================

The tile RTL of VC_DEPTH 6 was taken to GDS and views, and the sign-off
command ran every check on it. The layout's own checks all passed. The
following table gives the main figures of the sign-off run.

================================  ==================  =================
Figure                            Sign-off            Limit
================================  ==================  =================
Setup slack, func, SS             +57.9 ps            0
Hold slack, func, FF              +5.8 ps             0
Setup slack, shift, SS            +62.9 ps            0
Clock latency, SS                 206 ps
Clock skew                        11.5 ps             80 ps
Port register skew                4.9 ps              5% or 30 ps
Clock pin slew                    31 ps               60 ps
Utilization                       62.6%
Router violations                 0                   0
Cells (synthesis)                 10,115              44,000
================================  ==================  =================

These checks passed: lock, placement, grid, size, structure, design, equiv,
rtl, parasitics, electrical, slack, corners, crossings, lvs, routing, drc,
clocks, constrained, exceptions and sdc.

1. Failures outside the layout
==============================

The testbench failed its throughput goal on the RTL, which also stopped
coverage and mutants::

    permutation_flits_per_kcycle is 7962, below 8000

Every gate simulation stopped at the first edge on the crossbar's check::

    %Error: floe_crossbar.sv:77: Assertion failed in
    floe_cluster_tb.dut.u_crossbar.g_check[0]

The tile netlist starts from random state, and the check is enabled by a
reset that is itself random until the spine's reset pipeline has filled.
Power and IR drop were not computed, because the workload stops on the final
netlist::

    scan_out is ff in functional mode

On the stitched netlist scan_out is the last flop of each chain, so it moves
in functional mode. The port is listed as inserted and is not compared by
the equivalence checks. These three faults lie in the RTL and the testbench
and were reported to their owners.

2. Earlier failures mended
==========================

Two checks failed in the first attempt and were mended in the flow's files.
The check design found no ``flow/tile/config.mk``, which the design file
names. The tile's flow settings now live there. The check structure found
``test_mode`` unread, since the tile has no reset bypass. It is now listed
under ``[[allow]]`` with that reason.

3. Not checked
==============

The static IR drop and power of the tile, and the record row, remain open.
