RXU interface
=============

RXU receives packets from the four links of the tile's mesh router, writes each packet into a slot of a receive buffer in the scratchpad, and returns credits to the sender as credit messages. Software sets up the receive descriptors over the configuration ring. This document gives everything that is seen at the ports of ``rxu_top`` and of its partitions, and in the register map. Times are in cycles of ``clk`` (888.9 ps) unless stated otherwise.

Top ports
---------

``<i>`` is the link (0 north, 1 east, 2 south, 3 west of the router) and ``<j>`` the scratchpad bank. Directions are seen from RXU.

================================ ===== ======= ============ ==================================================
Port                             Dir   Width   Clock        Use
================================ ===== ======= ============ ==================================================
``clk``                          in    1                    main clock, 1.125 GHz
``rst_n``                        in    1       async        main reset, active low
``clk_ring``                     in    1                    configuration ring clock, 250 MHz
``rst_ring_n``                   in    1       async        ring reset, active low
``rtr<i>_flit``                  in    256     ``clk``      link flit
``rtr<i>_valid``                 in    1       ``clk``      flit valid
``rtr<i>_credit``                out   1       ``clk``      one link credit returned to the router
``rtr_cmsg_data``                out   64      ``clk``      credit message
``rtr_cmsg_valid``               out   1       ``clk``      credit message valid
``rtr_cmsg_ready``               in    1       ``clk``      router takes the credit message
``spm<j>_addr``                  out   12      ``clk``      word address within bank ``j``
``spm<j>_data``                  out   256     ``clk``      write data
``spm<j>_valid``                 out   1       ``clk``      write request
``spm<j>_ready``                 in    1       ``clk``      scratchpad takes the write
``ring_in_valid``                in    1       ``clk_ring`` ring frame valid, from the previous node
``ring_in_frame``                in    96      ``clk_ring`` ring frame
``ring_out_valid``               out   1       ``clk_ring`` ring frame valid, to the next node
``ring_out_frame``               out   96      ``clk_ring`` ring frame
``scan_en``                      in    1                    scan shift enable, 0 in functional mode
``test_mode``                    in    1                    test mode, 0 in functional mode
``scan_in``                      in    108                  scan chain inputs
``scan_out``                     out   108                  scan chain outputs
================================ ===== ======= ============ ==================================================

Every synchronous input is sampled and every output launched on the rising edge of its clock. The budgets in the table below are counted from the mean clock arrival at the registers that the ports meet, which is the reference edge for the router, the scratchpad and the ring. The router and the scratchpad are timed against that edge, so the latency of RXU's own clock tree is not part of their budgets.

================== =========================== =========================
Interface          Input valid after the edge  Output valid after the edge
================== =========================== =========================
router link        360 ps                      360 ps before the next edge
credit messages    360 ps                      360 ps before the next edge
scratchpad         440 ps                      440 ps before the next edge
ring               1.6 ns                      1.6 ns before the next edge
================== =========================== =========================

The scan ports are used only in shift mode (``scan_en`` and ``test_mode`` at 1), in which both clock ports carry the tester's 100 MHz shift clock.

Packets
-------

A packet is 4 to 32 flits of 256 bits on one link. Its first flit (the head flit) carries the header in bits 63:0, and the rest of the head flit is payload. The whole packet, head flit included, is written to the scratchpad, so the consumer sees the header.

========= ======== ================================================================
Bits      Field    Meaning
========= ======== ================================================================
7:0       tag      receive descriptor, 0 to 255
23:8      seq      sequence number, modulo 2^16
29:24     length   flits in the packet, head flit included; 4 to 32 are legal
63:30     (free)   carried to the scratchpad, not read by RXU
========= ======== ================================================================

A packet with an illegal length still occupies the link. It is ``length`` flits long for a length of 1 to 63, and one flit long for a length of 0. The lane drops it in its header decoder and counts it under ``LENGTH``. It takes no context and sends no allocation request, and its flits are discarded as they arrive, so it never delays another packet.

Link flow control
-----------------

Each link is credit based. The router sends a flit (``rtr<i>_valid`` high) only while it holds a credit, and each flit spends one. Each cycle in which ``rtr<i>_credit`` is high gives the router one credit. Both sides start from zero credits after a main reset. After the reset and the sweep (see Resets) the lane returns its initial credits, one per cycle.

The lane keeps the router's outstanding credits (credits returned less flits received) at or below both the free staging flit slots and four times the free packet contexts plus the flits still due for the packet in progress. Four flits is the shortest legal packet, so every head flit that the router can send finds a free context. After a reset, with every context and slot free, the lane returns ``min(512, 4 * IN_FLIGHT)`` credits. A lane returns credits while both bounds allow, so at rest the router holds ``min(512, 4 * IN_FLIGHT)`` credits. While a packet is in progress its flits still due come on top, so the router can hold up to ``4 * IN_FLIGHT + 62`` credits (never more than 512) right after the head flit of a 63-flit illegal packet, and up to ``4 * IN_FLIGHT + 31`` with legal packets, when a 32-flit packet is dropped at allocation after its head flit alone has arrived and its context is freed with 31 flits still due.

Packets on one link arrive whole and in order. After a main reset the router discards the rest of any packet that the reset cut, flits still on their way through the mesh included, and the first flit that it sends on each link is a head flit. The lane treats the first flit that it receives after a reset as a head flit.

Descriptors
-----------

Each of the 256 descriptors defines a circular receive buffer of ``2^slots_log2`` slots in the scratchpad. Scratchpad addresses are 14-bit word addresses, a word being 32 bytes. Flit ``k`` (the head flit is flit 0) of a packet with sequence number ``s`` is written to word ``(base + (s mod 2^slots_log2) * 2^pitch_log2 + k * stride) mod 2^14``. Bits 1:0 of the word address select the scratchpad bank and bits 13:2 give ``spm<j>_addr``.

A descriptor also holds a head (the next sequence number expected in order), the credits due to the sender and not yet posted, and a 64-bit completion bitmap indexed by ``seq mod 64``. Its enable and a one-bit generation are held in registers that the main reset clears, so after a main reset every descriptor is disabled.

Window, allocation and drops
----------------------------

The lane asks the descriptor partition for an allocation for every legal packet, in the order in which the packets arrived on its link. The offset of a packet is ``(seq - head) mod 2^16``.

=================================== ============================= =====================
Condition at allocation             Outcome                       Counter
=================================== ============================= =====================
descriptor disabled                 dropped                       ``DISABLED``
offset 0 to 63                      granted, written to its slot
offset 64 to 32767                  waits and retries             (``RETRY`` at the limit)
offset 32768 to 65535 (behind)      dropped                       ``BEHIND``
=================================== ============================= =====================

A packet that waits stays in its lane's staging and asks again after at least 16 cycles. Its 32nd request is its last, and if that one also finds the packet outside the window the packet is dropped and counted under ``RETRY``. A lane serves its packets in arrival order, so a waiting packet holds back the packets behind it on the same link until it is granted or dropped. A conforming sender never causes a wait, because it holds only 64 credits.

A dropped packet writes nothing to the scratchpad and sends no completion. Its staging slots and its context are freed.

The head used by allocation can lag the completion pipeline's by up to four cycles. A packet that is up to four cycles behind the head can then be granted, and its completion is counted under ``LAPPED`` or ``WINDOW`` (Completion, head and credits) and changes nothing. Such a packet is a duplicate from the sender's point of view.

Completion, head and credits
----------------------------

A granted packet is written word by word, in flit order, and the lane reports its completion once the scratchpad has taken every one of its words. A completion carries the generation that the grant gave.

================================================= ======================== ==============
Condition at completion                           Outcome                  Counter
================================================= ======================== ==============
generation differs from the descriptor's          nothing changes          ``STALE``
offset 64 or more, ``d + 63 >= 2^slots_log2``     nothing changes          ``LAPPED``
offset 64 or more, otherwise                      nothing changes          ``WINDOW``
bit ``seq mod 64`` already set                    nothing changes          ``DUPLICATE``
otherwise                                         bit set, head advanced
================================================= ======================== ==============

The conditions are checked from the top row down. ``d`` is the completion's lag ``(head - seq) mod 2^16``, with the head as the completion pipeline has it when the completion is checked, after every older operation. A completion of the current generation at an offset of 64 or more is always behind the head, since its grant found it in a window that never runs ahead of the completion pipeline's. It is counted under ``LAPPED`` when the next lap of its slot, ``seq + 2^slots_log2``, has entered the window ``head`` to ``head + 63``, so that a packet of that lap could have been granted and written into the slot. Otherwise, with ``1 <= d <= 2^slots_log2 - 64``, it is counted under ``WINDOW``. With 64 slots (``slots_log2`` = 6) every such completion is counted under ``LAPPED`` and ``WINDOW`` is never counted for a completion of the current generation. For example, with 256 slots, a completion of sequence number 1000 is counted under ``WINDOW`` at a head of 1192 (``d`` = 192) and under ``LAPPED`` at a head of 1193 (``d`` = 193), where its next lap 1256 is at ``head + 63``.

While the bit at the head is set, the head advances by one and that bit clears, all in the same update, and each step adds one credit to the credits due. A credit message is then posted when the credits due reach the descriptor's threshold, or when the posting queue is empty. Credits due stay in the descriptor until a message carries them, so no credit is ever lost. When the posting queue is full the completion still takes effect and the credits due are kept. Whenever an update leaves credits due without posting them, below the threshold too, the descriptor is marked as having a post pending. Pending posts are sent in round-robin order of tags. Credits left below the threshold never hold a sender back, since it still holds the rest of its 64, so they are posted only in cycles in which the posting queue is empty and no completion or ring access waits. After a post that found the queue full, pending posts share the completion slots with the completions until none is left. So a stalled credit-message output never stops reception, and the last credits of a stream are posted once the unit is quiet.

Credit message
--------------

======== ========= ===================================================
Bits     Field     Meaning
======== ========= ===================================================
7:0      node      the sender's node number from the descriptor (bit 7 is 0)
15:8     tag       descriptor
23:16    count     credits returned, 1 to 64, up to 127 for a sender that sends more than its credits
39:24    head      the descriptor's head after this update
63:40    (zero)
======== ========= ===================================================

``rtr_cmsg_valid`` stays high, with the message unchanged, until the cycle in which ``rtr_cmsg_ready`` is high. The router may hold ``rtr_cmsg_ready`` low for any time. The sum of the counts sent for a descriptor since its enable, less the 64 initial credits, equals the number of head advances since that enable.

Enable and disable
------------------

An enable sets the descriptor's head from the ring write, clears its bitmap, flips its generation, sets the credits due to 64 and posts them. If the tag is enabled again while its previous enable's credits are still due, one message of 64 serves both enables. It is rejected, with no change, if the descriptor is already enabled. The enable disables the descriptor at once, so that it grants nothing new, then waits until every packet granted under the old generation has completed, and then runs as one operation of the completion pipeline. Its ring response is returned after that operation. So no old packet can write a slot of the new buffer or complete in it, however often the descriptor is re-enabled.

An allocation request for the tag is checked either before the enable has run, and the packet is then dropped and counted under ``DISABLED``, or after it, against the new head and generation and for the new buffer. It is never checked against the head or the generation of the previous enable: the enable writes the new head before the tag counts as enabled again, so a request that still reads the previous head finds the tag disabled. At the ports, with no other allocation request in the descriptor partition, no ring access to the static fields and no other credit message queued or at the output, a packet whose head flit is received (``rtr<i>_valid`` high) six cycles or less before the enable's credit message is first valid (``rtr_cmsg_valid``), or later, is checked under the new enable, and one received seven cycles or more before it is dropped. Other traffic can only delay the check or the credit message, so a packet received six cycles or less before the enable's credit message, or later, is always checked under the new enable. The packets of one link are checked in their arrival order, so once one of them has been checked under the new enable no later packet of the tag on that link is dropped as ``DISABLED`` until the next disable.

A disable clears the enable at once. Packets already granted still complete and update the bitmap and head, and later packets for the descriptor are dropped and counted under ``DISABLED``.

Two rules bind software and senders, since nothing at the descriptor can tell the packets apart. A sender never sends a sequence number again while an earlier copy of it may still be in flight, because a late copy granted in the window can overwrite the slot of the next lap. An enable after a disable loads the head with the sender's next sequence number, and the sender sends nothing more under the old enable, because a packet of the old stream that waits in a lane could otherwise land in the new window. The slot count must cover the 64-packet window plus the consumer's lag, since RXU does not protect slots that the consumer has not read yet.

A sender that breaks the first rule is not stopped, and it gets the following outcome. Each copy is allocated on its own, so a copy that arrives while another copy is in flight can be granted in the window as well. Its words are written to its slot whenever the scratchpad takes them. If by then the head has passed the sequence number and the packet of the next lap in that slot has been written, the copy overwrites that packet, which still completes as usual. The first copy to complete updates the descriptor. Each later one changes nothing and is counted on its own lane, under ``DUPLICATE`` while the bit is still set, and under ``LAPPED`` or ``WINDOW`` by the rule of Completion, head and credits once the head has passed the sequence number. The copy completes under ``LAPPED`` when its slot's next lap had entered the window by then. A packet of a later lap can only be granted once its sequence number has entered the window, and the copy's words are all written before the copy completes, so every copy that overwrites such a packet is counted under ``LAPPED``, and a copy counted under ``WINDOW`` overwrote nothing. ``LAPPED`` also counts a copy whose next lap was in the window but not yet granted or written, so it means that the copy could have overwritten a packet, not that it did. This holds while the head has moved at most ``2^16 - 64`` past the sequence number, and beyond that the sequence space aliases (the RXU plan, section Lapped completions). No other tag and no other slot change, nor the tag's head, bitmap, credits due and generation. The ``LAPPED`` and ``WINDOW`` counts on the copy's lane are the breach's only trace at the ports.

Ring
----

The ring is a chain of nodes on ``clk_ring``. Each node registers the frame from its predecessor and passes it on in the next cycle, so a node adds one cycle. The ring master sends requests and receives responses at the end of the chain. A frame has these fields.

======== ========= ==================================================================
Bits     Field     Meaning
======== ========= ==================================================================
95       response  0 request, 1 response
94       write     1 write, 0 read
93:92    status    response only: 0 ``OK``, 1 ``RESET``, 2 ``REJECT``, 3 ``BUSY``
91:85    hops      nodes still to pass before the addressed node in a request, 0 in a response
84:80    (zero)
79:64    address   register address
63:0     data      write data in a request, read data in a response, 0 in every response but that of a read answered ``OK``
======== ========= ==================================================================

A node forwards every response unchanged, and every request with ``hops`` above 0 with ``hops`` less one. A request with ``hops`` of 0 is for this node, which takes it off the ring (``ring_out_valid`` is low in that cycle). If the node already has an access in progress, it answers at once with ``BUSY`` in the same cycle. Otherwise it carries the access over to ``clk``. Once it has the result, it sends the response, with the request's write bit and address, in the first cycle in which no frame comes from the predecessor. A node has at most one access in progress.

Access outcomes
---------------

A read of DESC_LOW or DESC_HIGH takes one cycle of both static SRAMs. A write of either takes two cycles of both and is answered in the second, because it also writes the copy of ``slots_log2`` in the high static word (Register map). At the descriptor partition's ports ``cfg_rsp_valid`` is high five cycles after ``cfg_req_valid`` for a static read and for a static write.

An access caught by a reset of either domain ends with ``RESET`` or with no response, and is never repeated or lost without trace.

* A main reset during an access ends it with a ``RESET`` response. A write of static fields may or may not have taken effect, and that includes the copy of ``slots_log2``, so software writes both static words of the tag again. Enables are cleared by the main reset in any case.
* A ring reset during an access clears the ring side of the node at once, and the response is lost. The main side keeps the access until the descriptor partition has answered, and records its outcome in ``LAST_ACCESS``. Until the main side is idle again the node answers every request for it with ``BUSY``. Software that reset the ring reads ``LAST_ACCESS`` to learn whether its last write took effect.
* A request that reaches the node at the first rising edge of ``clk_ring`` after ``rst_n`` falls is answered ``RESET``. A request that reaches it later during the main reset or its sweep is held, without a ``BUSY`` answer, and the access starts once the main side is ready.

Register map
------------

Registers are 64 bits wide. ``t`` is a tag and ``l`` a lane. Bits that the table does not name read as 0 and are ignored on a write. DESC_LOW and DESC_HIGH hold no defined value, unnamed bits included, until the tag's static words are first written. An access to an address outside the map, a write to a read-only register, or a field value outside its range is answered with ``REJECT`` and changes nothing.

=================== ============ ====== =============================================================
Address             Name         Access Fields
=================== ============ ====== =============================================================
``0x0000 + t``      DESC_LOW     RW     13:0 base, 19:16 slots_log2 (6 to 12), 27:24 pitch_log2 (0 to 13), 45:32 stride
``0x0100 + t``      DESC_HIGH    RW     6:0 node, 22:16 threshold (0 to 64)
``0x0200 + t``      DESC_CTRL    RW     write: 0 enable (1 enable, 0 disable), 31:16 head. Read: 0 enable, 1 generation, 2 post pending, 31:16 head, 46:40 credits due
``0x0300 + t``      DESC_BITMAP  RO     63:0 completion bitmap
``0x0400 + 8l + k`` ERR_COUNT    RW     31:0 count of error ``k`` on lane ``l``; a write of any value clears it
``0x0800``          UNIT_STATUS  RO     0 main side ready
``0x0801``          LAST_ACCESS  RO     15:0 address, 16 write, 18:17 status, 31:24 count of the accesses that the descriptor partition answered, ``REJECT`` included, modulo 256
=================== ============ ====== =============================================================

A threshold of 0 or 1 posts at every head advance. The static fields can be written while the descriptor is enabled, but the effect on packets already in flight is undefined, and that includes the split of their completions between ``LAPPED`` and ``WINDOW``.

The descriptor partition keeps a copy of ``slots_log2`` in bits 51:48 of the high static word, because its completion pipeline reads only that word. Every write of DESC_LOW or DESC_HIGH writes the copy from ``slots_log2`` as the low word then holds it. The copy is not a field of DESC_HIGH, so its bits read as 0 and are ignored on a write.

The error counters saturate at ``0xFFFFFFFF``.

==== ============ ====================================================
k    Name         Counts
==== ============ ====================================================
0    BEHIND       packets dropped at allocation, behind the head
1    DISABLED     packets dropped at allocation, descriptor disabled
2    LENGTH       packets dropped by the header decoder, illegal length
3    RETRY        packets dropped at the retry limit
4    STALE        completions with a stale generation
5    WINDOW       completions behind the head whose slot's next lap had not entered the window
6    DUPLICATE    completions whose bit was already set
7    LAPPED       completions behind the head whose slot's next lap had entered the window
==== ============ ====================================================

``LAST_ACCESS`` is updated when the descriptor partition answers an access, reads of ``LAST_ACCESS`` and ``UNIT_STATUS`` aside.

Resets
------

``rst_n`` resets the main domain and ``rst_ring_n`` the ring domain. Each is asserted asynchronously and released through a two-stage synchronizer in its own domain.

================================ ===========================================================================
Case                             Outcome
================================ ===========================================================================
main reset alone                 every packet in flight is dropped, contexts and queues are cleared, every descriptor is disabled and its bitmap and head cleared in a sweep of 128 cycles after the release. Static fields are kept, error counters are cleared and ``LAST_ACCESS`` reads 0. Ring accesses are answered or held as under Access outcomes.
ring reset alone                 the ring node returns to idle, an access in progress is handled as under Access outcomes, and the main side keeps running.
both                             as a main reset, and the ring node idle.
================================ ===========================================================================

A main reset takes effect at the second rising edge of ``clk`` after ``rst_n`` falls, or at the third when ``rst_n`` falls late in a cycle. The outputs can still carry transfers up to that edge, and the router sets its link credits to zero at the third edge. From that edge, during the reset and the sweep, no lane returns a link credit, ``rtr_cmsg_valid`` and every ``spm<j>_valid`` stay low, and any flit that the router sends is discarded. Once the sweep is over ``UNIT_STATUS`` reads 1 and the ring node's main side is ready, so an access that arrives then is served. The lanes return their first link credit in the cycle that starts at the 133rd rising edge of ``clk`` after the first one that samples ``rst_n`` high, and then their initial credits one per cycle.

Scratchpad port
---------------

Each bank ``j`` takes one write per cycle. ``spm<j>_valid`` stays high, with address and data unchanged, until the cycle in which ``spm<j>_ready`` is high. The scratchpad may hold ``spm<j>_ready`` low for any time. On each bank, the words of one packet are written in flit order and the packets from one link in their arrival order. Words on different banks, and packets from different links, are written in any order, so a packet's words can reach the scratchpad out of order when a bank is busy. When several links have words for one bank, the bank serves them in round-robin order.

RXU takes one flit per cycle on every link, four in all, for packets of four flits or more, when the scratchpad is ready in every cycle and the words of the four links fall evenly on the banks. Two layouts of the receive buffers give that, with the senders keeping to their credits:

* a bank per link: every descriptor used by link ``i`` has stride 4 and a base on bank ``i``, so that each link writes a bank of its own, with packets of any legal length;
* stride 1 across the banks: base and slot pitch (``2^pitch_log2`` words) are multiples of 4 and every packet's length is a multiple of 4, so that each packet writes banks 0, 1, 2, 3 in turn, from any mix of links and tags.

Other layouts can give one bank more than a quarter of the words, and then the rate is that bank's share. After the scratchpad has been slow, a lane drains the flits that it has staged while its link keeps sending, and the rate comes back to four flits per cycle.

Orders at shared resources
--------------------------

================================================ ======================================================================
Requests that meet                               Outcome
================================================ ======================================================================
two completions of one tag in consecutive cycles each sees the other's update, in the order in which the pipeline took them
completion and enable of one tag                 ordered by the completion pipeline. The enable waits for every packet granted under the old generation, so a completion after it is always of the new generation.
ring access and allocation                       a ring read of the static fields takes one cycle of both static SRAMs and a ring write two, and allocation and completion wait those cycles
several completion queues at once                round-robin over the four lanes, the ring and the pending posts
two lanes on one scratchpad bank                 round-robin per bank, one word per cycle
read and write of one register-file word          the read returns the old contents. The pipeline forwards every update between its read and its write, so the order is never visible at the ports.
================================================ ======================================================================

Partition ports
---------------

Every partition port is registered inside the partition next to its pin, scan and clock ports aside. A handshake across the top therefore takes three cycles to answer, and every flow between partitions is under credits.

Lane (``rxu_lane``)
~~~~~~~~~~~~~~~~~~~

=========================== ====== ===== ======================================================
Port                        Dir    Width Use
=========================== ====== ===== ======================================================
``clk``, ``rst_n``          in     1     clock and synchronous reset
``link_flit``               in     256   from ``rtr<i>_flit``
``link_valid``              in     1     from ``rtr<i>_valid``
``link_credit``             out    1     to ``rtr<i>_credit``
``alloc_ready``             in     1     descriptor partition out of reset and past the sweep
``alloc_req_valid``         out    1     allocation request
``alloc_req_tag``           out    8
``alloc_req_seq``           out    16
``alloc_req_ctx``           out    6     context number
``alloc_req_last``          out    1     the packet's last request before the retry limit
``alloc_err_len``           out    1     a packet dropped for its length
``alloc_gnt_valid``         in     1     grant
``alloc_gnt_ctx``           in     6
``alloc_gnt_kind``          in     2     0 granted, 1 wait, 2 drop
``alloc_gnt_addr``          in     14    word address of flit 0
``alloc_gnt_stride``        in     14
``alloc_gnt_gen``           in     1
``done_valid``              out    1     completion
``done_tag``                out    8
``done_seq``                out    16
``done_gen``                out    1
``done_credit``             in     1     a completion queue entry freed
``xbar_valid``              out    1     one word for the crossbar
``xbar_addr``               out    14
``xbar_data``               out    256
``xbar_ctx``                out    6
``xbar_credit``             in     1     an entry of the lane's FIFO in the top freed
``xbar_acc_valid``          in     4     bit ``j``: bank ``j`` took a word of this lane
``xbar_acc_ctx``            in     24    bits ``6j+5:6j``: the context of that word
``scan_en``, ``test_mode``  in     1
``scan_in``, ``scan_out``   in/out 16
=========================== ====== ===== ======================================================

A lane has at most four allocation requests without a grant, and at most four completions that the descriptor partition has not freed. It holds four credits for its FIFO in the top.

Descriptor partition (``rxu_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane ports are gathered into vectors, lane ``l`` at the ``l``-th field.

=========================== ====== ===== ======================================================
Port                        Dir    Width Use
=========================== ====== ===== ======================================================
``clk``, ``rst_n``          in     1
``alloc_ready``             out    1     out of reset and past the sweep
``alloc_req_valid``         in     4
``alloc_req_tag``           in     32
``alloc_req_seq``           in     64
``alloc_req_ctx``           in     24
``alloc_req_last``          in     4
``alloc_err_len``           in     4
``alloc_gnt_valid``         out    4
``alloc_gnt_ctx``           out    24
``alloc_gnt_kind``          out    8
``alloc_gnt_addr``          out    56
``alloc_gnt_stride``        out    56
``alloc_gnt_gen``           out    4
``done_valid``              in     4
``done_tag``                in     32
``done_seq``                in     64
``done_gen``                in     4
``done_credit``             out    4
``cmsg_valid``              out    1     credit message to the top's output
``cmsg_data``               out    64
``cmsg_credit``             in     1     an entry of the top's credit-message buffer freed
``cfg_ready``               out    1     ready for ring accesses
``cfg_req_valid``           in     1     one-cycle access request
``cfg_req_write``           in     1
``cfg_req_addr``            in     16
``cfg_req_data``            in     64
``cfg_rsp_valid``           out    1     one-cycle response
``cfg_rsp_status``          out    2
``cfg_rsp_data``            out    64
``scan_en``, ``test_mode``  in     1
``scan_in``, ``scan_out``   in/out 20
=========================== ====== ===== ======================================================

The descriptor partition holds four credits for the top's credit-message buffer. The ring node sends a new request only after the response to the last one.
