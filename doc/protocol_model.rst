.. ---------------------------------------------------------------------------
.. protocol_model.rst : model checking of credits and output-VC ownership
.. ---------------------------------------------------------------------------

==================================
Floe-SW flow-control model checking
==================================

1. Models
=========

The flow-control and ordering rules of the cluster are checked in two Murphi
models, run by ``make model`` (Rumur, outside CI). Both are built at the
smallest size at which two requests meet on one output VC. The first treats
every transfer as a message. The second steps the tile's VC state and the
allocator clock edge by clock edge.

The following table lists the models and their sizes.

=====================  =========================================  ==========  ========
Model                  Size                                       States      Run time
=====================  =========================================  ==========  ========
credit_messages        2 inputs, 1 output, 1 VC, buffers of 2,    470,376     5 s
                       packets of 1 or 2 flits
allocation_two_tiles   2 tiles, 1 VC, buffers of 2, partner       21,540      3 s
                       depth 2, packets of 1 or 2 flits
allocation_two_vcs     1 tile, 2 VCs, otherwise as above          100,988     20 s
=====================  =========================================  ==========  ========

The state counts and run times are those of ``make model`` on two threads.

2. Properties
=============

Every model checks the following, and Rumur also fails on a state in which no
rule can fire (deadlock):

* no VC buffer, partner buffer or credit counter overflows, and no credit
  counter passes its partner's depth;
* credits are conserved on each link and VC (the message model counts every
  flit and credit in flight);
* packets never interleave on an output VC, and each input's packets arrive
  in order at the partner;
* the pipeline model also checks that the tile sends exactly the flit that
  the allocator granted, and that no grant reaches an empty VC.

3. Message model
================

A link partner sends flits against its credits into the input VC buffer. A
packet whose route entry is invalid is dropped at ingress flit by flit, and
each dropped flit returns its credit like a read. The allocator grants a head
only to a free output VC and a body or tail only to the owner of the VC, and
needs a credit. A packet whose hop count is zero is dropped at egress, and
each dropped flit returns its credit to the allocator as a refund. The
downstream partner frees slots in any order of events and returns one credit
per slot.

4. Pipeline model
=================

Each rule firing is one clock edge, with all the choices of that cycle made
together: the winning request of the output, what each link partner sends,
which pending route lookup answers, and which partner VC frees a slot. The
model holds the rx input register, the VC buffers with their route state, the
grant register, the ownership table, the credit counters, the registered
rx_credit and the partner's credit return. Requests are combinational from
the buffer and the rx input register, so a flit can be granted one edge after
its capture. The tile pops a flit one edge after its grant. In that cycle its
request outputs still describe the granted flit, so the allocator reads a VC
granted at the previous edge as its second flit: valid only with
``sa_req_more``, with the tail flag of ``sa_req_tail2``, and never a head.

5. Decisions
============

The following rules had to be fixed to write the models, and the
specification states each of them:

* ownership of an output VC is taken by a head grant and released by the
  tail grant, and a single-flit packet takes none;
* ``sa_req_more`` is set only when the second flit belongs to the same packet
  as the front flit;
* the route state of a VC is released when its tail leaves the buffer, so the
  next head waits for its own lookup;
* a dropped packet, at ingress or at egress, returns one credit per flit.

6. Results
==========

No counterexample was found with the rules above. Each property was seen to
fail on a deliberately broken copy of a model, as the next table shows.

==========================================  ==================================
Change to the model                         Result
==========================================  ==================================
ownership released at the head grant        head inside another packet
no refund for a flit dropped at egress      deadlock
previous grant ignored by the allocator     tile sent another flit than the
                                            one granted
==========================================  ==================================

7. What the models leave out
============================

Both models have one output port, so the route choice between primary and
alternate ports, ``sa_req_port`` and the route-table banks are not modelled,
and a route state that is never released goes unseen (the single output makes
the stale route correct). A second output made the message model exceed five
minutes. Two tiles with two VCs each did not finish in five minutes, so the
pipeline model runs as two tiles with one VC and as one tile with two VCs.
Reset, the APB path, BIST and the crossbar's pipeline registers are not
modelled. Round-robin is replaced by a free choice among eligible requests,
so fairness is not checked, only safety and deadlock freedom.
