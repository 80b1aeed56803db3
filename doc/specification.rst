.. ---------------------------------------------------------------------------
.. specification.rst : Floe-SW relay cluster specification
.. ---------------------------------------------------------------------------

=========================================
Floe-SW Relay Cluster Specification
=========================================

1. Design
=========

The Floe-SW relay cluster is an eight-port switch for a memory fabric. It is
built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Eight copies
of one hardened port tile sit in two rows of four around a center spine. Each
tile terminates one link port. The spine holds the four route-table SRAMs, the
switch allocator, the crossbar, the APB register block, the JTAG TAP and the
memory BIST engine. A switch chip carries four clusters, 32 ports in all.

Two levels are hardened and signed off. Their names are used unchanged by the
modules, design files, constraints and sign-off configurations, as the
following table shows.

=============  ============  ====================  =======================  =========================
Level          Module        Instances             Planned cells            Layout
=============  ============  ====================  =======================  =========================
floe_tile      floe_tile     u_tile0 to u_tile7    22,000                   one layout, placed 8 times
floe_cluster   floe_cluster  top                   17,000 and four SRAMs    top level
=============  ============  ====================  =======================  =========================

Release 1.4's change of function is a metal revision of both levels, signed
off as two levels of their own with the same limits: floe_tile_eco (the
revised floe_tile, sign-off configuration signoff/floe_tile_eco.toml) and
floe_cluster_eco (the revised floe_cluster, signoff/floe_cluster_eco.toml).
Their modules, instances and layouts are those of release 1.3 (section 8.5
and the integration notes, section 8.4).

Port p of the cluster is served by u_tile p. Tiles 0 to 3 form the north row
from west to east, and tiles 4 to 7 form the south row from west to east. The
plan counts about 193,000 placed cells for the cluster.

The sizes that the RTL shares are set in the package floe_pkg and are listed
in the next table. They are never overridden at instantiation.

==========  =======  ==================================================
Name        Value    Meaning
==========  =======  ==================================================
FLIT_W      136      flit width (128 data and 8 control bits)
DATA_W      128      data bits of a flit
VC_N        4        virtual channels (VCs) on each link
PORT_N      8        ports and tiles
VC_DEPTH    6        flits in each VC buffer
ID_W        12       component ID width
CREDIT_W    4        credit counter width (0 to 15)
ENTRY_W     16       route-table entry width
CHAIN_N     8        scan chains in each tile and at the cluster
==========  =======  ==================================================

VC_DEPTH moves the tile size more than any other parameter. It was planned at
4 and is set once, within 3 to 6, after the first synthesis count, to the value
that brings the tile nearest 22,000 cells. That count gave 7,138, 8,359, 8,973
and 9,815 tile cells at depths 3, 4, 5 and 6, so VC_DEPTH is 6. Figures that
depend on it are given for VC_DEPTH = 6.

2. Units
========

2.1 Tile
--------

The tile has four units, which are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Ingress
     - rx input register, head decode, one running CRC-32 for each VC clocked
       only by a flit of its VC, poison of a tail that fails its check, error
       event ev_crc_error
   * - Route request
     - one pending lookup for each VC (rt_req), reply capture, choice of the
       primary or alternate egress by credit level, drop of a packet whose
       entry is invalid with ev_route_miss
   * - VC buffers
     - four VCs of VC_DEPTH flits each in flip-flops, one clock gate for each
       slot, write data that reaches a VC's slots only in a cycle that writes
       the VC, front-flit preselect for each VC, then a 4:1 VC select by the
       grant into the xb_out register
   * - Egress
     - xb_in register, hop count check and decrement, drop of a packet whose
       head arrives with hop count zero (ev_hop_drop), one running CRC for each
       VC for regeneration, clocked only by a flit of its VC, tx output register

2.2 Spine
---------

The spine units are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - Route tables
     - four banks of fakeram_256x64 behind the SRAM wrapper, whose clock gate
       passes the clock only in a cycle with the chip enable set, 4,096
       entries of 16 bits, one operation a bank a cycle, a repeat cache of one
       entry for each port, hardware clear after reset (section 7)
   * - Switch allocator
     - separable input-first allocation, oldest packet first over the VCs of
       each input, 8:1 round-robin at each output, registered grant, output-VC
       ownership from head grant to tail grant, one credit counter for each
       output VC (section 5.3)
   * - Crossbar
     - 8x8 of 137 bits (flit and valid), output select copied from the grant
       one cycle later so that it meets the flit in xb_out, registered outputs
   * - Register block
     - APB3 slave on apb_pclk with PREADY and PSLVERR, four-phase request and
       acknowledge handshake into the clk domain, error counters (each clocked
       only for an event, a write or reset) and status
   * - TAP
     - IEEE 1149.1 controller on jtag_tck with BYPASS, IDCODE, SCAN_MODE and
       the MBIST control and status instructions
   * - Memory BIST
     - March C- on all four macros in parallel, one operation a cycle, pass or
       fail for each macro through the TAP
   * - Reset tree
     - reset synchronizer and a two-stage reset pipeline that releases every
       tile and the spine in the same clk cycle

The ports, registers, handshakes and reset behavior of these units are given
in the interface specification.

3. Flit and packet format
=========================

3.1 Flit
--------

A flit has 136 bits. The fields are given in the following table.

==============  ===========  ======================================================
Bits            Flit kinds   Field
==============  ===========  ======================================================
135:133         all          reserved, passed through unchanged
132             all          poison, set on a tail that fails its CRC check, else passed on
131:130         all          VC
129:128         all          kind (0 body, 1 head, 2 tail, 3 head and tail)
127:116         head         destination component ID
115:108         head         hop count
107:0           head         payload
127:0           body         payload
127:32          tail         payload
31:0            tail         packet CRC
==============  ===========  ======================================================

A flit of kind 3 carries both the head fields and the tail's CRC field. Its
payload is bits 107:32.

3.2 Packet
----------

A packet is a head, any number of body flits and a tail, or one flit of kind 3.
A packet stays on its VC from input to output. Flits of different VCs can
interleave on a link and on a crossbar output, but the flits of one packet never
interleave with another packet of the same VC. The hop count is decremented at
every egress, and a packet whose head reaches an egress with hop count zero is
dropped there. Each flit that the egress drops returns its output credit to the
allocator (cr_refund), so that no credit is lost.

3.3 CRC
-------

The packet CRC is CRC-32/MPEG-2, with polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection and no final inversion (check value 0x0376E6E7 over
the ASCII string 123456789). It is computed in direct form over data bits 127
down to 0 of every flit of the packet in order. The tail's CRC field is taken
last, so the running value of a correct packet is zero after the tail. The
field is therefore the standard CRC-32/MPEG-2 of the packet's data bytes, most
significant byte of each flit first, without the last four bytes. Control bits
are not covered.

Both the ingress and the egress keep one running value for each VC, set to
0xFFFFFFFF at reset and after each tail.

* The ingress updates the value with all 128 data bits of every flit. When the
  value is not zero after a tail, the tail is forwarded with bit 132 set and
  ev_crc_error pulses. From release 1.4 it pulses only when bit 132 was clear
  on arrival (section 3.5).
* The egress updates the value with every flit as it is transmitted, after the
  hop decrement. At a tail it updates with bits 127:32 only (a 96-bit update)
  and writes the result into bits 31:0. From release 1.4 a tail with bit 132
  set gets the result XOR 0x01000000 (section 3.5).

Note that the 128-bit update over a tail whose field is zeroed gives the CRC
multiplied by x^32 mod G, not the CRC, and must not be written into the field.

3.4 CRC test vectors
--------------------

The following packets were computed with a bitwise CRC-32/MPEG-2 routine that
gives the check value above, and cross-checked with a byte-wise routine over the
data bytes. Each flit is given as its control byte (bits 135:128) and its data
(bits 127:0). The last column is the ingress running value after the flit.

Packet A is a single head-and-tail flit on VC 1 to destination 0x123 with hop
count 5.

=====  =======  ===================================  ==============
Flit   Control  Data                                 Running CRC
=====  =======  ===================================  ==============
0      0x07     12305A1B 2C3D4E5F 60718293 5976097B  0x00000000
=====  =======  ===================================  ==============

Packet B has four flits on VC 2 to destination 0x0A5 with hop count 3.

=====  =======  ===================================  ==============
Flit   Control  Data                                 Running CRC
=====  =======  ===================================  ==============
0      0x09     0A503011 22334455 66778899 AABBCCDD  0x639CE572
1      0x08     01020304 05060708 090A0B0C 0D0E0F10  0x0A5E56F2
2      0x08     F0E0D0C0 B0A09080 70605040 30201000  0x6D98A965
3      0x0A     DEADBEEF CAFEF00D 01234567 6668F35F  0x00000000
=====  =======  ===================================  ==============

After one egress the hop counts are 4 and 2. Only the head's hop field and the
tail's CRC field change, as the next table shows. The running values are those
that the next ingress computes.

========  =====  =======  ===================================  ==============
Packet    Flit   Control  Data                                 Running CRC
========  =====  =======  ===================================  ==============
A         0      0x07     12304A1B 2C3D4E5F 60718293 7674E2B3  0x00000000
B         0      0x09     0A502011 22334455 66778899 AABBCCDD  0x0FE47FBE
B         1      0x08     01020304 05060708 090A0B0C 0D0E0F10  0x8A2638EE
B         2      0x08     F0E0D0C0 B0A09080 70605040 30201000  0x3593DC77
B         3      0x0A     DEADBEEF CAFEF00D 01234567 BC062683  0x00000000
========  =====  =======  ===================================  ==============

With the wrong 128-bit update over a zeroed field, the egress would write
0xA831E3CD for packet A and 0x9BED26E5 for packet B.

From release 1.4, when the tail of either packet arrives with bit 132 set, the
egress writes 0x7774E2B3 into packet A and 0xBD062683 into packet B, and the
next ingress ends both at 0xDC6D9AB7.

3.5 Release 1.4
---------------

Release 1.4 is a change of function made in metal alone on the release 1.3
layouts, with the spare cells of section 8.5. It changes the three rules in
the following table and nothing else. The release 1.3 RTL stays as it is, and
the change is kept as a patch that is applied to a copy of it, as the
interface specification, section 9, describes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Rule
     - Release 1.4
   * - Stomped CRC
     - The egress writes the CRC field of a tail (kind 2 or 3) whose bit 132 is
       set as the regenerated CRC XOR CRC_STOMP, 0x0100_0000 (bit 24 alone).
       Tails with bit 132 clear are unchanged.
   * - One count a packet
     - ev_crc_error pulses, and the port's CRC error counter counts, only for
       a tail that fails its check and arrived with bit 132 clear. The failed
       tail is still forwarded with bit 132 set.
   * - IDCODE
     - The version field is 0x2, so IDCODE is 0x2F10E001, and the BIST
       procedure reads that value back.

Bit 132 is not covered by the CRC, so without the stomp a poisoned packet
would arrive at the next port with a good CRC, and a link error that cleared
its poison bit would pass it as good. With the stomp the running value at the
next ingress is CRC_STOMP times x^32 mod G, 0xDC6D9AB7, after the tail. The
packet fails there, keeps bit 132 and is not counted again, so a packet is
counted at most once, at the first port at which it fails with its poison
bit clear.

4. Link protocol
================

4.1 Flits and credits
---------------------

Each link direction carries one flit a cycle with a valid bit, and four per-VC
credit returns in the opposite direction. A credit pulse returns one buffer
slot of one VC. The sender starts at zero credits for every VC and may send a
flit on a VC only while it holds a credit for it, so the receiver's buffer
depth is invisible to the sender.

The tile returns rx_credit for a slot at the same edge at which the slot is
read. After reset it grants its partner VC_DEPTH credits on each VC, one credit
a cycle (section 4.2). The egress accepts up to 15 credits for each VC from its
link layer, and a partner must never grant more. The link layer returns a
credit when its own buffer frees the slot. The testbench's link model returns
a credit in the cycle after it captures the flit.

4.2 Reset release
-----------------

The tiles receive a synchronous reset from a pipelined reset tree in the spine,
so that every tile and the spine leave reset in the same clk cycle. The reset
synchronizer retimes the selected reset through two more flops after its
test-mode bypass, so that the pin reaches no register but that chain. Edge k
is the first clk edge at which the first stage of the reset synchronizer
samples rst_n high. The pin can add one edge of uncertainty to k. The sequence
below gives N = 6, the number of edges from k to the first functional edge.

=========  ==========================================================================
Edge       Event
=========  ==========================================================================
k          synchronizer stage 1 samples rst_n high
k+1        synchronizer stage 2 high
k+2        retiming stage A high
k+3        retiming stage B high
k+4        reset pipeline stage A high
k+5        reset pipeline stage B high at every tile and at the spine core
k+6        first functional edge of every tile and the spine, route-table clear starts
k+7        first edge that may sample a flit or credit from a link partner
k+8        rx_credit = 4'b1111 is driven in the cycle after this edge
k+7+D      last edge after which rx_credit = 4'b1111 is driven (D = VC_DEPTH)
=========  ==========================================================================

The link partners share rst_n. They send no flit and no credit before the
cycle after edge k+6, and they must accept credits from the cycle after edge
k+8 on. The tile holds its initial credits until two cycles after its own reset
ends, so that a partner that leaves reset one or two cycles after the cluster
loses none of them. At VC_DEPTH = 6, rx_credit is 4'b1111 in the six cycles
after edges k+8 to k+13.

While its reset is asserted the tile ignores rx_valid and tx_credit, and drives
rx_credit and tx_valid low.

5. Pipeline and latency
=======================

5.1 Header path
---------------

The following table gives the header path by clock edge, counted from the edge
that captures the head at the rx pins, for an idle VC, a free route bank and an
output VC with credits.

=====  =============  ================================================================
Edge   Place          Action
=====  =============  ================================================================
0      ingress tile   rx input register
1      ingress tile   buffer write, CRC update, rt_req register
2      spine          bank arbitration, SRAM address and enable captured by the macro
3      spine          entry select, route reply register
4      ingress tile   credit comparison, route state of the VC
5      spine          switch allocation, grant and crossbar select registers, credit decrement
6      ingress tile   buffer read into the xb_out register, rx_credit
7      spine          crossbar output register
8      egress tile    xb_in register
9      egress tile    hop decrement, CRC, tx output register
=====  =============  ================================================================

No stage may be added on this path. Timing on it is closed by placement,
sizing and logic restructuring.

5.2 Latencies
-------------

The fixed latencies are listed in the following table with their bounds.

================================  ========  =======  =====================================================
Latency                           Value     Bound    Counted
================================  ========  =======  =====================================================
Header, pin to pin                10        10       from the cycle before edge 0 to the cycle after edge 9
Credit to grant                   3         4        tx_credit valid in the cycle before edge c, grant at c+2
Switch allocation                 1         1        request in the cycle before edge g, grant register at g
================================  ========  =======  =====================================================

A credit that is captured by the egress tile at edge c (cr_ret) raises the
allocator's counter at c+1, and a grant that uses it is registered at c+2. The
request-to-grant loop of the allocator and the route-reply return both cross
the spine to all eight tiles in one cycle and have no stage to spare.

5.3 Switch allocation
---------------------

Each tile presents, for each VC, the front flit that is not yet granted
(sa_req_valid, sa_req_port, sa_req_head, sa_req_tail). It also presents
sa_req_more, set when a second flit of the same packet is present behind it,
and sa_req_tail2, set when that second flit is the tail. These signals are
combinational from the VC state and the rx input register, so a flit that is
captured at edge t can be granted at edge t+1.

The allocator works in two stages in one cycle.

1. Each input picks one of its requesting VCs, oldest packet first. A packet's
   age counts from the cycle in which its head first requests (the first
   cycle with sa_req_valid, whether or not the request counts), and among heads
   that first request in one cycle the lower VC is older. A head that requests
   for the first time waits behind every packet of that input already in
   progress.
2. Each output picks one of the inputs that chose it by 8:1 round-robin.

A request counts only when the credit counter of its output VC is above zero and
the output VC is not owned by another input. A head request is also masked while
the output VC is owned. A grant of a head (kind 1) makes the input the owner of
the output VC until the grant of its tail. A flit of kind 3 takes no ownership.

The tile's VC state changes one edge after a grant. A VC that was granted at
the previous edge is therefore granted again only when sa_req_more was set, and
the flit granted is then taken as a body or tail according to sa_req_tail2.
A four-flit packet that waits in a VC is granted at four consecutive edges.

The credit counter of an output VC is four bits and resets to zero. It falls by
one at each grant and rises by one for each cr_ret and each cr_refund of that
VC, all in the same cycle if they meet. The counters are broadcast to every tile
on cr_level.

6. Throughput and credits
=========================

Two credit loops and the route lookup set the figures. The rx loop runs from a
flit's capture to the capture of the flit that reuses its slot.

=====  =========================================================================
Edge   rx credit loop of one slot, within a packet
=====  =========================================================================
t      flit captured in the rx input register
t+1    flit granted (bypass)
t+2    flit read into xb_out, slot freed, rx_credit driven in the next cycle
t+3    partner captures the credit and sends a flit in the next cycle
t+4    next flit on the slot captured
=====  =========================================================================

Within a packet one VC therefore sustains VC_DEPTH flits in four cycles on the
rx side, up to the link's one flit a cycle. That is four in four at depth 6 and
at depth 4, and three in four at depth 3.

The output loop runs from the grant at edge 5 through the egress (edge 9) to
the partner. The testbench's link model captures the flit at edge 10 and
returns the credit in the next cycle. The egress captures it at edge 11, the
counter rises at edge 12, and the next grant can use it at edge 13, eight cycles
after the first. Between two Floe tiles the loop takes ten cycles, because the
next tile returns the credit only when it reads the flit, two edges after it
captures it. An output VC with C credits from its partner therefore carries at
most C flits in eight cycles, or C in ten between two Floe tiles.

A new packet on a VC requests its route only after the previous tail is
granted, and it is granted about five cycles after that. With four-flit packets
one VC alone carries 4 flits in 8 to 9 cycles.

The sustained figures are listed in the following table for VC_DEPTH = 6, a
partner that grants at least four credits a VC, and the testbench's link model.
A Floe tile grants VC_DEPTH credits, six.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Case
     - Figure
     - Limit
   * - One VC within a packet, rx side
     - 4 flits in 4 cycles
     - rx credit loop and link width
   * - One output VC with C credits
     - C flits in 8 cycles (10 between Floe tiles)
     - output credit loop
   * - One VC alone, four-flit packets
     - 0.44 to 0.5 flit per cycle
     - lookup gap and output credit loop
   * - One port, packets rotating over the four VCs
     - 1 flit per cycle
     - link width
   * - Cluster, permutation of four-flit packets
     - 8 flits per cycle (8,000 in 1,000 cycles)
     - eight ports
   * - Route lookups
     - 4 a cycle (one a bank)
     - 2 a cycle needed at full permutation load

A port reaches one flit a cycle only when its packets rotate over the four VCs,
which is how the workload drives it. Each VC then needs a quarter of a flit a
cycle, well inside the figures above. Under full permutation load each port
sends one head every four cycles, so the cluster needs two lookups a cycle.

6.1 Permutation workload
------------------------

The testbench's workload run measures the cluster's throughput with the
traffic given in the following table.

======================  ===========================================================
Item                    Value
======================  ===========================================================
Destinations            a random permutation of the ports, no port to itself
Route IDs               eight random IDs for each port, routed to its destination
Packets                 380 four-flit packets on each port, sent back to back
VCs                     the packets of a port in turn on VC0 to VC3
Destination ID          drawn for each packet from the port's eight
Payload                 random, with hop counts from 1 to 255
Warm-up                 300 cycles from the start of traffic
Window                  1,000 cycles, flits counted at all eight tx ports
Seed                    101 in the case generator
======================  ===========================================================

The run prints FIGURE permutation_flits_per_kcycle, the flits counted in the
window for each 1,000 cycles, and the window's start and end times for the
power analysis. It fails on every functional error (a flit lost, duplicated,
reordered or corrupted, a wrong counter or STATUS, a time-out) but not on the
figure. The figure is judged once, against the bound of 8,000, by the
cluster's sign-off goal bench_permutation_flits_per_kcycle in the locked
limits. The stride run keeps that bound in the testbench for strided
destination IDs and for eight fixed IDs in one bank, because there the XOR
fold and the repeat cache must give every lookup a bank cycle at once.

Because the destinations form a permutation, each output is fed by one input
and no two inputs meet at an output. With every lookup answered at once, a
head captured at edge t is granted at t+5 (section 5.1), its packet at four
consecutive edges, and the port's next head, captured at t+4, at t+9, so the
port delivers one flit a cycle. A lookup that waits w cycles delays its head's
grant by w. Where the port has no earlier flit left to grant, its output idles
and the flits behind stay in the buffers, so the port's queue grows by the
cycles lost and then holds while the partner sends a flit a cycle. A later
wait no longer than the queue costs nothing. A port therefore loses a flit
only when a lookup waits longer than every earlier lookup of that port, and
over a run it loses as many flits as its longest wait.

That holds while the buffers keep the queue. A flit stays in its slot from
capture to read, six cycles plus the queue, the slot is filled again two
cycles after the read, and each VC receives a four-flit packet every 16
cycles. Six slots a VC therefore keep a queue of up to 10 cycles at
VC_DEPTH = 6.

The bank arbitration sets the longest wait (section 7.2). A bank serves one
lookup a cycle by round-robin over the 32 requesters, and a requester that has
been served is masked until its reply, so a waiting lookup is passed by each
of the other 31 requesters at most once. It waits at most 31 cycles, and two
more for each APB table access on its bank, of which the workload makes none.
In the workload the eight ports send the heads of one VC together, so a bank
that is free when n of them arrive answers the last after n - 1 cycles, at
most 7. With waits of at most 7 cycles each port loses at most 7 flits in a
run, and the cluster at most 56, so the window holds at least 7,944 flits.
A bank still busy with one group when the next arrives four cycles later can
make a lookup wait longer, and waits beyond 10 cycles exceed the queue and
can cost flits again, so the bound is not proved for every draw of IDs; a
draw that put most of the 64 IDs into one bank would lose far more.

The miss is listed at 7,944 flits in the window, the bound above, which
every measured draw met. Seeds 1 to 300 of the case generator, each run with
the link granting 4, 6 and 15 credits a VC, gave 7,972 to 7,999 (900 runs,
the same figure for the three grants; 124 seeds below 7,993, none at 8,000).
In 37 of the 300 draws a lookup waited 8 to 11 cycles (figures 7,972 to
7,998); the lowest, seed 63 at 7,972, had the one wait of 11 cycles. In every
run the flits lost were fewer than the sum of the eight ports' longest
waits, by 25 or more (longest waits from a probe of the lookups in a copy of
the testbench). The testbench's seeds run judges each draw against 7,944.

Seed 101, the draw that the sign-off goal judges, gives 7,993. Its lookups
wait 0 to 6 cycles, the longest wait of a port is 4 to 6 cycles, and during
the window the longest waits of ports 0 and 7 grow by one cycle and those of
ports 1, 4 and 5 by two, 8 cycles for 7 flits lost. The design review,
finding R21, gives the trials that missed.

7. Route tables
===============

7.1 Organization
----------------

The route tables hold one 16-bit entry for each of the 4,096 component IDs in
four banks of 256 words of 64 bits. The bank is the XOR fold of the ID's 2-bit
fields, so that strided and permuted destination sets spread over the banks.

===========  =====================================================================
Index        Bits of the ID
===========  =====================================================================
bank         ID[1:0] xor ID[3:2] xor ID[5:4] xor ID[7:6] xor ID[9:8] xor ID[11:10]
word         ID[11:4]
slot         ID[3:2], entry in word bits 16*slot+15 to 16*slot
===========  =====================================================================

For example, ID 0x0A5 is slot 1 of word 0x0A in bank 0, and ID 0x010 is slot 0
of word 0x01 in bank 1. The fields of an entry are given in the following
table.

=======  ==================================================
Bits     Field
=======  ==================================================
0        valid
3:1      primary output port
6:4      alternate output port
15:7     stored and read back, not used by the hardware
=======  ==================================================

The ingress tile takes the alternate port only when the allocator's credit count
(cr_level) of the alternate port for the packet's VC is higher than that of the
primary port. A packet whose entry is invalid is dropped at ingress, each flit
returning its rx_credit as if read, and is counted as one route miss.

7.2 Lookup
----------

There are 32 requesters, one for each VC of each tile (requester 4p+v). Each
bank serves one operation a cycle, in the following order of priority.

1. The clear or BIST, which own all four banks while they run.
2. An APB table access, its read and then the write of its read-modify-write.
3. Lookups from the requesters whose ID maps to the bank, leaving out those
   whose lookup is in flight, by round-robin.

A lookup is arbitrated at edge 2, the macro captures the address there, and the
reply register is loaded at edge 3. A requester is masked from edge 2 until the
edge after its reply.

7.3 Repeat cache
----------------

The spine keeps, for each port, the last ID that a bank answered for any VC of
that port, with its entry. When several VCs of a port get bank replies at one
edge, the lowest VC's is kept, and a fill waits while a cache hit of the same
port is being answered. A request whose ID equals its port's cached ID is
answered from the cache with
the same timing, reply at edge 3, and takes no bank slot. Every APB table
write, the clear and BIST invalidate all eight caches. The cache keeps a port
whose packets go to one destination at full rate when the
destinations of several ports share one bank. The eight IDs 0x000, 0x005,
0x00A, 0x00F, 0x011, 0x014, 0x01B and 0x01E, for example, all fall in bank 0,
which alone serves only one lookup a cycle against the two that the
permutation needs.

7.4 Clear and BIST
------------------

After the clk-domain reset the clear writes zeros to all four banks, one word a
bank a cycle, in 256 cycles. Every entry is then invalid, so the tables must be
written through APB before traffic is routed. BIST starts only after the clear
and every lookup in flight have finished. The clear runs again when BIST ends
or is aborted. While the clear or BIST runs, lookups wait and APB table
accesses hold PREADY low.

The platform's simulation model of fakeram_256x64 ORs each write into the old
word and gives unknown data when not enabled. Simulation therefore uses the
project's own model, which writes plainly and gives read data only in the cycle
after a read.

8. Floorplan
============

8.1 Tile outline
----------------

The tile outline follows from its routed cell area at 52 % utilization and an
aspect ratio of 1.5:1. The utilization is low for ASAP7 because one third of
the tile's M6 is given to the top (section 8.4), which leaves the buffer read
muxes and CRC trees short of upper-layer routing. The plan took about
2,900 um2 of routed cells for 22,000 cells.

Scan flops, the clock tree, repair buffers and tie cells add about a quarter to
the cell area between the floorplan and the routed tile, so the layout flow
multiplies the scan netlist's cell area by a growth of 1.24 before it divides
by 0.52. The growth was measured on a routed tile whose core had been sized
from the scan netlist alone (64.6 % routed where 52 % was planned). The flow
snaps the core width to eight sites and the core height to two rows, and adds
a core margin of 1.08 um on each side. The following table gives the plan and
the outline at RTL freeze.

==============================  ======================  ===========================
Item                            Plan                    RTL freeze (VC_DEPTH = 6)
==============================  ======================  ===========================
Scan netlist cell area          none                    2,274.7 um2
Routed cell area                2,900 um2               2,820.6 um2 planned
Core area at 52 %               5,577 um2               5,424 um2
Core, snapped                   91.5 x 61.0 um          90.288 x 60.480 um
Outline                         92 x 61 um              92.448 x 62.640 um (5,791 um2)
==============================  ======================  ===========================

From release 1.1 the hold repair's delay cells leave less growth, and the core
is sized with a growth of 1.20 for 1.24. The tile is then 91.584 x 62.100 um
(5,687 um2) and the cluster 400.356 x 184.410 um (73,830 um2), both within
the outlines of the locked limits.

8.2 Cluster outline
-------------------

The cluster outline follows from the tile outline (w x h), the channels
between tiles and the spine, as the following table shows. The layout flow
snaps every place to the cell grid, so the channels come out at 7.8 to 8.2 um.

==============================  ===============================  ==========  ======================
Item                            Rule                             Plan        RTL freeze
==============================  ===============================  ==========  ======================
Width                           5 + 4 w + 3 x 8 + 5              402 um      403.812 um
Height                          5 + 2 h + 50 + 5                 182 um      185.490 um
Area                                                             73,164 um2  74,903 um2
Tile column c, west edge        x = 5 + c (w + 8)                5, 105,     5.2, 105.4,
                                                                 205, 305    206.1, 306.3
South row                       y = 5 to 5 + h, MX               5 to 66     5.1 to 67.8
Spine                           y = 5 + h to 55 + h              66 to 116   67.8 to 117.7
North row                       y = 55 + h to 55 + 2 h, R0       116 to 177  117.7 to 180.4
==============================  ===============================  ==========  ======================

The channels between tiles are 8 um, within the limit of 10 um, and the 5 um
edge margins hold the port buffers. The spine is 50 um high, for the 42 um SRAM
and 4 um of rows on each side. It holds the units in the following table,
placed along the data flow, where W is the cluster width.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Place in the spine
     - Contents
   * - West end
     - register block, TAP, BIST engine and reset synchronizers, next to the
       west-edge pins
   * - Centred on x = W / 4
     - SRAM pair of banks 0 and 1, with 16 um of bank logic between them
   * - Center
     - switch allocator, credit counters and crossbar
   * - Centred on x = 3 W / 4
     - SRAM pair of banks 2 and 3, with 16 um of bank logic between them

Each fakeram_256x64 is 16.72 x 42.0 um with its signal pins on M4 along one
42 um edge, and is centred in the spine's height. In each pair the west macro
is placed MY and the east macro R0, so that both pin edges face the bank logic
between them.

The arrangement is sketched below (not to scale).

.. code-block:: text

         +---------------------------------------------------------------+
         |   tile 0 R0   |   tile 1 R0   |   tile 2 R0   |   tile 3 R0   |
         +---------------------------------------------------------------+
         | regs, TAP,  [MY][R0]      allocator,      [MY][R0]            |
         | BIST, reset  banks 0, 1   crossbar        banks 2, 3          |
         +---------------------------------------------------------------+
         |   tile 4 MX   |   tile 5 MX   |   tile 6 MX   |   tile 7 MX   |
         +---------------------------------------------------------------+

   north edge: rx0_ to rx3_, tx0_ to tx3_      west edge: clk, rst_n,
   south edge: rx4_ to rx7_, tx4_ to tx7_      apb_, jtag_, scan_

8.3 Pins
--------

Tile pins are placed on M3 and M5 as given in the following table.

=============  ==================================================================  =====
Tile edge      Pins                                                                Count
=============  ==================================================================  =====
Link edge      ``rx_`` on the west half, ``tx_`` on the east half                  282
Spine edge     ``xb_out_`` west, ``xb_in_`` east, and in the middle ``rt_``,       555
               ``sa_``, ``cr_``, ``ev_``, clk, rst_n, scan and test pins
=============  ==================================================================  =====

Each SRAM pair covers the outer 21 um of the spine edge of the two tiles
beside it, and over an SRAM the top has only M5 and above. Because every tile
is the same layout, and its neighbouring pair may stand on either side, the
spine-edge pins keep clear of the outer 23 um at both ends (the covered
stretch and the macro halo). The 555 spine-edge pins then share the middle
46.4 um, one pin every 0.17 um on each of M3 and M5, about every fifth M3
track and every fourth M5 track. The clock pin is at the middle of the spine
edge. A first layout with the pins spread over the whole edge left 125 router
violations at the pins in front of the SRAMs.

The cluster pins are placed as given in the next table. Each link pin is on
M5, straight out from the tile pin that it feeds. The west pins are on M4, with
clk on the spine's center line, the APB inputs above it and the other west pins
below it.

=============  ==================================================================
Cluster edge   Pins
=============  ==================================================================
North          ``rx0_`` to ``rx3_`` and ``tx0_`` to ``tx3_``, each over its own tile
South          ``rx4_`` to ``rx7_`` and ``tx4_`` to ``tx7_``, each over its own tile
West           clk (at the spine's center line), rst_n, ``apb_``, ``jtag_``, ``scan_``
=============  ==================================================================

8.4 Routing layers
------------------

The routing layers are assigned as the following table shows.

=========  =================================================================
Layers     Use
=========  =================================================================
M1 to M6   tile routing, with one third of the M6 tracks over each tile kept
           free for the top
M7         top routing, the top's power straps
M8, M9     power only
=========  =================================================================

The spine is too narrow for the crossbar and route buses that run east and west
along the cluster. Each tile therefore keeps one third of its M6 tracks free,
as four horizontal bands of routing blockage, one centred in each quarter of
its height, which its abstract leaves open to the top. That is 318 of 953
tracks at the 64 nm pitch in the plan outline, and 328 of 979 at RTL freeze. Supply straps on M6 lie outside the bands.

The busiest cut is the one through the west SRAM pair. The two tiles west of it
(tiles 0 and 4) bring about 535 signal wires each to the spine center, and the
register block and BIST add about 80, so about 1,150 wires cross the cut. The
SRAMs block M1 to M4 over 42 um of the spine's height. The horizontal tracks
that remain are the spine's M6 (781), the reserved M6 bands over the two tiles
(636) and M4 in the 8 um beside the macros (167), about 1,580 before power
straps in the plan outline and about 1,600 at RTL freeze.

8.5 Spare cells
---------------

Both levels carry spare cells in their base layers, so that a fault found
after tape-out can be mended by a change of metal and vias alone. The spares
stand in groups, and each group can make any of the changes in the
following table by itself.

=====================================  ======================================================
Change                                 Spares that build it
=====================================  ======================================================
Inverted term in a decode or enable    INVx1 on the term
Added term in a decode or enable       NAND2x1 or NOR2x1 with an INVx1; AOI22x1 or OAI22x1
                                       for an AND-OR or OR-AND of two pairs
Control gated or held                  NAND2x1 or NOR2x1 with an INVx1 to gate it; the
                                       group's TIELO or TIEHI output to hold it
Changed constant (a reset value, an    the input moved to the group's TIELO or TIEHI
IDCODE field)
One more state bit                     SDFHx1, with AOI22x1 and INVx1 as its load-enable
                                       mux
Compare or parity term                 XOR2x1, XNOR2x1
Long wire of the change                BUFx2
=====================================  ======================================================

A group is the twelve cells of the next table, 98 sites or 1.429 um2.
Sizes follow the logic around them: x1 gates, BUFx2 and SDFHx1 are the
most common sizes in both levels' netlists (at the tile 1,055 INVx1,
635 BUFx2 and 4,157 SDFHx1 of 4,194 scan flops). The cells are RVT, as
are the flops that synthesis maps. Fractional drives stay barred, as for
all cells.

=========  ======================  =====  ================================================
Kind       Cell                    Count  Inputs
=========  ======================  =====  ================================================
inv        INVx1_ASAP7_75t_R       2      tied low
buf        BUFx2_ASAP7_75t_R       1      tied low
nand2      NAND2x1_ASAP7_75t_R     1      tied low
nor2       NOR2x1_ASAP7_75t_R      1      tied low
aoi22      AOI22x1_ASAP7_75t_R     1      tied low
oai22      OAI22x1_ASAP7_75t_R     1      tied low
xor2       XOR2x1_ASAP7_75t_R      1      tied low
xnor2      XNOR2x1_ASAP7_75t_R     1      tied low
sdff       SDFHx1_ASAP7_75t_R      1      D, SE and SI tied low; CLK on clk
tielo      TIELOx1_ASAP7_75t_R     1      drives the group's tie net
tiehi      TIEHIx1_ASAP7_75t_R     1      none, output open: a spare constant 1
=========  ======================  =====  ================================================

Every input of a group but the flop's clock is on one tie net, driven by
the group's TIELO (36 pins). Outputs are open. Cells are named
spare_gNN_KIND_I (group NN, the I-th cell of its kind) and the tie net
spare_gNN_lo. Gates, ties and tie nets are dont_touch, so that no repair
sizes, moves, buffers or uses them. Spare flops are not dont_touch, since the
tree builder stops on a clock sink that is, and no repair touches them
either, as they start and end no path.

The spare flops are clocked from clk. A flop with its clock pin tied is an
unclocked register to the timer, which sign-off's constrained check counts
against the design, and a clocked spare needs only its D and Q wired to
become a state bit. Groups placed before the clock tree join the clock
port's net and become sinks of the tree; groups added after it take the
leaf net of the nearest register that clk reaches through buffers alone.
Their cost is the flops' internal power, 29 uW in a tile and 91 uW at the
spine, with the tie cells' leakage. SE and SI stay on the tie net, so a
spare flop brought into use is outside the scan chains.

Groups are placed by the layout flow after global placement, on a grid
over each level's standard-cell area. Each grid square that holds cells
gets a group at the mean place of its cells, and every cell then still
farther than a reach from every group gets a group of its own, at the
middle of the most such cells that one group can reach. The cells of a
group take the free sites nearest its place, found by query of the rows
and the fixed cells on them, and are fixed there. The placement, clock
tree and global-route stages add groups in the same way for cells that
their repairs put out of reach, on sites that no placed cell holds. Every
placed standard cell must lie within 20 um of the centre of a complete
group; the flow places against a reach of 17 um at the tile and 18 um at
the cluster, which leaves room for what the routed repair moves.

* The tile's core is 89.424 x 59.940 um. A grid of 6 x 4 squares of
  14.90 x 14.99 um puts a group within 10.6 um (half a square's diagonal)
  of any place, and a cell is never out of reach. The 24 groups are
  34.3 um2, 1.2 % of the tile's 2,770 to 2,790 um2 of routed cells. The
  outline is kept, and the routed utilization rises from 51.8 % at
  release 1.2 to 52.2 %, within 2 % of the 52 % target.
* At the cluster the standard cells lie in the spine, in the 5 um edge
  strips over the tile rows (port buffers), in the 7 um channels between
  tiles and in the west and east margins. A strip 5 um high and 370 um long
  needs a group about every 36 um, and a channel 62 um long one at its
  middle besides those of the strip and the spine. A grid of 13 x 6 squares
  of 30.7 x 30.5 um gives one group to each square with cells, 55 on the
  release layout, and cells beyond 18 um get 14 more; the later stages added
  6. The 75 groups are 107.2 um2, 2.4 % of the spine's own 4,470 um2 of
  cells.

The plan holds the spares to 1 % to 2 % of each level's standard-cell area,
the cluster's counted with the tiles that it holds: 1.43 % on the release
layout. The reach over the cluster's thin strips and channels, rather than
its area, sets the count of its own groups, so their share of the spine's
own cells is only bounded at 3 %. The floorplan and scan targets script
holds each level's placed and final layout to this plan: the groups and their
completeness, the largest distance from a standard cell to a complete
group, the share, the tie net and clock of every input, the dont_touch
state, the flops' absence from the chains, and on the final layout a router
access point on every spare pin.

A change of metal uses spares, and a group with a used cell no longer
counts as complete. After each recorded change, every standard cell should
still lie within 20 um of a complete group. Where the groups that a change
used leave cells farther away, the change's run record lists those cells
with their distance. Release 1.4 used three spares of tile groups 02 and 07
and five of spine group 30 (integration notes, section 8.4).

After a change the targets script reads the change's list of used spares.
It fails when a listed cell is not a spare of the level, drives no logic or
still has every input on its tie net, when a spare drives logic but is not
listed, when a spare is listed twice, and when no complete group is left.
The unused spares are held to the plan as before, and the share does not
change, because a used spare stays where it was placed. The count of
complete groups and the largest distance from a standard cell to a complete
group are reported after a change, and the script does not fail on them,
since every change takes groups out. It also reports the spares used, by
kind, and the spares left.

9. Clocks and modes
===================

9.1 Clocks
----------

The cluster has three clocks, which are mutually asynchronous in every mode
except shift.

==========  ===================================  =========  ================================================
Clock       Period in func, capture and mbist    Shift      Contents
==========  ===================================  =========  ================================================
clk         1.0 ns                               10.0 ns    tiles, spine datapath, tables, BIST, counters
apb_pclk    10.0 ns                              10.0 ns    APB side of the register bridge
jtag_tck    40.0 ns                              40.0 ns    TAP controller and its data registers
==========  ===================================  =========  ================================================

In shift mode the tester drives clk and apb_pclk in phase at 100 MHz from one
source, and the shift constraints time them as one synchronous group. A scan
chain may therefore pass between them through a lockup latch.

The modes are set as given in the following table. The tile has func, capture
and shift, since it holds no BIST logic. Every mode is closed at SS and FF.

=========  ========  =======  =========  ==========================================
Mode       clk       scan_en  test_mode  Purpose
=========  ========  =======  =========  ==========================================
func       1.0 GHz   0        0          traffic
capture    1.0 GHz   0        1          at-speed capture of scan patterns
shift      100 MHz   1        1          scan load and unload
mbist      1.0 GHz   0        0          March C- on the four SRAMs under TAP control
=========  ========  =======  =========  ==========================================

Signals cross between the clocks only through the schemes in the next table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Crossing
     - Signals
     - Scheme
   * - pins to clk, apb_pclk
     - rst_n, apb_presetn
     - reset synchronizer of two flops, bypassed when test_mode is set
   * - apb_pclk to clk
     - request level, address, write data, direction
     - two-flop synchronizer on the request, the others held stable while it
       is high and captured when its rise is seen
   * - clk to apb_pclk
     - acknowledge level, read data, clk-domain reset state
     - two-flop synchronizer on the acknowledge and the reset state, read data
       held stable while the acknowledge is high
   * - jtag_tck to clk
     - mbist_run
     - two-flop synchronizer
   * - clk to jtag_tck
     - BIST done, running, fail
     - two-flop synchronizer, the bits stable when read
   * - jtag_tck to clk
     - test_mode
     - static in every mode, set before scan starts

9.2 Clock structure
-------------------

The clk pin enters on the west edge at the spine's center line. A buffered
trunk runs along the spine with one tap at each tile column, which feeds the
clock pins of the north and south tiles of that column. The top's own registers
and the SRAM clock pins hang on the same tree, which is balanced against the
tiles' internal insertion delay. The skew targets are given in the following
table.

=============================================  ==========
Scope                                          Skew
=============================================  ==========
Registers inside one tile                      80 ps
Registers anywhere in the cluster              100 ps
Tile against spine registers, boundary path    50 ps
=============================================  ==========

apb_pclk and jtag_tck have small trees at the west end. In shift apb_pclk and
clk are driven in phase and timed as one clock, so buffers at the apb_pclk
root bring its mean arrival at its registers within 20 ps of clk's at the
spine's registers (twelve buffers at RTL freeze). Each SRAM is clocked through
its wrapper's clock gate, which stands at the SRAM's clock pin at x8 and has a
buffer of its own fed from the tree net, at or above the nearest leaf of the
ungated register tree and below the column's register net, that brings the
SRAM's clock nearest its column's mean. Clock gates are the ASAP7 ICG cell
behind a wrapper, with scan_en on the test enable. Each tile has one gate for
each buffer slot and one for each VC's CRC at ingress and at egress (32). The
spine has one for each SRAM and one for each error counter (28). A counter's
gate drives its 32 registers at x8 without a tree, fed from the tree net that
brings them nearest their column's mean.

9.3 Boundary timing budget
--------------------------

Every register path that crosses the tile boundary is budgeted as a whole. The
path delay D, with 5 % OCV on it, must fit the period less the setup
uncertainty and the skew between tile and spine registers.

.. code-block:: text

   1.05 x D <= 1000 ps - 30 ps - 50 ps = 920 ps
   D        <= 876 ps, rounded down to 870 ps
   budget    = 870 ps - 20 ps reserve = 850 ps

The 850 ps are split between the launching and the capturing side as the
following table shows. The launch side counts from the clock edge at the
launching register to the pin, the capture side from the pin to the capturing
register's setup.

==================================================  ============  ============================================
Interface                                           Launch side   Capture side
==================================================  ============  ============================================
rt_req, tile to SRAM pins                           150 ps        700 ps, wire, arbitration, address mux, setup
route reply, spine register to tile route state     450 ps        400 ps, credit comparison and select
sa_req, tile to grant register                      300 ps        550 ps, wire and allocation
grant, spine register to xb_out                     400 ps        450 ps, 4:1 VC select of 136 bits
xb_out to crossbar register                         150 ps        550 ps
crossbar register to xb_in                          550 ps        150 ps
cr_ret and cr_refund, tile to credit counters       150 ps        700 ps
==================================================  ============  ============================================

The tile's constraints state these budgets, and they are corrected from placed
timing.

9.4 Port budgets
----------------

The port budgets and uncertainties are the specification's limits, listed in
the following table.

==============================  ============================================
Item                            Value
==============================  ============================================
Setup uncertainty               30 ps
Hold uncertainty                8 ps
Link ports (rx, tx)             input and output delay 400 ps
APB ports                       input and output delay 4.5 ns
TAP ports                       45 % of the jtag_tck period
SLVT cells                      at most 32 % of cells
==============================  ============================================

10. Power
=========

Bumps lie on a 50 um pitch over the whole cluster, with 16 um pads in an array
centred on the die and VDD and VSS alternating in both directions. The array
has floor((W - 16) / 50) + 1 columns and floor((H - 16) / 50) + 1 rows. That is
8 x 4 bumps with 16 on VDD in the plan outline and at RTL freeze. The layout
flow derives the array from the die of each build. Each bump is modeled as source points over its full pad
footprint on the M9 straps under it.

The tile grid has M1 and M2 rails, M5 straps and M6 straps outside the reserved
bands, with its supply pins on M6. The top has M7 straps over the whole cluster
with vias to the tile and spine M6 straps, and an M8 and M9 mesh. The SRAMs'
M4 supply pins are joined by a macro grid.

The peak load is all eight ports at full injection with random payload. The
estimate in the following table is at 0.7 V and 1 GHz for VC_DEPTH = 6. It is
replaced by the power that sign-off measures on the workload.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Part
     - Basis
     - Power
   * - Clock network
     - about 10,500 ungated flops and 26,100 gated buffer flops, each slot
       clocked only when written (one cycle in 24), about 1.2 fF of clock load
       a flop
     - 7 mW
   * - Tile-to-spine and crossbar wires
     - 2,048 data wires of about 40 fF, random payload (activity 0.25)
     - 10 mW
   * - Tile datapaths
     - CRC trees, buffer muxes and flit registers, up to 5 mW a tile
     - 40 mW
   * - Spine logic and leakage
     - crossbar muxes and output registers, allocator, leakage
     - 12 mW
   * - SRAMs
     - 4 x 3 mW at full activity
     - 12 mW
   * - Total
     -
     - 81 mW

The estimate is below the plan's 90 mW, which the power grid and the IR budget
keep. The supply figures at 90 mW follow in the next table.

Sign-off measures the power at TT over the workload's measured window, in
which every port sends a flit each cycle. At the cluster each tile counts
with its own run's figure, and each SRAM with its Liberty model and the
3 mW that the requirements count. The following table gives the measured
power by group and level (flow/power_table.py on sign-off's per-instance
reports) beside the estimate, for release 1.0 (commit c32db9a), release 1.1
(commit 6a7a576) and release 1.3 (commit 72db08d, spare cells counted in
the groups they belong to), each from its release run.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - Group
     - Estimate
     - 1.0 tile
     - 1.0 cluster
     - 1.1 tile
     - 1.1 cluster
     - 1.3 tile
     - 1.3 cluster
   * - Clock network (tree buffers, clock gates)
     - 7
     - 0.79
     - 9.05
     - 0.66
     - 7.66
     - 0.69
     - 8.17
   * - Registers and lockup latches
     - in the datapaths
     - 3.05
     - 30.38
     - 2.18
     - 22.41
     - 2.19
     - 22.88
   * - Datapath and control logic
     - 40 + 12
     - 2.12
     - 20.25
     - 2.31
     - 23.37
     - 2.28
     - 23.13
   * - Repeaters, port and hold buffers
     - 10 (crossbar wires)
     - 1.62
     - 27.69
     - 1.22
     - 18.43
     - 1.23
     - 18.05
   * - SRAMs, Liberty model
     - none
     - 0
     - 10.90
     - 0
     - 4.86
     - 0
     - 4.80
   * - SRAMs, 3 mW each
     - 12
     - 0
     - 12.00
     - 0
     - 12.00
     - 0
     - 12.00
   * - Leakage
     - in the spine logic
     - 0.03
     - 0.82
     - 0.02
     - 0.76
     - 0.02
     - 0.69
   * - Total (mW)
     - 81
     - 7.59
     - 111.09
     - 6.39
     - 89.49
     - 6.41
     - 89.72

The budget for one tile is its 5 mW of datapath and its share of the
clock network, about 6 mW. It measured 7.59 mW at release 1.0, 6.39 mW at
release 1.1 and 6.41 mW at release 1.3. The cluster measured 89.49 mW at
release 1.1 and 89.72 mW at release 1.3, with its spares, against the 90 mW
plan, which is now a goal of the cluster's sign-off.

Three departures from the plan were largest at release 1.0:

1. The SRAM model charges 1.345 pJ on each edge of its clock pin whether the
   macro is selected or not, so the clk pins of u_route_table.u_bank0 to
   u_bank3.u_ram drew 10.9 mW on top of the 3 mW each that the plan counts,
   while a bank was accessed in 36 to 59% of the cycles. Release 1.1 gates
   each SRAM's clock by its chip enable (design review, R30).
2. Repeaters, port and hold buffers drew 27.7 mW against 10 mW for the
   crossbar wires. The router's coupling cures cut every crossbar input net
   (u_tile*/xb_out_flit to the crossbar muxes) and route-request net into
   pieces of about 45 um: 10,416 repair buffers in the spine, 5.7 mW on the
   xb_out_flit nets alone. Each tile held 4,004 hold buffers (BUFx2 and
   BUFx4), 724 of them on 256 input paths. Release 1.1 turns the cures off,
   keeps no repair from timing-driven placement, estimates the spine's wires
   with the routed nets' values and pads hold with delay cells.
3. Registers drew 30.4 mW. A tile's 3,216 buffer-slot flops spent 1.03 mW on
   data-pin toggles from the shared write bus
   (u_vc_buffer.g_vc[*].g_slot[*].data), the CRC state of every VC and the
   error counters were clocked in every cycle, and setup repair at a 25 ps
   margin upsized flit registers to SDFHx4. Release 1.1 gives each VC's slots
   the write data only in its write cycles (R32), gates the CRCs and counters
   (R31) and repairs at 10 ps.

Because the cluster leaves a net that a tile pin drives to the tile's own
figure, the tile's constraints give its outputs the cluster's routed mean
loads (24 fF on the crossbar outputs, 20 fF on the route, allocator and event
outputs), which grew once the crossbar inputs lost their repeaters.

==========================  ===============================  ===============================
Item                        Plan outline                     RTL freeze
==========================  ===============================  ===============================
Power density               90 mW / 0.0732 mm2 = 1.23 W/mm2  90 mW / 0.0749 mm2 = 1.20 W/mm2
Supply current              90 mW / 0.7 V = 129 mA           129 mA
VDD bumps                   16                               16
Current a VDD bump          8.0 mA (10.0 mA at 1.25 times)   8.0 mA (10.0 mA at 1.25 times)
Area fed by a VDD bump      4,573 um2                        4,681 um2
==========================  ===============================  ===============================

The IR limit is divided between the levels as the next table shows.

==============================================  ====================================
Item                                            Value
==============================================  ====================================
IR limit at 1.25 times peak load                3 % for each rail
Same limit at the measured load                 3 % / 1.25 = 2.4 %
Tile share at the measured load                 0.4 % (2.8 mV at 0.7 V)
Top share at the measured load                  2.0 % (14.0 mV), bumps to tile and
                                                macro pins
==============================================  ====================================

Static drops add through the hierarchy and scale with the load, so 0.4 % and
2.0 % give 2.4 % at the measured load and 3.0 % at 1.25 times. The tile's share
is small because its drop from its own M6 pins is small. The top's share is
large because the thin M9 and the VDD bumps, each feeding about 4,500 um2,
dominate.

11. Test
========

11.1 Scan
---------

Every flop is scanned except those of the TAP, which holds test_mode during
scan. The SCAN_MODE instruction sets test_mode, which bypasses the reset
synchronizers so that the reset pins control the resets through the two
retiming stages that follow the bypass. scan_en
drives the test enable of every clock gate.

Each tile has eight chains, stitched in placement order and balanced within
2 %, so that the longest and shortest chain of a tile differ by at most 2 % of
the longest. At VC_DEPTH = 6 the tile holds about 4,150 flops (VC buffers of
4 x 6 x 136, four flit registers of 137 bits, eight running CRCs and the route
and credit state), so a chain holds about 520 flops and the balance allows
about 10 flops of difference.

The cluster has eight chains, scan_in[7:0] to scan_out[7:0], which start and
end on the west edge. Chain k runs in the order of the next table. A lockup
latch (transparent while clk is low) is placed at every tile boundary and at
every clock-domain change in a chain. The latches at tile boundaries are
instances of the cluster RTL, named as in the table. The top's scan script
places those inside the top segment, and a chain never ends on the first stage
of a synchronizer.

The top segment follows the tiles. The RTL already carries each chain from
scan_in[k] through the boundary latches and tiles to scan_out[k], so a top
segment ahead of tile 0 would change the input of u_lockup_c<k>_s0, which the
equivalence of netlist and RTL compares with scan_en low, and would end on
APB flops ahead of a clk latch in every mode. After the last latch only the
scan output, a port that the layout rewires, changes.

========  ===================================================================
Position  Chain k
========  ===================================================================
1         scan_in[k]
2         lockup latch u_lockup_c<k>_s0, then tile 0 chain k
3         u_lockup_c<k>_s1, tile 1 chain k
4         u_lockup_c<k>_s2, tile 2 chain k
5         u_lockup_c<k>_s3, tile 3 chain k
6         u_lockup_c<k>_s4, tile 7 chain k
7         u_lockup_c<k>_s5, tile 6 chain k
8         u_lockup_c<k>_s6, tile 5 chain k
9         u_lockup_c<k>_s7, tile 4 chain k
10        u_lockup_c<k>_s8, then top segment k, about 420 flops with its own
          lockup latch, then scan_out[k]
========  ===================================================================

A cluster chain holds about 420 + 8 x 520 = 4,580 flops, or 45.8 us of shift
at 100 MHz for each pattern. The chains as built, the test pin map and the
shift procedure are given in the scan test document.

11.2 Memory BIST
----------------

BIST runs March C- on all four macros in parallel, one operation a cycle, with
the elements of the next table. The TAP starts and reads it (the interface
specification gives the procedure).

=======  ==========  ==========
Element  Order       Operations
=======  ==========  ==========
1        up          w0
2        up          r0, w1
3        up          r1, w0
4        down        r0, w1
5        down        r1, w0
6        up          r0
=======  ==========  ==========

The run takes 10 x 256 = 2,560 operations, one a cycle. A start during the
clear waits for it, which gives at most 256 + 2,560 = 2,816 cycles and a few
cycles of pipeline, inside the bound of 3,000 core cycles from the synchronized
start to done.

12. Targets
===========

The targets that the testbench and sign-off measure are listed in the following
table.

===========================================  ============  =====================================
Target                                       Limit         Measured by
===========================================  ============  =====================================
Permutation throughput                       8,000 flits   testbench run workload, FIGURE
                                             per 1,000     permutation_flits_per_kcycle
                                             cycles
Header latency                               10 cycles     testbench run latency, FIGURE
                                                           header_latency_cycles
Credit to grant                              4 cycles      testbench run latency, FIGURE
                                                           credit_to_grant_cycles
BIST                                         3,000 cycles  testbench run mbist, FIGURE mbist_cycles
Tile utilization                             52 %          placement
Static IR drop at 1.25 times peak load       3 %           sign-off, shares of section 10
Skew                                         80 ps tile,   clock tree reports at SS and FF
                                             100 ps
                                             cluster
===========================================  ============  =====================================

13. Flow-control model checking
===============================

The credit flow and output-VC ownership are model-checked in a message model
and in a clock-edge model of the tile's VC state and the allocator. Both run at
the smallest size at which two requests meet on one output VC (two inputs or
two VCs, buffers of two, packets of one or two flits), and no counterexample
was found. The rules that the models had to fix are stated in this document,
as follows.

* Ownership of an output VC runs from the head grant to the tail grant, and a
  single-flit packet takes none (section 5.3).
* sa_req_more is set only for a flit of the same packet (section 5.3).
* The route state is released at the tail, so the next head waits for its own
  lookup (section 6).
* Every dropped flit returns one credit (sections 3.2 and 7.1).

The models leave out the route choice, the route-table banks, reset, APB, BIST,
the crossbar registers and fairness, which the testbench runs cover. Their
sizes, properties and results are given in the flow-control model checking
document.
