=====================================
Cluster run 4: first whole sign-off
=====================================

Run 4 was built on tile run 9, whose abstract keeps the wires' own shapes.
Detailed routing left 8 violations, which the ECO stage mended::

    [WARNING DRT-9910] 8 violations are left after 10 rounds; this layout does not close.
    eco: 48766 cells before, 48767 after, 0 router markers left

The first GDS merge drew the south tiles 62.6 um below the die, because the
merge looked for the tile's abstract relative to the DEF's folder and made
an empty cell in its place. The merge now gets absolute paths.

The whole sign-off command then ran at commit 9290bc0 with --record. It took
37 minutes and failed::

    SIGNOFF FAIL floe_cluster (not signed off): 17 passed; failed: equiv, rtl, crossings, routing, slack, clocks, electrical, goals; open: bench, coverage, mutants, gatesim, levels

The failures and their causes are given in the following table.

============  ===================================================  ==================================================
Check         Sign-off report                                      Cause and fix for run 5
============  ===================================================  ==================================================
equiv, rtl    8 of 3584 registers' next states differ:             the stitched top segment ended on the RTL latch
              u_lockup_c0_s0.u_latch and 7 more                    ahead of tile 0 and changed its input. The top
                                                                   segment now follows the last latch, ahead of
                                                                   scan_out, so every RTL latch keeps its input
crossings     8 unlisted crossings, u_apb_bridge.apb_pready        the same segment ended on APB flops, which then
              (apb_pclk) to u_lockup_c0_s0.u_latch (clk)           fed a clk latch in every mode; it now ends at
                                                                   the port
slack         hold/shift/SS -268.1 ps, 827 of 10955 endpoints,     apb_pclk reached its registers after 88 ps and
              u_apb_bridge.apb_pready to u_lockup_c0_s0            clk after 394 ps, and shift times them as one
                                                                   clock. Buffers at the apb_pclk root now bring
                                                                   its mean arrival within 20 ps of clk's
clocks        slew/TT 80.4 ps (at most 60) at                      the SRAM clock pins hung on leaf nets of
              u_crossbar.out_flit_q[1016], 3 pins                  registers; each now gets a buffer of its own
                                                                   beside the leaf
electrical    8 ports meet logic with no buffer:                   setup repair at placement took out port
              apb_pwdata[12] and 7 more                            buffers; they are now kept
routing       rules: the deck had not finished one window          patience raised to 8
              after 30 minutes
goals         no figure bench_permutation_flits_per_kcycle         the workload run fails (listed)
============  ===================================================  ==================================================

The checks that passed include setup in every mode and corner, hold outside
shift, power (78.74 mW on the peak run at TT), static IR drop (1.04% on VDD
and 1.08% on VSS against the top's 2%), port register skew (38.8 ps at SS
against 50), DRC, LVS, placement and the grid.

The project's own flat timing on run 4 (make flat-timing) agreed on shift
hold (-262.4 ps at SS) and found setup +24.9 ps at SS across the tile
boundary, from u_tile0's route request to the SRAM of bank 1. Its skew
script measured 64.4 ps between tile and spine registers at SS, against the
boundary budget's 50 ps, with an SRAM clock pin latest at 505.5 ps; without
the SRAMs the figure was 53.1 ps.
