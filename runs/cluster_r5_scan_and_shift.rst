=========================================
Cluster run 5: scan order and shift hold
=========================================

Run 5 took the fixes of run 4 (the top's scan segment after the last tile
boundary latch, buffers at the apb_pclk root, a buffer of its own for each
SRAM clock pin, port buffers kept). The clock tree stage balanced the two
clocks with twelve buffers::

    cts: apb_pclk 34.2 ps ahead of clk with 11 root buffers
    cts: apb_pclk 9.9 ps ahead of clk with 12 root buffers

Routing left 8 markers, which the ECO stage mended, and the flow's final
timing read +41.6 ps of setup and +6.9 ps of hold.

The whole sign-off was stopped after 10 minutes, once the checks below had
run, so that run 6 could start. Equivalence with the synthesized netlist and
with the RTL now passed, as did the electrical check and every setup item.
Two faults remained::

    fail hold/shift/SS: -0.035135 ns (at least 0), u_registers.access_rdata[24]$_DFFE_PP_/QN to u_apb_bridge.apb_prdata[24]$_DFF_P_/D; 17 of 10955 endpoints miss
    fail unlisted/func: 7 crossings with no [[crossing]] entry: u_apb_bridge.apb_prdata[30] (apb_pclk) to scan_out[7] (clk)

The project's own flat timing agreed on shift hold (-39.2 ps at SS, 17
endpoints; -3.0 ps at FF, 4 endpoints). These paths run from the register
block on clk to the APB bridge on apb_pclk. The flow's constraints keep the
two clocks apart, so no repair ever saw them. The segment also ended on APB
flops, which drove the scan outputs that the constraints time on clk.

For run 6 the ECO stage runs a second time with the shift constraints, and
the segment takes the APB flops first and ends on clk flops. A trial of the
second ECO pass on the run 5 database took shift hold from -200.8 ps (all
corners loaded in one session) to +8.8 ps with 995 hold buffers and no router
markers left.

The own scripts on run 5 gave the figures of the following table.

===============================  ==============  ==============  ========
Own script                       SS              FF              Limit
===============================  ==============  ==============  ========
Skew within a tile               26.9 ps         17.4 ps         80 ps
Skew tile to spine registers     55.4 ps         33.8 ps         50 ps
Skew over the cluster            75.5 ps         47.6 ps         100 ps
SLVT share, tile / cluster       8.78% / 10.61%                  32%
Chain shift, tile / cluster      pass (4,682 and 37,336 strobes)
Four-state check                 pass
===============================  ==============  ==============  ========

The skew between tile and spine registers at SS stays over the boundary
budget by 5.4 ps, at u_tile4's sa_req_more[0] against the allocator's grant
register. Flat setup across that boundary has +41.6 ps.
