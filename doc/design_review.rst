.. ---------------------------------------------------------------------------
.. design_review.rst : Floe-SW plan review findings and their coverage
.. ---------------------------------------------------------------------------

============================
Floe-SW Plan Design Review
============================

1. Scope
========

The plan of the relay cluster was reviewed against the requirements before
design work, by working concrete cases through it and recomputing its budgets.
Findings R1 to R13 come from the first review, and R14 to R18 from a second
review of the corrected plan. Every fix is part of the relay cluster
specification and the interface specification. No requirement was eased.

Findings R19 to R21 come from a review of three later changes to the spine,
made because the workload fell short of 8,000 flits per 1,000 cycles: each
input of the allocator grants its oldest packet first, each bank serves a
lookup that lost the last arbitration ahead of new ones, and the repeat cache
holds four entries for each port instead of one. After the review the last two
were undone and the age matrix kept. R21 stays open.
Starvation and fairness under the new input order, output-VC ownership with
the back-to-back grant rule, and table writes, the clear and BIST against the
cache were worked through case by case without a failing case, and every
testbench run but workload passes at the current revision. Findings R22 and
R23 come from the first whole sign-off of the cluster. Finding R25 comes from
the testbench, whose workload run repeated the throughput bound of the
cluster's sign-off goal. Findings R24, R26 and R27 come from the crossings,
flat timing, clock skew and routing rules results of cluster run 6, R28
from the IR drop of cluster run 10 at full load, and R29 from a seeded run
of sign-off's drc check on the release layout. Findings R30 to R32 come from
sign-off's power report of release 1.0. Each changes clocking or gating, and
its row gives the cases worked through against it. Findings R33 and R34
come from the clocks and drc results of the release 1.1 attempt, R35
from the mutants that survived release 1.1, and R36 and R37 from the spare
cells of release 1.3 and its first build. Finding R38 is the fault that the
change of function of release 1.4 mends, and R39 to R42 come from the
development build of its metal revision.

A finding is high when it loses or corrupts data, blocks traffic or misses a
bound of the requirements, medium when it costs rate or margin, and low
otherwise. Testbench runs are named by their test (the plusarg +test=NAME of
the cluster testbench). Sign-off and own-script runs are named by level and
run number, as recorded in runs/.

2. Findings
===========

The findings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The egress zeroed the tail's CRC field and wrote the 128-bit result,
       which is the CRC times x^32 mod G. The next ingress finds a nonzero
       residue and poisons every forwarded packet. A model written from the
       same text agrees with the RTL.
     - high
     - CRC-32/MPEG-2 named, field written from the running value after tail
       bits 127:32. Test vectors from a standard routine in the specification,
       section 3.4.
     - testbench run errors (forwarded packet looped back into another port,
       zero CRC errors)
   * - R2
     - The crossbar select was loaded with the grant at edge 5, one edge before
       the flit reaches xb_out. When an output passes from one input's tail to
       another input's head, the tail is lost or a flit is duplicated. A static
       permutation never shows it.
     - high
     - Select copied from the grant one edge later.
     - testbench run contention
   * - R3
     - With jtag_tck stopped and jtag_trst_n held low, a synchronously reset TAP
       never resets. A random power-up instruction can set test_mode or start
       BIST under traffic.
     - high
     - TAP controller, instruction register and test-mode register reset
       asynchronously and left out of scan.
     - testbench run tap (random start, TCK stopped), sign-off gate-level runs
       from three random starts and all ones (tile run 9 and cluster run 6:
       every run passes but workload)
   * - R4
     - The platform's SRAM model ORs a write into the old word and gives
       unknown data when not enabled. The clear leaves unknowns, BIST fails
       every macro and a rewritten entry holds the OR of both values.
     - high
     - Own simulation model with plain writes and read data only in the cycle
       after a read.
     - testbench runs mbist (BIST pass) and tables (write, overwrite, read back)
   * - R5
     - No owner was set for a bank among the clear, BIST, lookups and APB. BIST
       under traffic took about 5,100 cycles or let a lookup read 0xFFFF and
       route to port 7. An APB write made during the clear was erased by it.
     - high
     - One owner at a time. The clear first, BIST after the clear and the
       lookups in flight, the clear again after BIST. Lookups wait and APB
       table accesses hold PREADY low.
     - testbench runs tables (write in the first cycle after rst_n), mbist
       (BIST under traffic, abort by jtag_trst_n) and resets
   * - R6
     - Tiles left reset about five cycles after the pin while partners could
       return credits from cycle 2, so those credits were lost and output VCs
       stayed at zero. With rst_n alone a sender that kept two old credits got
       four new ones and overwrote two flits.
     - medium
     - Every tile and the spine leave reset at one edge, N after the
       synchronizer (N = 6 since the reset retiming of R24). Partners share
       rst_n and are silent until N+1.
     - testbench run resets
   * - R7
     - The per-VC figures were wrong. A new packet on a VC waits about five
       cycles for its lookup and an output credit is reused every 8 cycles (10
       between Floe tiles), so one VC carries about half a flit a cycle and two
       VCs do not give full rate. Three flits in four cycles at depth 3 holds
       on the rx side only.
     - high
     - Figures corrected in the specification, section 6. The workload rotates
       each port over the four VCs. The egress accepts 15 credits a VC.
     - testbench runs workload (8,000 flits in 1,000 cycles) and contention
       (per-VC figures). Depth 3 is not run, since VC_DEPTH is 6.
   * - R8
     - With bank = ID[1:0], permutation destinations 16p or 4p all fall in
       bank 0, which serves one lookup a cycle, so the cluster drops to 4 flits
       a cycle.
     - medium
     - Bank index is the XOR fold of the ID's 2-bit fields.
     - testbench run stride (strides 1, 4 and 16)
   * - R9
     - Counted pin to pin, the header takes ten cycles, not nine. The plan had
       no stage to spare and a testbench written to nine would fail.
     - medium
     - Latency stated as ten, with no stage to be added on the header path.
     - testbench run latency
   * - R10
     - The first boundary split of 300 ps and 650 ps left nothing for OCV and
       skew. 950 ps x 1.05 + 30 ps = 1,027.5 ps, and 100 ps of tile-to-spine
       skew leaves -127.5 ps.
     - high
     - Whole-path budget of 870 ps with 50 ps of skew between tile and spine
       registers, split by interface in the specification, section 9.3.
     - flat timing across the hierarchy at SS and FF in every mode (make
       flat-timing, cluster run 11, +15.4 ps of setup at SS), skew script
       (make clock-skew, cluster run 11, 40.5 ps between tile and spine
       registers at SS), sign-off timing and port skew at both levels (tile
       run 10, cluster run 11, pass)
   * - R11
     - The first IR split gave the tile 0.8 % of the 2.4 % at the measured load,
       four times what it needs, and the top 1.6 % (2.0 % at 1.25 times), below
       the top's estimated 2.2 % at 1.25 times with 16 VDD bumps.
     - medium
     - Split changed to 0.4 % tile and 2.0 % top at the measured load. Bumps
       modeled over their pad footprint.
     - sign-off IR drop at both levels over the workload's measured window
       (tile run 10, 0.16 % and 0.17 %; cluster run 11, 1.39 % on VDD and
       1.46 % on VSS)
   * - R12
     - apb_pclk and clk are asynchronous, yet a chain passes between them, and
       a lockup latch does not make an asynchronous crossing safe in shift.
     - medium
     - In shift both clocks are driven in phase from one source and timed as
       one group.
     - sign-off shift timing at both levels (tile run 9, cluster run 6, pass),
       chain shift simulation on the final netlists (make tile-shift and
       cluster-shift, pass)
   * - R13
     - Counters could only be cleared by a write, so 32-bit saturation could
       never be reached in simulation.
     - low
     - A write loads the written value.
     - testbench run errors (counter preloaded near saturation)
   * - R14
     - A permutation with fixed destinations 0x000, 0x005, 0x00A, 0x00F,
       0x011, 0x014, 0x01B and 0x01E puts every lookup in bank 0, which serves
       one a cycle against the two needed, so the cluster runs at half rate.
     - medium
     - Per-port repeat cache, which answers a repeated ID without a bank cycle.
     - testbench run stride (eight fixed IDs in one bank)
   * - R15
     - A link partner that leaves reset one or two cycles after the cluster
       misses the initial credits, and its VCs stay blocked.
     - high
     - Partners accept credits from the cycle after edge k+8 (k+6 before the
       reset retiming of R24). The tile holds its first credits until two
       cycles after its reset ends.
     - testbench runs tables (late link partner reset) and resets
   * - R16
     - apb_presetn alone while a table access waits for the clear or BIST
       leaves the request to the clk side high. The stalled access then runs
       with the address or data of the next transfer.
     - high
     - The clk side latches address, data and direction at the request rise. A
       waiting access is cancelled when its request falls. After apb_presetn
       PREADY stays low until the acknowledge is low.
     - testbench run resets (apb_presetn alone with a stalled table access)
   * - R17
     - With the order of APB and lookups on one bank left open, a bank
       saturated by lookups can hold an APB access off indefinitely.
     - medium
     - APB first on every bank.
     - testbench run tables (APB access while one bank is saturated)
   * - R18
     - Two VCs of one port that miss in one cycle raise one ev_route_miss
       pulse and are counted as one miss.
     - low
     - A reply for each VC, a four-bit ev_route_miss and a counter that adds
       the number of bits set.
     - testbench run errors (two misses of one port in one cycle)
   * - R19
     - The repeat cache does not always keep the last four IDs that the banks
       answered. (1) VC0 of port 0 is arbitrated for ID 0x010 at edge n and
       VC1 hits the cached ID 0x020 at edge n+1, where the reply would be
       stored. The reply is dropped, not delayed, and a later lookup of 0x010
       takes a bank cycle. (2) When two VCs of one port get bank replies at one
       edge (0x010 and 0x020), only the lower VC's ID is stored. (3) Two VCs of
       one port that look up 0x010 while the cache does not hold it are served
       at edges n and n+1, and both replies are stored, so 0x010 takes two
       entries and the port keeps at most three IDs. In the workload 13 of
       1,463 bank replies were not stored.
     - low
     - Closed with R20: the cache is back to one entry for each port
       (commit fc2d09c), so cases 1 and 3 no longer arise, and the specification,
       section 7.3, states that the lowest VC's reply is kept when several
       arrive together and that a fill waits behind a hit of the same port.
     - testbench run stride (one-bank IDs answered from the cache)
   * - R20
     - The four-entry cache and waiting-first arbitration raise the route
       table from 6,339 to 13,552 cells, and the age matrix raises the
       allocator from 4,057 to 5,044 cells, in trial synthesis at SS. The
       8,200 cells fall on a top that the first cluster synthesis counted at
       22,097 against the planned 17,000. On the workload the two route-table
       changes gain 2 flits per 1,000 cycles (7,993 to 7,995), and no version
       reaches 8,000 (section 3).
     - medium
     - Fixed: the route table went back to one entry and plain round-robin
       (commit fc2d09c), which gives 7,993 on the workload. The age matrix stays,
       because with round-robin over the VCs the one-bank stride run falls to
       7,772, and to 7,721 with the earlier route table, where the workload
       gives 7,966.
     - trial synthesis of both modules at SS, testbench runs workload and
       stride on each version (section 3)
   * - R21
     - The workload with random destination IDs delivers 7,993 flits in 1,000
       cycles against the required 8,000 (seed 101), and 7,972 to 7,999 over
       seeds 1 to 300. The ports run in lockstep, so every
       four cycles eight heads of one VC ask for lookups together. Of 3,040
       lookups, 1,679 were answered without a wait, 818 waited one cycle, 380
       two, 137 three, 19 four, 6 five and 1 six. In steady state the header
       path has no slack, and a port's backlog grows only by the cycles that
       it loses, so a port loses a flit each time a lookup waits longer than
       every earlier one at that port. The loss of each port is bounded, but
       rare long waits keep coming, and later windows of longer runs still
       lose 0 to 3 flits.
     - high
     - Open, listed as a miss. No order of bank arbitration can remove the
       loss, because a bank that receives n lookups in one cycle gives one of
       them a wait of n - 1. Over 24 seeds of the workload, simulation trials
       gave 8,000 in 1 seed with arbitration by the smallest routed backlog,
       in 1 seed with a copy of each route in a fixed partner bank, and in 10
       with the partner bank chosen by ID[4]. Only answering every lookup
       without a wait passed every seed. A repeat cache that holds each
       port's working set would cost about 13,000 cells, and a second copy of
       each route would change what APB reads back from the table. The bound
       of 8,000 is judged once, by the cluster's sign-off goal
       bench_permutation_flits_per_kcycle in the locked limits, and the
       testbench no longer repeats it (R25). The specification, section 6.1,
       derives each port's loss from the lookup waits and lists the miss at
       7,944, the bound for waits of at most 7 cycles, which every measured
       draw met, though 37 of 300 draws waited 8 to 11 cycles.
     - sign-off goal bench_permutation_flits_per_kcycle at the cluster, on the
       figure of testbench run workload (7,993); seeds run of the release 1.4
       testbench, every draw at or above 7,944 (listed as a miss)

   * - R22
     - The planned chain order put the top's segment between scan_in[k] and
       the first boundary latch. The RTL carries each chain from scan_in[k]
       through the latches, so stitching changed the input of
       u_lockup_c<k>_s0, and sign-off's equivalence of netlist and RTL failed
       on all eight. The segment also ended on APB flops ahead of that clk
       latch, an unlisted crossing in every mode.
     - medium
     - The top segment follows the last boundary latch and ends at
       scan_out[k], which the layout rewires. The chain still starts and ends
       on the west edge (specification, section 11.1).
     - sign-off equiv, rtl and crossings at the cluster (run 5), chain shift
       simulation on the final cluster netlist
   * - R23
     - In shift apb_pclk and clk are driven in phase and timed as one clock,
       but apb_pclk's small tree reached its registers after 88 ps and clk's
       spine registers after 394 ps, so hold from APB flops into the clk
       domain and into the lockup latches failed by up to 268 ps at 827
       endpoints.
     - high
     - The clock tree stage puts buffers at the apb_pclk root until its mean
       arrival is within 20 ps of clk's at the spine's registers.
     - sign-off shift hold at SS, TT and FF, flat timing in shift (run 5)
   * - R25
     - The workload run failed when its figure was below 8,000, the same
       bound that the cluster's sign-off goal holds. At 7,993, 0.09 % short,
       the testbench and gate-level checks failed at both levels, sign-off
       judged neither coverage nor mutants, the goal had no figure, and power
       needed a copy of the run without the bound. A lost flit or a weak test
       could then have passed unseen behind the known miss.
     - medium
     - The workload run prints the figure and fails only on functional
       errors (a flit lost, duplicated, reordered or corrupted, a wrong
       counter, a time-out). The goal in the locked limits judges the figure
       and lists the miss. The stride run keeps its bound of 8,000, which
       strided IDs (R8) and a repeated ID that takes no bank cycle (R14) must
       always meet. The copy of the run is removed, and
       power and IR drop take their activity from the workload run.
     - sign-off bench, coverage and mutants at both levels (at commit 5df0efc
       the cluster catches 29 of 30 mutants and 20 of 20 in control logic,
       the tile 30 of 30 and 19 of 20), sign-off goals at the cluster
   * - R24
     - The reset synchronizer's test-mode bypass fed the selected reset
       straight to its loads. Synthesis merged the bypass into the synchronous
       resets of 37 APB bridge registers (OA21 gates), and the reset tree's
       first stage fed nine flops, so sign-off's crossings check found
       apb_presetn and rst_n reaching registers outside a synchronizer chain.
     - medium
     - Two flops retime the selected reset after the bypass in both
       synchronizers, before it fans out. N rises from 4 to 6 and the link
       partner's timeline moves by two edges (specification, section 4.2).
     - sign-off crossings at the cluster in every mode (run 10); testbench
       runs resets and tables at the new timing, resets also at minimum
       lengths together and from a random start
   * - R26
     - The spine's registers took their clock 19 to 48 ps ahead of the
       tiles' registers of the same column, so skew between tile and spine
       registers was 60.1 ps at SS against the boundary budget of 50 ps, and
       the routed repair stopped at zero setup margin, leaving the one-cycle
       grant loop +1.1 ps timed flat.
     - medium
     - Each clk column's register tree gets a sized delay buffer at its root
       until its mean arrival matches the tiles' register arrival, each SRAM
       clock buffer takes the feed and size nearest its column's mean, and the
       cluster's routed repair aims at 15 ps of setup.
     - make clock-skew and make flat-timing on cluster run 10 (39.8 ps tile
       to spine at SS, flat setup +25.5 ps at SS in every mode)
   * - R27
     - The tile's abstract kept every shape of the tile (656,289 obstruction
       rectangles), so sign-off's routing rules check spent over 20 minutes
       on each window over a tile and never finished, the cluster's router
       threaded wires on M2 to M4 among the tile's own, and the pins' own
       wires stood as obstructions beside the cluster's wire ends.
     - medium
     - The abstract covers M1 to M4 inside a 2 um edge band and joins each
       pin's own wires to the pin (about 12,000 rectangles).
     - sign-off routing at the cluster (run 10, 6 of 6 items in 923 s)
   * - R28
     - Taken at full load, the workload's measured window, the cluster drew
       111 mW, and its static IR drop was 2.21% on VDD against the top's 2.0%.
       The core's top and bottom rails met the grid through two via stacks
       over the east end, and the cells there took 11.6 mV against 2.2 mV in
       the rows beside them.
     - medium
     - The floorplan takes the core's top and bottom rows out. Power and IR
       drop are judged over the workload's measured window at both levels.
     - sign-off ir at the cluster (run 11, 1.39% on VDD, 1.46% on VSS)
   * - R29
     - Where an M6 stripe piece of the cluster's grid ends inside the M7
       stripe that it meets, the grid generator put two or three via arrays
       on the crossing: one across it and one-cut arrays at its ends, whose
       cuts stood 5 nm from the main array's (V6.S.1-2-3, 8 markers at
       x = 380.42 um, y = 179.1 to 179.4 um). Sign-off samples DRC windows,
       and the release run's sample missed the window; a run of the drc
       check with seed 9 found it.
     - medium
     - The cluster's final stage removes any grid via array that overlaps a
       larger one of the same net and cut layer (four arrays at two
       crossings). No earlier stage changes.
     - sign-off drc with seed 9 on the mended layout, and the release run
   * - R30
     - The fakeram model charges 1.345 pJ on each clock edge whether the
       SRAM is selected or not, so the four route-table SRAMs drew 10.9 mW at
       full load on top of the 3 mW each that the requirements count, though
       a bank is accessed in 36 to 59% of the cycles. Gating their clocks
       moves each SRAM's clock pin behind a clock gate whose enable is the
       lookup arbitration's output, the longest path into the SRAM. Cases
       worked through: the clear after reset and BIST raise the enable in
       every cycle that they access a bank; read data is used only in the
       cycle after a read, and now holds instead of going unknown between
       reads; shift mode clocks the SRAMs through the test enable as before.
     - medium
     - Each SRAM wrapper holds a clock gate enabled by the SRAM's chip
       enable. The tree step places the gate at the SRAM's clock pin at x8
       (at x1, 40 um away, the pin was clocked 60 to 140 ps late) and matches
       its arrival to the column's registers from the tree nets below the
       column's register net. No change to cycle behavior.
     - every testbench run (figures unchanged), sign-off slack and power at
       the cluster
   * - R31
     - The tile's running CRC registers of all four VCs and the 24 error
       counters of the register block were clocked in every cycle, though a
       CRC changes only when a flit of its VC passes and a counter only on
       an event or a write. Cases worked through: the CRC and counter resets
       are synchronous, so a gate that stayed shut in reset would keep the
       old state; a write and an event in the same cycle must still give the
       write; a saturated counter must hold.
     - low
     - One clock gate for each VC's CRC at ingress and egress, enabled by a
       flit of that VC or reset, and one for each counter, enabled by an
       event, a write or reset. In the cluster's tree step each counter's
       gate drives its 32 registers at x8 without a tree and takes its clock
       from the tree net that brings the counter to its column's mean (with
       a tree of its own a counter came 50 to 110 ps late, past the
       cluster's skew limit), column means leave out gated registers, and
       no SRAM clock is taken from below a gate (the first build hung bank 0
       on a counter's gated leaf). The shift repair times the gated
       registers with SE set to 0, since with SE at 1 the kit's gate model
       passes no rising edge (sign-off had found 11 ps of hold missing from
       the APB bridge into a counter).
     - testbench runs errors, resets and tables, sign-off rtl, equiv and
       slack, make clock-skew and flat-timing
   * - R32
     - The 24 buffer slots of a tile shared one write bus that carried a new
       random flit every cycle, and each slot flop spent about 0.26 uW on
       data-pin toggles while its clock was off (1.03 mW a tile for 3,216
       flops).
     - low
     - Each VC's slots take the write data ANDed with that VC's write, so
       their data pins toggle only in cycles that write the VC. The value
       captured is unchanged, since a slot's clock opens only on a write.
     - every testbench run, sign-off rtl and equiv at the tile
   * - R33
     - Each error counter's x8 gate drove its 32 registers with no buffer
       (R31). Where placement spread a counter's registers, the gate of
       u_registers.g_port[0].g_group[2] drove them over a box of 36 by
       16 um, and 22 clock pins of two counters had a 66 ps edge at TT
       against the clock slew limit of 60 ps (release 1.1 attempt, sign-off
       clocks). Cases worked through: a buffer below the gate adds its delay
       to the counter's clock, which the feed chosen from the tree nets
       above the leaf takes up; the counter's gate still opens on the same
       enable, so the cycle behavior is unchanged; the SRAM buffers' feed
       search never starts below a gate.
     - medium
     - The cluster's tree step halves a counter's registers along the longer
       side of their box until each group spans at most 24 um (half
       perimeter) or holds at most 8 registers, and gives each group a
       BUFx4 at its centre; the gate moves to the centre of its buffers.
       14 of the 24 counters were split, into two or three groups.
     - sign-off clocks, slack and power at the cluster, make clock-skew and
       flat-timing
   * - R34
     - The tile's abstract carries no cut layers, so the cluster's router did
       not see the V4 cut under each M5 spine pin's inner end. Reaching a
       pin from M4 inside the tile's edge band, it put its own V4 cut 30 nm
       from the tile's (33 nm is the rule): six V4.S.1-2-3 markers at
       sign-off's drc on the release 1.1 attempt, at three pins of three
       southern tiles.
     - medium
     - The abstract lists the tile's own V2 to V4 cuts within 2.2 um of its
       edge and its V5 cuts everywhere as obstructions (14,983 cuts), so
       the router keeps its cuts at spacing from them.
     - sign-off drc and routing at the cluster
   * - R35
     - No testbench run stalled a packet part-way at an egress. As the case
       generator reads, idle cycles inside a packet came only with one
       packet at a time on its link, flits of two VCs interleaved on a link
       only in equal-length pairs without gaps, and no link partner held a
       VC's credits while a packet was in flight on it.
       A fault in the VC state, the CRC state or the credit counters that
       shows only mid-packet could pass every run. Tile mutant 4 of release
       1.1 survived.
     - medium
     - Testbench run stalls: idle cycles and VCs interleaved flit by flit on
       every link, egress credits held for random spells and returned in
       bursts, four inputs on four VCs of each output with credits short,
       every credit tracked to the slot it frees. It passes on the released
       RTL and netlists, so no fault was found. Tile mutant 4 still survives
       for the reason given in the production test document, section 9.1.
     - testbench run stalls, also on the synthesized and final netlists
   * - R36
     - Release 1.2 shipped both layouts without a spare cell. Any change of
       function after tape-out, however small, would have needed new base
       layers for every mask of the block.
     - medium
     - Spare groups of twelve cells (inverters, a buffer, NAND2, NOR2,
       AOI22, OAI22, XOR2, XNOR2, a scan flop, TIELO and TIEHI) stand within
       20 um of every standard cell at both levels, inputs tied, gates
       dont_touch, flops clocked and out of the chains (specification,
       section 8.5): 24 groups in the tile, 75 at the cluster, 1.43 % of
       the cluster's standard-cell area with the tiles'. The floorplan and
       scan targets script fails a layout without spares, with a group
       short of a kind, a spare untied or not dont_touch, a spare flop in a
       chain, or a spare pin without a router access point.
     - make tile-targets, cluster-targets, cluster-final-targets (run by CI
       and make signoff); sign-off structure, equiv, crossings, gatesim and
       power at both levels with the spares in
   * - R37
     - On the first build with spares, flat timing put the cluster's spine
       14 to 25 ps earlier against the tiles than the clock tree stage's
       estimate, column by column, and the reset stage flops of tiles 3 and
       7 and the crossbar's output registers 37 to 43 ps before their
       tiles' mean: 51 to 53 ps of tile-to-spine skew against the budget of
       50. Release 1.2 had 49.6 ps at u_tile4/rst_n. A column delay buffer
       put ahead of the column's root took load off the tap and moved the
       column's tiles 18 ps earlier than its gap had counted on.
     - medium
     - The column delay goes below the root buffer, the spine aims 20 ps
       after the tiles in the estimate, and each reset stage flop is
       balanced against its own tile: 34.2 ps at SS on the release 1.3
       layout.
     - make clock-skew, sign-off clocks and slack at the cluster
   * - R38
     - Bit 132 (poison) lies outside the CRC, and the egress regenerates the
       CRC of a poisoned tail over the data alone, so a poisoned packet
       leaves with a good CRC. A link error on bit 132 between two ports
       clears the poison, and the next receiver accepts the corrupted
       packet as good.
     - high
     - Release 1.4 stomps the CRC field of a poisoned tail (XOR 0x0100_0000),
       so the packet fails at every later check, and ev_crc_error counts
       only a failing tail whose bit 132 was clear on arrival, so a packet
       is counted at most once (specification, section 3.5). The change is made in
       metal on the release 1.3 layouts, and IDCODE reads 0x2F10E001 to
       mark it.
     - directed cases in testbench runs errors (stomp and count), tap and
       mbist (IDCODE) on the patched sources, sign-off of both revised
       levels, make tile-eco-equiv
   * - R39
     - The first tile revision gated the poison bit into the CRC failure
       input of ev_crc_error's AND3, through an XOR2 of group 17 placed
       after the check's failure. The failure arrives last, so ev_crc_error
       lost 81 ps and missed setup at SS by 34 ps.
     - high
     - The poison bit gates the AND3's valid input, which arrives early,
       through a NAND2 and an inverter of group 02. The revised tile has
       +47.6 ps of setup and +12.8 ps of hold on the development build.
     - sign-off slack of the revised tile, make tile-eco-equiv
   * - R40
     - Told to route on M2 and M3 alone, the router also rerouted the M4
       parts of a net that only gained a branch (tile _04141_, cluster
       _24127_), so sign-off's frozen check found V3 and M4 changed, and
       the change would have needed more masks than planned. The first
       net taken for the tile's poison bit (_06285_) had an M4 segment too.
     - medium
     - The patch script refuses every touched net with wiring above M3,
       and the revision takes its inputs from other nets, such as the
       spine's Capture-DR decode from _24128_ and state bit 2 through a
       NAND2 and two inverters in place of a NOR2 on _24127_.
     - sign-off frozen at both revised levels (on the development build
       the tile showed no change on V3 to M6, with 9 nets rerouted), the
       layout XOR of the two releases' GDS
   * - R41
     - The cluster keeps reading release 1.3's tile abstract, so the
       revised tile's abstract must equal it. An abstract written from a
       database read from DEF differs from the flow's own in its power
       pins, so a comparison with release 1.3's abstract fails on an
       unchanged tile and cannot show a real difference.
     - low
     - Both the base and the revised final DEF are read into databases and
       taken through the base's final step, and the two abstracts must be
       equal byte for byte.
     - abstract check of make tile-eco-final (equal on the development
       build)
   * - R42
     - The first RTL patch put the stomp inside the CRC select (tail ?
       crc_field ^ stomp : data). Synthesis of it then built the egress
       CRC trees in another form than release 1.3's netlist, which the
       revision keeps, and sign-off's equiv left 151 egress CRC registers
       undecided, also at four times its patience, though the equivalence
       checker proved every register.
     - medium
     - The patch applies the stomp after the select ((tail ? crc_field :
       data) ^ stomp), the same function. Synthesis then keeps the CRC
       trees, and sign-off's equiv proves every register in 16 s.
     - sign-off equiv of the revised tile

3. Spine change trials
======================

The figures behind R20 and R21 are given in the following table. Cells come
from trial synthesis of the route table and the allocator alone at SS with the
flow's synthesis script. Flit rates, in flits per 1,000 cycles, come from the
testbench runs workload and stride at the current revision, with only the named
changes undone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Version
     - Route table cells
     - Allocator cells
     - Workload flits
     - One-bank flits
   * - Reviewed (oldest first, waiting first, four entries)
     - 13,552
     - 5,044
     - 7,995
     - 8,000
   * - One cache entry
     - 7,839
     - 5,044
     - 7,994
     - 8,000
   * - Round-robin on the banks
     - 11,909
     - 5,044
     - 7,995
     - 8,000
   * - One cache entry and round-robin on the banks (kept)
     - 6,339
     - 5,044
     - 7,993
     - 8,000
   * - Round-robin over the VCs
     - 13,552
     - 4,057
     - 7,994
     - 7,772
   * - All three changes undone
     - 6,339
     - 4,057
     - 7,966
     - 7,721
   * - Every lookup answered without a wait (simulation only)
     - none
     - 5,044
     - 8,000
     - not run

Every synthesized version meets 1.0 GHz at SS by the synthesis estimate of the
layout, with 0 to 14 ps to spare. None of them has been placed, so the timing
of the changed allocator loop and of the lookup path to the SRAM pins after
placement is still open. The stride runs with strides 1, 4 and 16 give 8,000
in every version that ran them.
