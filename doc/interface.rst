.. ---------------------------------------------------------------------------
.. interface.rst : Floe-SW ports, registers, handshakes and resets
.. ---------------------------------------------------------------------------

==============================================
Floe-SW Relay Cluster Interface Specification
==============================================

1. Cluster ports
================

The cluster is reached through eight link ports, a 32-bit APB3 slave, an IEEE
1149.1 TAP and eight scan chains. Its three clocks are asynchronous to each
other. Each clock has its own active-low reset, which is asserted
asynchronously at the pin and synchronized inside. The flit format, the
pipeline and the clocking are given in the relay cluster specification.

Edge n is a rising edge of the clock named. A signal that is registered at
edge n is valid in cycle n, the period that follows edge n. The ports of module
floe_cluster are listed in the following table, where P is 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 16 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz (100 MHz in shift)
   * - rst_n
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - rxP_valid
     - in
     - 1
     - clk
     - a flit is on rxP_flit
   * - rxP_flit
     - in
     - 136
     - clk
     - received flit
   * - rxP_credit
     - out
     - 4
     - clk
     - one bit for each VC, a one-cycle pulse for each buffer slot freed and
       for each initial credit
   * - txP_valid
     - out
     - 1
     - clk
     - a flit is on txP_flit
   * - txP_flit
     - out
     - 136
     - clk
     - transmitted flit
   * - txP_credit
     - in
     - 4
     - clk
     - one bit for each VC, a one-cycle pulse for each credit returned by the
       link partner
   * - apb_pclk
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - apb_presetn
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_pclk
     - APB3 transfer control
   * - apb_paddr
     - in
     - 16
     - apb_pclk
     - byte address
   * - apb_pwdata
     - in
     - 32
     - apb_pclk
     - write data
   * - apb_prdata
     - out
     - 32
     - apb_pclk
     - read data
   * - apb_pready
     - out
     - 1
     - apb_pclk
     - transfer ends in this cycle
   * - apb_pslverr
     - out
     - 1
     - apb_pclk
     - transfer ends with an error
   * - jtag_tck
     - in
     - 1
     -
     - TAP clock, 25 MHz
   * - jtag_trst_n
     - in
     - 1
     - asynchronous
     - TAP reset, active low
   * - jtag_tms, jtag_tdi
     - in
     - 1
     - jtag_tck rising
     - TAP mode select and data in
   * - jtag_tdo
     - out
     - 1
     - jtag_tck falling
     - TAP data out
   * - scan_en
     - in
     - 1
     - static, clk in shift
     - scan shift enable, also the test enable of every clock gate
   * - scan_in
     - in
     - 8
     - clk in shift
     - scan chain inputs
   * - scan_out
     - out
     - 8
     - clk in shift
     - scan chain outputs, tied low in the RTL and driven once the chains are
       stitched

Port p is served by u_tile p. Link ports of the cluster connect straight to
the link ports of their tile, so the link behavior is given once, for the tile.

2. Tile ports
=============

Every tile port is on clk. The ports of module floe_tile are listed in the
following table. Registered outputs change only at clk edges. The ``sa_req_``
outputs are combinational.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 14 58

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - clk
     - in
     - 1
     -
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous
     - reset from the spine's reset pipeline
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable and clock-gate test enable
   * - test_mode
     - in
     - 1
     - static
     - test mode from the TAP
   * - scan_in
     - in
     - 8
     - shift
     - scan chain inputs, unused in the RTL
   * - scan_out
     - out
     - 8
     - shift
     - scan chain outputs, tied low in the RTL
   * - rx_valid
     - in
     - 1
     - captured
     - link receive valid
   * - rx_flit
     - in
     - 136
     - captured
     - link receive flit
   * - rx_credit
     - out
     - 4
     - registered
     - one pulse for each VC for each buffer slot freed
   * - tx_valid
     - out
     - 1
     - registered
     - link transmit valid
   * - tx_flit
     - out
     - 136
     - registered
     - link transmit flit
   * - tx_credit
     - in
     - 4
     - captured
     - one pulse for each VC for each credit returned by the partner
   * - rt_req_valid
     - out
     - 4
     - registered
     - lookup wanted for VC v, a level
   * - rt_req_id
     - out
     - 48
     - registered
     - ID for VC v at bits 12v+11 to 12v, stable while rt_req_valid[v] is high
   * - rt_rsp_valid
     - in
     - 4
     - registered
     - one-cycle reply pulse for VC v
   * - rt_rsp_entry
     - in
     - 28
     - registered
     - entry bits 6:0 (valid, primary, alternate) for VC v at bits 7v+6 to 7v
   * - cr_level
     - in
     - 128
     - registered
     - credit count of output port o, VC v at bits 4(4o+v)+3 to 4(4o+v)
   * - sa_req_valid
     - out
     - 4
     - combinational
     - the front ungranted flit of VC v wants an output
   * - sa_req_port
     - out
     - 12
     - combinational
     - output port for VC v at bits 3v+2 to 3v
   * - sa_req_head
     - out
     - 4
     - combinational
     - that flit is a head (kind 1 or 3)
   * - sa_req_tail
     - out
     - 4
     - combinational
     - that flit is a tail (kind 2 or 3)
   * - sa_req_more
     - out
     - 4
     - combinational
     - a second flit of the same packet is present behind it
   * - sa_req_tail2
     - out
     - 4
     - combinational
     - that second flit is a tail
   * - sa_gnt_valid
     - in
     - 1
     - registered
     - grant for this input
   * - sa_gnt_vc
     - in
     - 2
     - registered
     - granted VC
   * - xb_out_valid
     - out
     - 1
     - registered
     - flit to the crossbar
   * - xb_out_flit
     - out
     - 136
     - registered
     - flit to the crossbar
   * - xb_in_valid
     - in
     - 1
     - registered
     - flit from the crossbar output register
   * - xb_in_flit
     - in
     - 136
     - registered
     - flit from the crossbar output register
   * - cr_ret
     - out
     - 4
     - registered
     - tx_credit registered, to the allocator
   * - cr_refund
     - out
     - 4
     - registered
     - one pulse for each flit of VC v that the egress drops
   * - ev_crc_error
     - out
     - 1
     - registered
     - one pulse for each tail that fails its CRC check, from release 1.4
       only for a tail whose poison bit was clear on arrival (section 9)
   * - ev_hop_drop
     - out
     - 1
     - registered
     - one pulse for each packet dropped at egress, at its head
   * - ev_route_miss
     - out
     - 4
     - registered
     - one pulse for VC v for each packet dropped at ingress for an invalid
       entry

3. Tile-to-spine handshakes
===========================

3.1 Route request and reply
---------------------------

Each VC of a tile has one route state for its front packet. When a head becomes
the front packet of VC v, either in the rx input register with VC v empty or at
the front of the buffer, and VC v has neither a route nor a pending request,
rt_req_valid[v] rises at the next edge with the head's ID on rt_req_id. The
following table gives the cycles for a head into an idle VC and a free bank.

=====  ==============================================  ==============================================
Edge   Tile                                            Spine
=====  ==============================================  ==============================================
0      head captured in the rx input register
1      rt_req_valid[v] high, ID on rt_req_id[v]
2                                                      bank arbitration or cache hit, SRAM captures
                                                       the address, requester masked
3                                                      reply register, rt_rsp_valid[v] high in cycle 3
                                                       with rt_rsp_entry[v]
4      reply captured, rt_req_valid[v] low from        requester unmasked after this edge
       cycle 4, route stored or packet dropped
5      earliest edge at which rt_req_valid[v] can
       rise again
=====  ==============================================  ==============================================

rt_req_valid[v] stays high, with its ID unchanged, until the edge that captures
rt_rsp_valid[v]. A reply can come any number of cycles later while the bank is
busy or the clear or BIST runs. At the capture edge the tile stores the
alternate port when cr_level of the alternate port for VC v is higher than that
of the primary port, and the primary port otherwise. The route state is
released when the tail is granted or dropped.

When the entry is invalid, the whole packet is dropped from VC v. Each dropped
flit frees its slot and returns rx_credit[v] as a read does, and
ev_route_miss[v] pulses once for the packet.

3.2 Allocation request and grant
--------------------------------

A grant at edge g (sa_gnt_valid with sa_gnt_vc = v) makes the tile read the
front flit of VC v into xb_out at edge g+1, free its slot and pulse rx_credit[v]
in cycle g+1. Because the tile's VC state changes only at g+1, in cycle g it
still presents the granted flit. The allocator remembers which VC of each input
it granted at the previous edge and, for that VC, grants the second flit when
sa_req_more was set, taking sa_req_tail2 as its tail flag.

The following table shows a four-flit packet whose flits are captured at
edges 0 to 3 of an idle VC, with credits at its output VC.

=====  ======================================  =======================  ===================
Cycle  Tile presents for VC v                  Grant at the next edge   Tile reads at the
                                                                        next edge
=====  ======================================  =======================  ===================
4      head, more = 1, tail2 = 0               edge 5, head, owner set
5      head (read pending), more = 1,          edge 6, flit 1           6, head
       tail2 = 0
6      flit 1, more = 1, tail2 = 0             edge 7, flit 2           7, flit 1
7      flit 2, more = 1, tail2 = 1             edge 8, tail, owner      8, flit 2
                                               cleared
8      tail, more = 0                          none for VC v            9, tail
=====  ======================================  =======================  ===================

A request of VC v counts at an edge only when the credit counter of its output
VC is above zero and no other input owns that output VC. A head request is
masked while the output VC is owned. If VC v is not granted at an edge, at the
next edge its request is taken as presented, with no use of sa_req_more.

3.3 Crossbar
------------

A flit granted at edge g is in xb_out in cycle g+1. The crossbar select of its
output is copied from the grant at edge g+1, so it meets the flit, and the
crossbar output register loads it at edge g+2. The egress tile sees it on
xb_in_valid and xb_in_flit in cycle g+2 and captures it at g+3. The flit leaves
the tx output register at g+4. Each input is granted to at most one output and
each output to at most one input in a cycle.

3.4 Credits
-----------

The credit paths are listed in the following table, with c the edge at which
the egress tile captures a credit from tx_credit.

=========================  ===============================================================
Signal                     Timing
=========================  ===============================================================
tx_credit[v]               pulse in cycle c-1 from the link partner
cr_ret[v]                  pulse in cycle c, the allocator's counter rises at c+1
cr_refund[v]               pulse for each flit that the egress drops, counted at the next edge
cr_level                   the allocator's counters, updated at every edge
grant                      can use the credit at c+2
=========================  ===============================================================

The counter of an output VC changes at an edge by the sum of its cr_ret and
cr_refund pulses less its grant. It starts at zero after reset and counts the
partner's initial credits like any others.

3.5 Events
----------

ev_crc_error, ev_hop_drop and ev_route_miss are registered one-cycle pulses.
The register block samples them at the next edge and adds them to the counters
of the tile's port at the edge after. ev_route_miss adds the number of its
bits that are set. From release 1.4 a tail that arrives with its poison bit
set gives no ev_crc_error pulse, whether its check fails or not (section 9).

4. Registers
============

4.1 Address map
---------------

All registers are 32 bits on the APB byte address. They live in the clk domain
and are reached through the clock-domain handshake of section 5. The address
map is given in the following table.

===============  =======================================  ======  ============
Address          Register                                 Access  Reset
===============  =======================================  ======  ============
0x0000 + 4n      route-table entry n, n = 0 to 4095       RW      0 (clear)
0x4000 + 4p      CRC error counter of port p, p = 0 to 7  RW      0
0x4020 + 4p      hop-drop counter of port p               RW      0
0x4040 + 4p      route-miss counter of port p             RW      0
0x4060           STATUS                                   RO      see below
===============  =======================================  ======  ============

Every other address, and every address whose bits 1:0 are not zero, ends with
PSLVERR, read data zero and no effect.

4.2 Route-table entry
---------------------

Entry n is the entry of component ID n. Its fields are given in the
specification, section 7.1, and its register layout in the following table.

=======  =========================================================
Bits     Content
=======  =========================================================
31:16    read as zero, ignored on write
15:0     entry (bit 0 valid, bits 3:1 primary, bits 6:4 alternate)
=======  =========================================================

A write is a read-modify-write of the 64-bit word that holds the entry, and the
other three entries of the word keep their values. After the clk-domain reset
and after BIST every entry reads zero.

4.3 Counters
------------

The 24 counters are 32 bits and saturate at 0xFFFFFFFF. Each counts the events
of its port in the clk domain. A write loads the written value, so writing zero
clears a counter and a test can preload one near saturation.

4.4 STATUS
----------

STATUS holds the fields in the following table. A write to it ends with
PSLVERR and changes nothing.

=======  ===========================================================
Bits     Field
=======  ===========================================================
0        clear running
1        BIST running
2        BIST done, kept until the next start
7:4      BIST fail, one bit for each bank (bit 4 is bank 0), kept
         until the next start
31:8, 3  zero
=======  ===========================================================

5. APB transfers
================

The slave follows APB3. A transfer has a setup cycle with apb_psel high and
apb_penable low, then an access phase with both high that lasts until
apb_pready is high. apb_prdata and apb_pslverr are valid only in the cycle in
which apb_pready is high. apb_pslverr is low in every other cycle.

The APB side passes every register access to the clk domain by a four-phase
handshake. It raises a request level. The clk side sees the request rise
through a two-flop synchronizer, latches address, data and direction at that
point, performs the access and raises an acknowledge level. The APB side sees
the acknowledge through its own synchronizer, ends the transfer with apb_pready
high for one cycle and drops the request. The clk side drops the acknowledge
when it sees the request low. A new request is raised only after the
acknowledge of the previous one is seen low.

The outcomes of a transfer are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 34 8 18

   * - Case
     - apb_pready
     - PSLVERR
     - Effect
   * - counter or STATUS access, or table access with no clear or BIST,
       clk domain running
     - after at least two wait states, at the latest in the 12th apb_pclk
       cycle after the setup cycle
     - 0
     - carried out
   * - route-table access while the clear or BIST runs
     - low until the clear or BIST ends, then as above
     - 0
     - carried out after it
   * - write to STATUS, unmapped or unaligned address
     - high in the first cycle of the access phase
     - 1
     - none, read data 0
   * - any access while the clk domain is in reset
     - high in the first cycle of the access phase
     - 1
     - none, read data 0
   * - access waiting when the clk domain enters reset
     - within 4 apb_pclk cycles after the reset reaches the spine
     - 1
     - none, read data 0
   * - access after apb_presetn while the acknowledge is still high
     - low until the acknowledge is seen low, then as in the first row
     - 0
     - carried out
   * - access whose setup cycle falls while the APB side is in reset
     - low until the APB side leaves reset, then as in the first row
     - 0
     - carried out

The clk domain is in reset from the assertion of rst_n, which reaches the
spine six clk edges after the pin, until the APB side has seen the release of
the spine's reset, which takes at most four apb_pclk cycles after rst_n rises
at the pin. The APB side sees the assertion through the core-ready register
and its two-flop synchronizer, so an access whose setup cycle falls within
three apb_pclk cycles after rst_n falls, or in the window after release, can
end either way. An access that ends with PSLVERR never has an effect.

6. TAP
======

6.1 Instructions
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
4'b0001. jtag_tms and jtag_tdi are sampled on the rising edge of jtag_tck, and
jtag_tdo changes on the falling edge. Data shifts least significant bit first.
jtag_trst_n resets the controller to Test-Logic-Reset asynchronously, which
selects IDCODE and clears test_mode and mbist_run. The instructions are listed
in the following table.

==========  ==============  ====  =======================  =============================
Code        Instruction     Bits  Capture-DR               Update-DR
==========  ==============  ====  =======================  =============================
4'h1        IDCODE          32    IDCODE (below)           none
4'h2        SCAN_MODE       1     test_mode                loads test_mode
4'h8        MBIST_CTRL      1     mbist_run                loads mbist_run (1 start, 0 abort)
4'h9        MBIST_STATUS    6     BIST status              none
4'hF, rest  BYPASS          1     0                        none
==========  ==============  ====  =======================  =============================

IDCODE is the default after reset. Its fields are given in the following
table. Release 1.3 reads 0x1F10E001 and release 1.4 reads 0x2F10E001.

========  ===========================  ====================
Bits      Value                        Field
========  ===========================  ====================
31:28     0x1 (0x2 from release 1.4)   version
27:12     0xF10E                       part number
11:1      0x000                        manufacturer
0         1                            fixed
========  ===========================  ====================

MBIST_STATUS captures the bits in the following table. Its fields are
synchronized into jtag_tck and are stable when captured, because the fail bits
are final before done is set and are sampled once after done is seen.

=====  ===================================================
Bit    Field
=====  ===================================================
0      done, kept until the next start
1      running, also while BIST waits for the clear
5:2    fail, one bit for each bank (bit 2 is bank 0), valid
       while done is 1 and zero otherwise
=====  ===================================================

jtag_tdo is low outside Shift-IR and Shift-DR. test_mode and mbist_run are not
scanned. They are reset by jtag_trst_n and in Test-Logic-Reset.

6.2 BIST procedure
------------------

BIST is run from the TAP in these steps.

1. Reset the TAP with jtag_trst_n low, or with five jtag_tck cycles with
   jtag_tms high. IDCODE is selected.
2. Optionally shift DR and check IDCODE (0x2F10E001 from release 1.4,
   0x1F10E001 before).
3. Load the instruction MBIST_CTRL (4'h8), shift a 1 into its data register and
   pass Update-DR. mbist_run is then high.
4. Wait in Run-Test/Idle for at least 80 jtag_tck cycles. BIST takes at most
   3,000 clk cycles (3 us, 75 jtag_tck cycles) from the synchronized start, and
   the synchronizers add the rest.
5. Load MBIST_STATUS (4'h9) and shift its 6 bits. When done is 0, repeat this
   step. When done is 1, running is 0 and the four fail bits are zero, every
   macro passed. Fail bit 2+k set means bank k failed.
6. Load MBIST_CTRL and shift a 0 through Update-DR, so that mbist_run is low
   before the next start.
7. Write the route tables again through APB, because the clear that follows
   BIST leaves every entry invalid.

A rise of mbist_run, seen in the clk domain, starts BIST after the clear and
every lookup in flight have finished. It clears done and fail. A fall of
mbist_run while BIST runs aborts it. The clear then runs, and done stays low.
The BIST cycle count (FIGURE mbist_cycles) runs from the first clk edge at
which the synchronized mbist_run is high to the edge at which done is set.

7. Requests that meet
=====================

The following table gives the outcome wherever two requests can meet on one
address or resource. Where the outcome depends on an arbitration, the order is
stated or stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - APB table access and lookups on one bank
     - APB first. The bank performs the APB read, then its write, and the
       lookups of that bank wait. Lookups of other banks go on. An APB access
       waits at most for the bank operation already started.
   * - Several lookups on one bank
     - One a cycle from the requesters whose ID maps to the bank, leaving out
       those in flight, by round-robin. Every requester is served within 32 of
       the bank's free cycles.
   * - Two VCs of one port with one ID, cache not valid
     - Each gets its own reply with the same entry. The order is free.
   * - Lookup whose ID equals its port's cached ID
     - Answered from the cache at edge 3, with no bank cycle.
   * - Table write and the repeat cache
     - Every APB table write invalidates all eight caches at the edge at which
       the bank takes the write. A cache fill at that same edge is dropped. A
       lookup served at or before that edge delivers the old entry for its own
       packet. APB reads leave the caches valid.
   * - Clear and BIST against lookups and APB
     - The clear and BIST own all four banks. Lookups wait with their requests
       held, and APB table accesses hold apb_pready low. An APB table write
       that is waiting when the clear or BIST ends is carried out before any
       lookup of its bank.
   * - BIST start against the clear and lookups in flight
     - BIST waits until the clear and every lookup in flight have finished.
       The clear runs again after BIST ends or is aborted, and the repeat
       caches are invalidated.
   * - Start while BIST runs
     - mbist_run is already high, so there is no new rise and no effect.
   * - Counter increment and APB write at one edge
     - The write wins and the increment is lost.
   * - Counter increment and APB read at one edge
     - The read returns the value before or after the increment. The order is
       free. The increment is counted.
   * - Events at a saturated counter
     - The counter stays at 0xFFFFFFFF.
   * - Several route misses of one port in one cycle
     - Every one is counted. Each VC pulses its own bit of ev_route_miss, and
       the route-miss counter adds the number of bits set.
   * - Two VCs of one input requesting
     - The input picks the VC of the oldest packet, counted from the first
       request of its head (the first cycle with sa_req_valid, whether or
       not the request counts). Among heads that first request in one cycle the
       lower VC wins, and a new head waits behind the packets in progress. The
       other VC waits.
   * - Several inputs requesting one output
     - 8:1 round-robin at the output picks one input. The others wait.
   * - Two heads wanting one output VC
     - The output's round-robin grants one. A head of kind 1 makes its input
       the owner of the output VC until its tail is granted, and every request
       of another input to that output VC is masked meanwhile. A flit of kind 3
       takes no ownership.
   * - Grant, cr_ret and cr_refund on one output VC in one cycle
     - All apply. The counter changes by the number of returns and refunds less
       the grant.
   * - Flits of different inputs on one output
     - Packets of one output VC never interleave. Packets of different output
       VCs can interleave on the output, in an order set by the arbiters.

Verification can therefore rely on the order of packets within one input VC
and one output VC, and on whole packets on every output VC. The interleaving of
VCs on a link and the order between inputs follow the arbiters.

8. Resets
=========

8.1 Power-up
------------

At power-up all three resets must be applied. jtag_trst_n can be held low
indefinitely with jtag_tck stopped, and the TAP then stays in Test-Logic-Reset
with test_mode low. Once every domain has been reset, each reset can be applied
alone, and it leaves the other domains as they are except as stated below. The
resets can be released in any order.

8.2 One reset alone
-------------------

The effect of each reset applied alone is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - rst_n
     - The assertion reaches every tile and the spine six clk edges after the
       pin and clears every clk-domain register. Flits in flight are lost. Link
       ports accept nothing (section 8.4). The counters, STATUS and the BIST
       engine are cleared, and BIST in progress stops. A waiting APB access ends
       with PSLVERR. After release the clear runs and then the link timeline of
       the specification, section 4.2. If mbist_run is still high in the TAP,
       the clk domain sees it as a new start, and BIST runs again after the
       clear. The TAP is not affected.
   * - apb_presetn
     - The APB side drops its request, drives apb_pready and apb_pslverr low
       and starts no access. The clk side gives no acknowledge for an access
       whose request has fallen. A table write that waits for the clear or BIST
       is carried out in full when they end or not at all, and which one is
       free. It never uses the address or data of a later access, and no other
       entry or register changes. After release the APB side holds apb_pready
       low on a new access until it sees the acknowledge low and the clk side
       has finished the earlier access, and then starts it. Traffic, tables,
       counters and the TAP are not affected.
   * - jtag_trst_n
     - The TAP goes to Test-Logic-Reset at once, IDCODE is selected, and
       test_mode and mbist_run fall. If BIST is running it is aborted when the
       fall reaches the clk domain, the clear runs for 256 cycles and the
       tables then hold zeros. Lookups wait during the abort and the clear, and
       no flit is lost. done stays low, and the STATUS fail bits keep their
       values until the next start. If BIST is not running, the clk domain is
       not affected.

8.3 Minimum lengths
-------------------

A reset must be held long enough for every clock, pipeline and handshake that
it clears. Each minimum is derived in the following table, at the functional
clock periods and with the clocks running.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Reset
     - Derivation
     - Minimum
   * - rst_n
     - Two synchronizer stages, two retiming stages and two pipeline stages
       bring it to every register (6 clk cycles), which must see it for one
       edge (1 cycle). The spine's reset state then takes 1 clk cycle to its
       synchronizer in the APB side, which needs up to 3 apb_pclk cycles to end
       a waiting access and drop its request. The request must be low before
       the clk side leaves reset, which the six release edges cover.
       8 ns + 30 ns = 38 ns.
     - 50 ns (50 clk cycles)
   * - apb_presetn
     - It must be sampled low at two successive edges to hold the request and
       apb_pready registers in reset, and one more cycle covers its phase
       against apb_pclk.
     - 3 apb_pclk cycles (30 ns)
   * - jtag_trst_n
     - It acts asynchronously on the TAP's reset flops. One jtag_tck period
       covers their minimum pulse width and the recovery to the next rising
       edge of jtag_tck. It must be released while jtag_tms is high, so that
       the controller stays in Test-Logic-Reset whatever the phase of the
       release. The fall of mbist_run reaches the clk domain whatever the
       length.
     - 1 jtag_tck cycle (40 ns)

8.4 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The
following table gives the state of each port group.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Ports
     - Reset that holds them
     - State
   * - rx, tx of every port
     - rst_n (internal, per tile)
     - rx_valid and tx_credit ignored, rx_credit and tx_valid low
   * - APB, clk-domain registers
     - rst_n
     - every access ends at once with PSLVERR
   * - APB side
     - apb_presetn
     - apb_pready low, no access starts until the reset ends
   * - TAP
     - jtag_trst_n
     - Test-Logic-Reset, no instruction or data register loads
   * - scan
     - none
     - in shift and capture the resets follow the pins through the two
       retiming stages

8.5 First access after a reset
------------------------------

The first cycle after each reset behaves as follows. A flit or credit sent by a
link partner in the cycle after edge k+6 is accepted (the specification,
section 4.2). An APB access whose setup cycle is the first after rst_n rises
can end with PSLVERR or be carried out, and a table access that is carried out
waits for the clear. An APB access in the first cycle after apb_presetn rises
waits until the APB side leaves reset and the acknowledge is low, and is then
carried out. A TAP instruction scan that starts at the first jtag_tck edge after
jtag_trst_n rises is carried out normally.

9. Release 1.4
==============

Release 1.4 changes three functions of release 1.3 and nothing else. It is
made in metal alone on the release 1.3 layouts, with the spare cells of the
specification, section 8.5. The RTL in ``rtl/`` stays that of release 1.3.
The change is kept in ``eco/`` as patches (``rtl.patch`` for the RTL,
``bench.patch`` for the reference model, the case generator and the
testbench), which ``make eco-source`` applies to a copy of the sources in
``build/eco/``, where the cases are then generated from the patched model. The
changes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Function
     - Release 1.3
     - Release 1.4
   * - CRC field of a poisoned tail at tx_flit
     - the regenerated CRC
     - the regenerated CRC XOR 0x01000000
   * - ev_crc_error and the CRC error counter
     - every tail that fails its check
     - a tail that fails its check and arrived with its poison bit clear
   * - IDCODE
     - 0x1F10E001
     - 0x2F10E001

9.1 Stomped CRC
---------------

The poison bit (bit 132) is not covered by the CRC. From release 1.4 the
egress writes the CRC field (bits 31:0) of a tail of kind 2 or 3 whose poison
bit is set as the regenerated CRC XOR CRC_STOMP, 0x0100_0000, which inverts
bit 24 alone. A tail with its poison bit clear leaves as in release 1.3. The
running value of a stomped packet at the next ingress is 0xDC6D9AB7 after the
tail (CRC_STOMP times x^32 mod G) instead of zero, so the packet fails there
even when a link error has cleared its poison bit.
One inverted bit is enough, since CRC-32 detects every single-bit error.
Bit 24 was chosen because a spare XNOR2 stands next to the gate that selects
that bit's CRC for the transmit register, so the change is made in metal.

9.2 CRC error count
-------------------

The ingress poisons every tail that fails its check, as in release 1.3. From
release 1.4 ev_crc_error pulses, and the CRC error counter of the port counts,
only for a tail that fails its check and arrived with its poison bit clear.
A packet is therefore counted at most once, at the first port at which it
fails with its poison bit clear, however many Floe ports it passes afterwards. The outcomes at one ingress and
the following egress are given in the next table.

======================  =======  ===============  ====================  ====================  =================
Poison bit on arrival   Check    Poison bit sent  ev_crc_error, 1.3     ev_crc_error, 1.4     CRC field, 1.4
======================  =======  ===============  ====================  ====================  =================
0                       passes   0                none                  none                  regenerated
0                       fails    1                one pulse             one pulse             stomped
1                       passes   1                none                  none                  stomped
1                       fails    1                one pulse             none                  stomped
======================  =======  ===============  ====================  ====================  =================

9.3 IDCODE
----------

The version field of IDCODE (bits 31:28) is 0x2 from release 1.4, so IDCODE
reads 0x2F10E001 straight after a TAP reset and through the IDCODE
instruction, and step 2 of the BIST procedure (section 6.2) checks that value.
Every other TAP instruction and register is unchanged.
