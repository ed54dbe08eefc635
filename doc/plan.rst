RXU plan
========

RXU is the message receive unit of a compute tile. It sits between the tile's mesh router and its scratchpad, takes one 256-bit flit per cycle from each of the router's four links at 1.125 GHz, and writes every packet into a slot of a circular receive buffer in the scratchpad. Packets of one descriptor can arrive out of order, on any link, within a 64-packet window. When the slots at the head are complete, the head moves on and credits go back to the sender in credit messages. Software sets up the 256 receive descriptors over the tile's configuration ring.

This document is the specification of the design: its units and pipelines, memories, clocks, resets and modes, floorplan, clock distribution and budgets, power grid and scan. What is seen at the ports and in the registers is in the RXU interface document, which is part of this specification. The results of the protocol models are in the RXU protocol models document.

Levels
------

The design has two levels. Four instances of the lane partition and one descriptor partition are hardened blocks inside a top that holds the crossbar, the credit-message output and the ring node.

================ ============== ============================ ====================================================
Level            Module         Instances                    Macros
================ ============== ============================ ====================================================
lane             ``rxu_lane``   ``u_lane0`` to ``u_lane3``   4 x ``fakeram_256x128``
descriptor       ``rxu_desc``   ``u_desc``                   2 x ``fakeram_256x64``, 4 x ``fakeregfile_128x64``
top              ``rxu_top``                                 the five partitions
================ ============== ============================ ====================================================

Lane ``i`` serves router link ``i`` (0 north, 1 east, 2 south, 3 west of the router). ``IN_FLIGHT``, the number of packet contexts per lane, is a parameter of ``rxu_lane`` taken from ``rxu_pkg::LANE_IN_FLIGHT`` and never overridden at an instance. Its value is set from the first synthesis, within 16 to 48, to bring the lane nearest 22,000 cells (see Sizes).

Lane partition
--------------

A lane takes the packets of one router link, keeps their flits in a staging memory of 512 flits and writes each granted packet, word by word and in arrival order, to the crossbar. It asks the descriptor partition for an allocation per legal packet, holds the grant in a context table, counts the accepts that come back from the scratchpad ports and reports each completed packet. The lane is built from four modules.

======================= =================================================================
Module                  Contents
======================= =================================================================
``rxu_lane``            reset register, staging SRAMs and their bank multiplexers
``rxu_lane_input``      link pin registers, header decoder, held head flit, link credits
``rxu_lane_context``    context table, requests and retries, accept counting, completions
``rxu_lane_output``     output cursor, staging reads, scatter addresses, crossbar port
======================= =================================================================

Every partition input goes straight into a register and every output comes straight from one, the scan ports aside. ``rst_n`` is registered at the pin as well, and every other register uses that copy as a synchronous reset.

Pipeline
~~~~~~~~

The table follows a head flit through a lane with nothing else in it. Cycle 1 is the cycle in which the head flit is valid at ``link_flit``, and each row names the registers loaded at the end of that cycle.

===== ========================================================================= ==================
Cycle Lane registers loaded at the end of the cycle                              Where
===== ========================================================================= ==================
1     flit and valid input registers                                             lane
2     header decoded, staging write, held head flit, context taken, request      lane
      register (``alloc_req_*``)
3-6   request queue, arbiter, static reads, window check, grant register         descriptor
7     grant input registers                                                      lane
8     held head flit and its scatter address into the word queue, staging read   lane
      of flit 1 issued
9     lane output register (``xbar_*``), staging data of flit 1 into the queue   lane
10    lane output register loaded with flit 1                                    lane
===== ========================================================================= ==================

So ``xbar_valid`` rises in cycle 10, nine cycles after the head flit was at the pin. Flit ``k`` of the packet follows ``k`` cycles later as long as it arrived on time, and the next packet's flit 0 follows the last flit of this one with no gap once its grant is in.

In steady state every flit takes the same four steps, one cycle apart.

========== ===================================================================
Step       Action
========== ===================================================================
read       cursor issues the staging read, address and enable at the SRAM
capture    SRAM data of the bank read last cycle is written into the word queue
pop        queue head is loaded into the output register when a crossbar credit is free
out        ``xbar_valid`` is high at the lane's pin
========== ===================================================================

Input stage and header decoder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input registers take ``link_flit`` and ``link_valid`` every cycle. A flit counts only once ``alloc_ready`` has been seen high after reset, so flits during the reset and the sweep are discarded. The decoder keeps the number of flits still due for the packet in progress. When that number is zero the flit is a head flit, so the first flit after reset is always one.

================= ============================== ===================================================
Length field      Flits on the link              Lane action
================= ============================== ===================================================
0                 1                              discarded, ``alloc_err_len`` pulses
1 to 3            1 to 3                         discarded, ``alloc_err_len`` pulses once
4 to 32           4 to 32                        staged, context taken, request sent
33 to 63          33 to 63                       discarded, ``alloc_err_len`` pulses once
================= ============================== ===================================================

``alloc_err_len`` is registered and pulses in cycle 3 of the illegal packet. An illegal packet writes nothing to staging and takes no context.

Link credits
~~~~~~~~~~~~

The lane keeps the router's outstanding credits (``O``, credits returned less flits received) within two bounds.

* Staging: ``O`` plus the flits in staging must stay at or below 512.
* Contexts: ``O`` must stay at or below four times the free contexts plus the flits still due for the packet in progress (``D``).

We count a credit as outstanding from the cycle in which the lane decides to return it, and a flit as received in the cycle in which it sits in the input register. Both counts are early, so the lane's ``O`` never falls below the router's.

The lane keeps two demands. The staging demand is ``O`` plus the staging occupancy. The context demand is ``O + 4 * used - D``, where ``used`` is the number of contexts in use. A credit may be returned when the staging demand is below 512 and the context demand below ``4 * IN_FLIGHT``. Arriving flits never raise either demand. A legal flit moves one count from ``O`` to the occupancy, and a head flit of length ``L`` changes the context demand by ``4 - L``, which is never positive. Freed slots and contexts lower the demands. Only returned credits raise them, by one each. So the lane registers both demands every cycle and compares last cycle's value, plus the credit returned in that cycle, against the limit. That keeps the adders off the credit decision. The result is at most one cycle more conservative than an exact count.

A drop at allocation can run ahead of its own flits. The cursor adds the dropped packet's length to the read pointer as soon as it sees the drop, and with a router that sends each flit as soon as it holds a credit only a few of the packet's flits may have arrived by then. The write pointer is then up to 31 slots behind the read pointer, and the 10-bit difference, with ``O`` added, reads 993 or more. A wrapped staging demand counts as room:

.. code-block:: systemverilog

   assign staging_wrapped = staging_last[10] | (staging_last[9] & staging_last[8]);
   assign staging_room = staging_wrapped | (link_credit ? (staging_last < 511) : (staging_last < 512));

The rule is exact because the two ranges never meet. A true staging demand is at most 512, which has bit 9 alone of bits 10 to 8. While a drop runs ahead of its flits, the difference is 993 to 1,023 (the read pointer is at most 31 slots ahead, since a dropped packet has at most 32 flits and its head is written in cycle 2), and ``O`` adds 0 to ``4 * IN_FLIGHT + 62``, so the demand lies between 993 and 1,277 at ``IN_FLIGHT`` = 48 (an illegal packet writes nothing, so with drops the most is ``4 * IN_FLIGHT + 31`` and the demand at most 1,246). Every value from 768 to 2,047 has bit 10 set or bits 9 and 8 both set.

A wrapped demand means that the read pointer has passed every written flit, so staging holds nothing live, and the flits still to come from the dropped packet go to slots that nothing reads. Only the context bound then limits the credits, and that is enough: the interface specification's staging bound asks for ``O`` of at most 512, and the context bound keeps ``O`` at or below ``4 * IN_FLIGHT + 62``, which is 126, 190 and 254 at ``IN_FLIGHT`` = 16, 32 and 48, the sizes that the package allows. The demand stops being wrapped in the cycle after the dropped packet's last flit is written, with the occupancy at 0, and the usual rule takes over from there. Without the rule the lane would take the wrapped value as a full staging memory and return no credit, so the rest of the packet would never come (Design review, case J0).

After reset and the sweep the lane returns ``min(512, 4 * IN_FLIGHT)`` credits, one per cycle (128 at ``IN_FLIGHT`` = 32). While a packet is in progress its flits still due raise the context bound, so the router can hold more than that. The most is ``4 * IN_FLIGHT + 62``, right after the head flit of an illegal packet of 63 flits, or ``4 * IN_FLIGHT + 31`` with legal packets only, and never more than the staging bound allows. The legal maximum comes from a 32-flit packet dropped at allocation after its head flit alone has arrived: its context is freed in cycle 10 while 31 flits are still due (Design review, case J2). With long packets the staging bound is the one that binds.

Staging
~~~~~~~

Staging has two banks of 256 flits, each made of two ``rxu_sram_256x128`` macros for the low and high 128 bits of the flit.

================ ============================== =====================
Instance         Contents                       Staging slots
================ ============================== =====================
``u_stage_a_lo`` bits 127:0, bank A             even slots
``u_stage_a_hi`` bits 255:128, bank A           even slots
``u_stage_b_lo`` bits 127:0, bank B             odd slots
``u_stage_b_hi`` bits 255:128, bank B           odd slots
================ ============================== =====================

Flits are written to slots in arrival order, so consecutive flits go to alternate banks. Slot ``s`` sits at address ``s[8:1]`` in bank ``s[0]``. The write pointer and the read pointer are 10 bits wide, the top bit telling a full memory from an empty one. The read pointer frees a slot as soon as its read is issued or its packet is dropped.

The occupancy is the write pointer less the read pointer, in 10 bits. It is at most 512, except while a drop at allocation has moved the read pointer past flits of the dropped packet that have not arrived yet. The difference is then -1 to -31 (1,023 to 993 in 10 bits), and it comes back to 0 with the packet's last flit, which is written to a slot that nothing reads. The link credit rule takes such a count as empty staging (Link credits).

Each bank is single-port, so in each cycle a bank takes the read or one write. The link brings at most one flit per cycle and the read can issue at most one, so a read that lost a cycle to a write could never win it back. A lane that had built a backlog in staging, behind a slow scratchpad or a crossbar conflict, would then keep it, and each gap in its link would come back as a gap in its output. The input stage therefore plans its writes around the read, and keeps one flit aside for that in a 256-bit hold register.

The output cursor tells the input stage which read is due in the cycle (``read_due``) and on which bank (``read_bank``). A read is due when the cursor's packet is granted, the word queue will have room for it and its slot is written. Its slot is the read pointer, or ``read_next`` when the packet's head flit goes from the held head register to the word queue in that cycle, since the head flit's own slot is then never read (Pipeline, cycle 8). The due read issues unless a write takes its bank, so the input stage plans around the read that actually issues, whether the cursor reads at the read pointer or the fast path reads flit 1. A flit that arrives on the bank of the due read goes into the hold register and is written in a later cycle. The held flit is written in the next cycle in which no read is due on its bank, and a new flit then takes its place in the hold register. In a cycle in which a read is due on the held flit's bank, the held flit waits and the new flit, which is then on the other bank, is written at once. So at most one write takes place per cycle, and no read waits for a write. A read would wait only if the held flit and the new flit were both on the due read's bank, and that cannot happen. If the held flit waited in the cycle before, a read was due on its bank then and issued. If it came into the hold register in the cycle before, either a read was due on its bank then and issued, or no read was due and the next flit to claim a bank, which follows the held flit in the write order, is on the other bank. An issued read is followed by one at the next slot, on the other bank, because the fast path needs a cycle in which no read lands and a dropped packet has no read. The cursor still holds back a read whose bank a write takes, as a guard that the planning never calls on. The grant that the cursor reads from the context table decides the due read, so it reaches the write data select and the SRAM address pins as well as the read enable.

Only head flits and the flits of a legal packet claim a bank. A head flit claims its bank before its length is decoded, which keeps the decode off the SRAM address pins, and the rest of an illegal packet claims nothing (``dropping`` is a register), so its flits never hold up a read. A read also waits until its slot is written, which means that the write pointer is past it and the slot is not in the hold register.

The table shows a lane with a backlog whose link leaves one gap. The read gains a cycle in the gap and keeps it, because the flits after the gap go through the hold register.

=========== ================== ================== ========================================
Cycle       Bank A             Bank B             Note
=========== ================== ================== ========================================
t           write slot 20      read slot 7
t+1         read slot 8                           no flit arrives
t+2                            read slot 9        flit 21 goes to the hold register
t+3         read slot 10       write slot 21      flit 22 goes to the hold register
t+4         write slot 22      read slot 11       flit 23 goes to the hold register
=========== ================== ================== ========================================

Read data is X in the cycle after a cycle with the enable low, so the lane captures it into the word queue at the end of the cycle after the read, whatever the bank does then.

The head flit of the newest legal packet is also kept in a 256-bit register, loaded through a clock gate (``rxu_clock_gate``, test enable on ``scan_en``) whose enable is the head decode. The flit is written to staging as well.

Context table
~~~~~~~~~~~~~

The table holds ``IN_FLIGHT`` entries, used as a ring in arrival order. Four pointers walk it, each an entry number plus a lap bit.

================ ==================================================================
Pointer          Meaning
================ ==================================================================
allocation       next entry to take. The entry it points to is free, so it is loaded from the decoder every cycle while the table is not full, and a head flit only moves the pointer.
request          oldest entry whose first request has not been sent
cursor           packet being sent to the crossbar (in ``rxu_lane_output``)
completion       oldest entry in use
================ ==================================================================

================ ===== ==============================================================
Field            Bits  Use
================ ===== ==============================================================
tag              8     requests and the completion
seq              16    requests and the completion
length           6     cursor, last flit of the packet
left             6     accepts still expected, loaded with the length
tries            5     requests sent less one, for ``alloc_req_last``
state            2     asked, waiting, granted, dropped
phase            2     retry interval of a waiting entry
address          14    grant, word address of flit 0
stride           14    grant
generation       1     grant, returned with the completion
================ ===== ==============================================================

That is 74 bits per entry. Only the state and phase are reset. The other fields are loaded before they are read.

Requests, grants and retries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is sent from the decoder in cycle 2 when there is no older unsent request and a request credit is free. Otherwise the packet waits in the table and is sent from the request pointer as soon as a credit is free. The lane holds four request credits. One is taken by every request and one comes back with every grant, and a grant in the input register can be used again in the same cycle. First requests go ahead of retries.

=============== ========================================================================
Grant kind      Lane action
=============== ========================================================================
0 granted       address, stride and generation stored, the cursor may send the packet
1 wait          entry waits, then asks again
2 drop          the cursor skips the packet and frees its slots, no completion is sent
3               taken as a drop
=============== ========================================================================

A waiting entry moves one phase on every wrap of a 16-cycle timer and may ask again from phase 2. So the next request register is loaded at least 20 cycles after the grant register took the wait. The lowest numbered waiting entry is picked first. The pick is registered, and the entry just offered sits out one cycle so that it is never sent twice. The 32nd request of a packet carries ``alloc_req_last``. If a wait comes back for it all the same, the lane keeps asking with ``alloc_req_last`` set.

A waiting packet holds the cursor, so every later packet on the link waits behind it until it is granted or dropped.

Output stage
~~~~~~~~~~~~

The cursor looks at its entry, with the grant input register bypassed into the lookup, so a grant is used in the cycle after it arrives. For a dropped entry it moves to the next entry and advances the read pointer by the packet's length. For a granted entry it issues one staging read per cycle. When the cursor starts a granted packet whose head flit is still in the held register, that flit goes straight into the word queue. In the same cycle the read of flit 1 is issued, as long as no read lands in that cycle.

The scatter address starts at the grant's address and adds the stride once per flit, modulo 2^14. A read carries the address of the word before it and a flag that says whether one stride is still to be added. The addition is done from registers in the cycle in which the read lands, which keeps the adder off the cursor's table lookup. The address and the context number go into the word queue with the data.

The word queue holds two words. A read is issued only if the queue will still have room when its data lands, counting a pop in the current cycle but none in the next. With one read landing and one word popped every cycle the queue holds one word and the reads never stop. The output register takes the queue head whenever a crossbar credit is free. The lane starts with four credits (``XBAR_FIFO_DEPTH``), spends one per word and gets one back per ``xbar_credit`` cycle, which it can spend in the cycle after the pin register has it. With four credits the rate stays at one word per cycle for a credit loop of up to four cycles, counted from the output register's load to the cycle in which the returned credit can be spent.

Accepts and completions
~~~~~~~~~~~~~~~~~~~~~~~

Each of the four ``xbar_acc_valid`` bits comes with a context number. The lane counts the hits per entry in the cycle after the pin register and takes them off the entry's ``left`` count in the next cycle. The completion pointer looks at the oldest entry once the cursor has passed it.

=============================== ========================================================
Oldest entry                    Action
=============================== ========================================================
dropped                         freed
granted and ``left`` is 0       completion sent if a completion credit is free, then freed
otherwise                       waits
=============================== ========================================================

The completion carries the tag, the sequence number and the grant's generation. The lane holds four completion credits, returned by ``done_credit``. Completions go out in arrival order, at most one per cycle, so a packet whose words wait at a busy port also holds back the completions behind it. The completion is at the lane's pins at the earliest four cycles after the packet's last accept was.

Reset
~~~~~

The registered reset clears the pointers, counters, credits, entry states and output valids. The lane returns no credit and takes no flit until ``alloc_ready`` has been high. Because ``rst_n`` is registered at the pin, the lane runs for one more cycle after ``rst_n`` falls, and its outputs can carry one last transfer in that cycle. The reset reaches the pin register through the main reset synchronizer's asynchronous clear and the reset net. If ``rst_n`` falls so late in a cycle that the reset reaches the pin register only after the next edge, the register takes it one edge later. ``link_credit`` can then still be high in the cycle after the second edge, and the reset takes effect at the third (the RXU interface document, section Resets).

Descriptor partition
--------------------

The descriptor partition (``rxu_desc``) owns the 256 receive descriptors. It grants one allocation per cycle to the four lanes, takes one completion, enable, register read or pending post per cycle into its completion pipeline, posts credit messages to the top and serves the configuration port. Its state sits in six SRAM macros and a few flop arrays.

=================== ======================= ================================================ ==============================
Instance            Macro                   Contents                                         Ports used by
=================== ======================= ================================================ ==============================
``u_static_low``    ``rxu_sram_256x64``     base, slots_log2, pitch_log2, stride at tag      allocation (read), ring
``u_static_high``   ``rxu_sram_256x64``     node, threshold, copy of slots_log2 at tag       completion (read), ring
``u_head0``         ``rxu_sram_rf128x64``   head and credits due, two tags per word          completion (read and write)
``u_head1``         ``rxu_sram_rf128x64``   the same contents as ``u_head0``                 allocation (read), completion (write)
``u_bitmap0``       ``rxu_sram_rf128x64``   bitmaps of the even tags                         completion (read and write)
``u_bitmap1``       ``rxu_sram_rf128x64``   bitmaps of the odd tags                          completion (read and write)
=================== ======================= ================================================ ==============================

The register files are addressed by ``tag[7:1]``. In the head copies ``tag[0]`` selects the 32-bit half under the write mask, and each half holds the head in bits 15:0 and the credits due in bits 22:16. The static words are stored in the layout of their registers (DESC_LOW and DESC_HIGH), with the unnamed bits written as 0, except bits 51:48 of the high word, which hold a copy of slots_log2 for the completion pipeline (Lapped completions).

Flops hold the enable, the generation and the post-pending flag of every tag, the open-grant count of every tag, and the error counters. All of them are cleared by the main reset.

Every port is registered next to its pin. ``rst_n`` is registered once at the pin, and every flop that needs a reset uses that registered copy as a synchronous reset. Queue entries and pipeline payload have no reset, because their valid bits cover them.

Allocation pipeline
~~~~~~~~~~~~~~~~~~~

Each lane has a four-entry request queue. A lane has at most four requests without a grant, so the queue never overflows. The arbiter looks at each lane's queue head, or at the lane's input register when the queue is empty, and dispatches one request per cycle round-robin. A request that is not picked goes into its lane's queue. Cycles are counted from the head flit at the lane's pin, so cycle 1 is the lane's input register, cycle 2 its request register and cycle 7 the lane's grant input register.

===== ================= ====================================================== ===================================================================
Cycle Stage             Reads and computes                                     Writes
===== ================= ====================================================== ===================================================================
3     input register    the ``alloc_req_*`` pins                               input registers
4     dispatch          queue heads and input registers, round-robin pick      read of ``u_static_low`` at tag, read of ``u_head1`` at ``tag[7:1]``, check registers, unpicked requests into their queues
5     check             static word, head half, enable and generation flags,   address registers
                        offset ``(seq - head) mod 2^16``, grant kind, slot
                        index ``seq mod 2^slots_log2`` shifted by pitch_log2
6     address           ``(base + slot offset) mod 2^14``                      grant register of the lane, error counter, open-grant count
===== ================= ====================================================== ===================================================================

The kind is decided in this order: a disabled tag is dropped (``DISABLED``), an offset of 0 to 63 is granted, an offset of 64 to 32767 waits or, when ``alloc_req_last`` is set, is dropped (``RETRY``), and an offset of 32768 or more is dropped (``BEHIND``). The grant carries the context, the kind, the first word address, the stride and the generation read in cycle 5. Address and stride are valid only for a granted request.

Allocation dispatches nothing in a cycle in which the configuration port owns the static SRAMs, nor before the sweep has ended. Otherwise it grants one request every cycle, and the round trip from cycle 2 to cycle 7 never grows.

Allocation reads head copy 1 without forwarding, so its head can lag the completion pipeline's head by up to four cycles, as the specification allows.

Completion pipeline
~~~~~~~~~~~~~~~~~~~

Six sources compete for the completion pipeline, round-robin: the four lanes' completion queues (four entries each), the configuration port and the pending-post poller. One operation is dispatched per cycle. A completion leaving its queue returns a ``done_credit`` pulse to its lane. The pipeline has four stages, with the register-file writes taken at the end of the post stage.

====== ======== ================================================ ====================================================================
Cycle  Stage    Memory ports                                     Work
====== ======== ================================================ ====================================================================
c      dispatch read ``u_bitmap0`` or ``u_bitmap1`` and          round-robin pick, tag compared against the three older operations
                ``u_head0`` at ``tag[7:1]``, read
                ``u_static_high`` at tag
c+1    read     read data                                        bitmap word and head half selected by ``tag[0]``, forwarding from
                                                                 the operations two and three ahead, generation compared, sequence
                                                                 bit decoded, open-grant count decremented for a completion, node,
                                                                 threshold and the copy of slots_log2 registered
c+2    update                                                    forwarding from the operation one ahead, window, duplicate and
                                                                 generation checks, bit set, head advance, lag from the forwarded
                                                                 head, ``LAPPED`` or ``WINDOW``
c+3    post     write ``u_bitmap0`` or ``u_bitmap1``,            credits due plus the advance, post decision, posting queue push,
                ``u_head0`` and ``u_head1``                      pending flag, configuration result, error counter
c+4    held                                                      the post result is kept one more cycle for forwarding
====== ======== ================================================ ====================================================================

The update stage works on the bitmap and head only. It ORs the sequence bit into the bitmap and finds the run of set bits that starts at the head bit. We compute that run as a carry chain over the bitmap written out twice, seeded at the head bit, so a run that wraps past bit 63 continues in the upper copy. The run's bits are cleared, the head moves to the first clear bit (and its upper ten bits step by one when the run covers bit 63), and the advance is the run's length, 0 to 64. The result replaces the old state only when the completion is accepted, so the bit at the head is always clear between operations.

A completion is accepted when its generation matches, its offset ``(seq - head) mod 2^16`` is below 64 and its bit is clear. Otherwise it is counted on its lane, in this order: ``STALE``, then ``LAPPED`` or ``WINDOW``, then ``DUPLICATE``. A completion behind the head has a large offset and counts as ``LAPPED`` or ``WINDOW`` by its lag (Lapped completions). Every completion, whatever its outcome, decrements its tag's open-grant count.

The update stage computes the lag ``(head - seq) mod 2^16`` from the same forwarded head as the window check, and the choice between ``LAPPED`` and ``WINDOW`` ends in the error-kind register of the post stage, which the post stage counts. Nothing is fed back from it, so the bitmap and head update of one tag stays a one-cycle loop and the allocation round trip gains no stage.

Forwarding
^^^^^^^^^^

The register files return the old contents when a word is read in the cycle in which it is written, and an operation's write lands at the end of its post stage. An operation therefore misses the updates of the three operations ahead of it, and takes them by tag from the stage registers instead. The match bits are computed at dispatch, so every forwarding multiplexer is selected straight from a flop.

================= ======================================== ======================================== ========================================
State             Operation one ahead                      Operation two ahead                      Operation three ahead
================= ======================================== ======================================== ========================================
bitmap and head   update stage, from the update register   read stage, from the update register     read stage, from the post register
credits due       post stage, from the post register       update stage, from the post register     read stage, from the post register
================= ======================================== ======================================== ========================================

When several operations ahead have the same tag, the youngest one wins, because it already holds the updates of the older ones. Every operation, including a rejected completion, a register read and a poll, carries the tag's current state to the next stage, so a match never needs to know what the older operation did. The only single-cycle loop is the bitmap and head update, from the update register through the forwarding multiplexer, the checks and the carry chain back to the update register. The credits loop is a separate one, in the post stage. Completions of X, Y, X in consecutive cycles therefore see each other's updates exactly as X, X does, and the pipeline never stalls for a tag.

Enable, generation and pending flags are flops. They are written at the end of a stage and read in a later cycle, so they need no forwarding. The copy of slots_log2 needs none either, because only a static write changes it (Lapped completions).

Lapped completions
~~~~~~~~~~~~~~~~~~

A completion of the current generation is never more than 63 ahead of the head, because its grant found it in the allocation's window and that window never runs ahead of the completion pipeline's. A completion of the current generation with an offset of 64 or more is therefore behind the head, and its lag ``d = (head - seq) mod 2^16`` is at least 1. The head is the one that the completion sees in its update stage, after every older operation. With ``n`` = slots_log2, the update stage counts such a completion as ``LAPPED`` when ``d + 63 >= 2^n`` and as ``WINDOW`` when ``1 <= d <= 2^n - 64``. The first case is exactly the one in which the next lap of the completion's slot, ``seq + 2^n``, has entered the window ``head`` to ``head + 63`` (or the head has passed it), so a packet of that lap could have been granted and written into the slot.

The rule catches every overwrite. Take a copy of sequence number ``s`` and a packet of a later lap in the same slot, ``s + k * 2^n`` with ``k >= 1``, granted under the same enable. For the copy's words to overwrite that packet's, the packet must have been granted before the copy's last word was taken. The lane reports the copy's completion only after all of its words are taken, so the packet was granted before the completion was dispatched. Its grant found ``s + k * 2^n`` at most 63 ahead of the allocation's head. That head was read from head copy 1, which only operations older than the completion had written, and it lags the completion pipeline's head by up to four cycles but is never ahead of it. The head only moves forward between enables, and no enable can come between the copy's grant and its completion, because the enable waits for the copy's open grant. So in the copy's update stage the head is at least ``s + k * 2^n - 63``, which is at least ``s + 2^n - 63``, and the copy is counted as ``LAPPED``. The other way round, a completion counted as ``WINDOW`` had ``d <= 2^n - 64``. Neither the completion pipeline's head nor the allocation's had come within 63 of ``s + 2^n`` by then, so no packet of a later lap in the slot had been granted, and one granted later writes its words after the copy's. A ``WINDOW`` completion therefore overwrote nothing. A ``DUPLICATE`` completion is still in the window, so its next lap is not, and it overwrote nothing either.

``LAPPED`` means that the copy could have overwritten a packet, not that it did. It also counts a copy whose next lap was in the window but not yet granted, because its packet had not been sent or still waited in a lane, and a copy whose next lap's words were all written after its own, so that the later lap overwrote the copy and no packet was lost. Nothing at the descriptor tells these cases apart.

The 16-bit arithmetic is exact while the head has moved at most ``2^16 - 64`` past the copy's sequence number. Over that range the offset ``2^16 - d`` runs from 65,535 down to 64 and the lag equals the distance the head has moved, from 1 to 65,472. One step further the offset falls back below 64, the completion looks as if it were in the window and is counted under ``DUPLICATE`` or even accepted, and further on the lag is the distance modulo ``2^16``. The 16-bit sequence space aliases there, with or without the ``LAPPED`` rule. Within the exact range the rule splits the lags and offsets as follows.

=========== ================ ============== ======================== ======================
slots_log2  ``LAPPED`` lag   ``WINDOW`` lag ``LAPPED`` offset        ``WINDOW`` offset
=========== ================ ============== ======================== ======================
6           1 to 65,472      none           64 to 65,535             none
7           65 to 65,472     1 to 64        64 to 65,471             65,472 to 65,535
8           193 to 65,472    1 to 192       64 to 65,343             65,344 to 65,535
9           449 to 65,472    1 to 448       64 to 65,087             65,088 to 65,535
10          961 to 65,472    1 to 960       64 to 64,575             64,576 to 65,535
11          1,985 to 65,472  1 to 1,984     64 to 63,551             63,552 to 65,535
12          4,033 to 65,472  1 to 4,032     64 to 61,503             61,504 to 65,535
=========== ================ ============== ======================== ======================

With 64 slots every completion behind the head is ``LAPPED``, since the next lap of a slot one behind the head is already at ``head + 63``, and ``WINDOW`` is never counted for a completion of the current generation. The examples below show the boundary at 256 and 4,096 slots and a case near the 16-bit wrap.

=========== ====== ====== ======= ===== ====================== ================== ==========
slots_log2  head   seq    offset  d     ``(d + 63) >> n``      next lap           counter
=========== ====== ====== ======= ===== ====================== ================== ==========
6           1000   999    65,535  1     64 >> 6 = 1            1063, head + 63    ``LAPPED``
8           1192   1000   65,344  192   255 >> 8 = 0           1256, head + 64    ``WINDOW``
8           1193   1000   65,343  193   256 >> 8 = 1           1256, head + 63    ``LAPPED``
12          4132   100    61,504  4032  4095 >> 12 = 0         4196, head + 64    ``WINDOW``
12          4133   100    61,503  4033  4096 >> 12 = 1         4196, head + 63    ``LAPPED``
6           5      65530  65,525  11    74 >> 6 = 1            58, head + 53      ``LAPPED``
7           5      65530  65,525  11    74 >> 7 = 0            122, head + 117    ``WINDOW``
=========== ====== ====== ======= ===== ====================== ================== ==========

In the last two rows the head has wrapped past 65,535, and the lag of 11 is still the distance the head has moved past the sequence number.

slots_log2 runs from 6 to 12, as the DESC_LOW range check holds it, and the completion pipeline reads it from a copy in bits 51:48 of the high static word. The read stage registers the copy with the node and the threshold. The update stage subtracts the sequence number from the forwarded head in 16 bits, adds 63 in 17 bits and shifts the sum right by the copy, and the completion is ``LAPPED`` when the result is not zero, which is ``d + 63 >= 2^n``. Every completed static write of the tag loads the copy from slots_log2 as the low word then holds it, so after any such write the copy and DESC_LOW agree. Like the static fields themselves, the copy holds no defined value after power-up until the tag's static words are written.

A write of static fields while packets of the tag are in flight stays undefined, and a completion in flight may then be split by the old or the new slots_log2. This is also why the copy needs no forwarding. It changes only by a static write, neither pipeline dispatches during the write, and every operation already in the pipeline read its high word before the write began. Only a completion of a packet in flight could see the difference, and for such a packet the write is undefined anyway.

The copy sits in the high static word because the completion pipeline reads only that word. The low word belongs to allocation, which can read it every cycle (Design review, the case of one allocation and one completion per cycle), and a separate array of 256 copies in flops would cost 1,024 flops and a 256-way multiplexer, while the high word has spare bits. The static SRAMs have no write mask, so a DESC_LOW write must write the high word again with its node and threshold, and a DESC_HIGH write must take slots_log2 from the low word. The port therefore reads before it writes, and a static write takes two cycles (Configuration port). The first writes the low word (DESC_LOW) or reads it (DESC_HIGH) and reads the high word, and the second writes the high word with its fields and the copy and answers. No new request can arrive in the second cycle. The ring node has at most one access in progress and sends the next request only after the response, and the response leaves the partition only after the second cycle, so the request stays in the port's registers through both cycles.

Credit posting
~~~~~~~~~~~~~~

A credit message is posted by the post stage in three cases:

* a completion that takes effect, when credits are due and they reach the threshold or the posting queue is empty,
* an enable, always,
* a poll, when the tag has credits due.

A post pushes the node, tag, count (all credits due) and new head into the posting queue and sets the credits due to 0. When the queue is full the operation still takes effect and the credits due are kept. Any operation that leaves credits due without posting them sets the tag's pending flag, also below the threshold, so that the last credits of a stream are never stranded. A post clears the flag. A threshold of 0 or 1 posts at every advance. Credits due are 7 bits wide and saturate at 127, which only a sender that ignores its credits can reach.

The posting queue has four entries. A message leaves the queue for the ``cmsg_valid`` and ``cmsg_data`` output register when the partition holds one of its four credits for the top's buffer, or when a credit is at its ``cmsg_credit`` pin register in that cycle. Each ``cmsg_credit`` pulse returns one credit. Spending a returning credit at once keeps the loop at the four cycles of the top's Credit-message output, so one message per cycle can pass.

The poller picks the next pending tag after the last one it served, round-robin over the 256 tags, and registers its pick. It offers a poll to the completion pipeline only while no other poll is in the pipeline. Credits left below the threshold never hold a sender back, so normally a poll is offered only while the posting queue is empty and no completion or ring access waits, and it never takes a completion's slot. Once a post has found the queue full, a flag (``urgent``) lets polls compete round-robin with the completions, whenever the queue is not full, until no pending flag is left. An earlier version offered polls whenever the queue was empty, and the bench's review run then measured 3.69 flits per cycle with four-flit packets and a threshold of 8. Because the pick is registered, it can be one cycle stale. A stale poll finds no credits due, clears the flag and changes nothing else.

Enable sequence
~~~~~~~~~~~~~~~

An enable is a DESC_CTRL write with bit 0 set. It runs as follows:

#. The access is decoded. If the tag is enabled, it is answered ``REJECT`` with no change.
#. The port waits until the tag's open-grant count is zero and no grant of the tag is in the address stage. The count goes up with every granted grant in cycle 6 and down with every completion of the tag in its read stage, so a zero count means every packet granted under the old generation has entered the completion pipeline ahead of the enable.
#. The enable is dispatched into the completion pipeline. Its update stage clears the bitmap and loads the head from the write data. Its post stage sets the credits due to 64, posts them, and writes both head copies and the bitmap.
#. The response (``OK``) is loaded into the response register at the end of the post stage.
#. One cycle after the post stage, the enable flag is set and the generation flips. The delay makes sure that no allocation sees the tag enabled together with a head read before the enable's write.

Allocation sees the tag disabled throughout, so nothing is granted between the start of the wait and the flag. The open-grant count is 8 bits wide, because a tag can have at most four lanes' contexts and their unfreed completions open, ``4 * (IN_FLIGHT + 4)``, which is 208 at the largest ``IN_FLIGHT`` of 48. It is kept as an 8-bit maximal-length shift register per tag with XNOR feedback, stepped forward on a grant and backward on a completion, so that all zeros is a count of zero and the period of 255 covers that bound. Each count has its own clock gate, which runs only in a step or a reset.

A disable (DESC_CTRL write with bit 0 clear) clears the enable flag at once and is answered ``OK``, whether or not the tag was enabled.

Configuration port
~~~~~~~~~~~~~~~~~~

The port serves one access at a time. The request is registered at the pins and held there until the next request. The response is a one-cycle pulse from the response register.

========================= ====================================================== ==================================
Access                    Path                                                   Status
========================= ====================================================== ==================================
DESC_LOW, DESC_HIGH read  one cycle of both static SRAMs, data in the next cycle ``OK``
DESC_LOW, DESC_HIGH write two cycles of both static SRAMs. The first writes the  ``OK``, or ``REJECT`` out of range
                          low word (DESC_LOW) or reads it (DESC_HIGH) and reads
                          the high word. The second writes the high word with
                          its fields and the copy of slots_log2, and answers.
DESC_CTRL read            completion pipeline, state after every older operation ``OK``
DESC_CTRL write, enable   wait for no open grant, then completion pipeline       ``OK``, or ``REJECT`` if enabled
DESC_CTRL write, disable  enable flag cleared at once                            ``OK``
DESC_BITMAP read          completion pipeline                                    ``OK``
DESC_BITMAP write                                                                ``REJECT``
ERR_COUNT read            counter read at once, kind 7 reads ``LAPPED``          ``OK``
ERR_COUNT write           counter cleared at once, kind 7 clears ``LAPPED``      ``OK``
any other address                                                                ``REJECT``
========================= ====================================================== ==================================

UNIT_STATUS and LAST_ACCESS belong to the top's ring node. If they ever reach this port, they are answered ``REJECT``, like every address outside the map. The range checks are those of the register map: slots_log2 from 6 to 12, pitch_log2 up to 13 and threshold up to 64. A rejected write changes nothing. The DESC_CTRL read returns the enable and generation flags, the pending flag, the head and the credits due as the completion pipeline sees them in the read's post stage.

A static read holds the static SRAMs for one cycle and a static write for two, and neither allocation nor the completion pipeline dispatches in those cycles. A flop (``static_copy``) marks the write's second cycle, the only cycle in which the high SRAM writes. The low SRAM is enabled in both cycles, so a DESC_LOW write writes its word twice with the same data. The response register loads in both cycles with the same status and data, and only its valid waits for the second, so a static write is answered as late as a static read. A DESC_HIGH read returns the copy's bits as 0. A rejected write is answered from the decode and takes no SRAM cycle. Lapped completions gives the reasons for the second cycle.

Error counters
~~~~~~~~~~~~~~

The 32 counters (four lanes by eight kinds) are 32 bits wide and saturate at ``0xFFFFFFFF``. ``BEHIND``, ``DISABLED`` and ``RETRY`` are counted in allocation cycle 6, ``STALE``, ``WINDOW``, ``DUPLICATE`` and ``LAPPED`` in the completion post stage, and ``LENGTH`` from the registered ``alloc_err_len`` pulses, up to one per lane per cycle. Each counter has its own clock gate, enabled by an event, a clear or the reset. The four ``LAPPED`` counters also have an incrementer each, so that the counters of kinds 0 to 6 keep their logic. An ERR_COUNT write clears the counter. If an event of that counter comes in the same cycle, the clear wins and the event is not counted.

Reset and sweep
~~~~~~~~~~~~~~~

The main reset clears every queue, pipeline valid bit, flag, count and counter. After the reset is released, the sweep writes zero to words 0 to 127 of both head copies and both bitmaps, one word per cycle with the full mask, which takes 128 cycles. The partition's ready flop and the ``alloc_ready`` and ``cfg_ready`` registers are set together at the end of the last sweep cycle. Before that, neither pipeline dispatches. The static SRAMs are not swept, so their fields and the copy of slots_log2 survive the reset.

Requests that meet
~~~~~~~~~~~~~~~~~~

=========================================================== =============================================================================
Requests that meet                                          Outcome
=========================================================== =============================================================================
two completions of one tag in consecutive cycles, or with   each sees the other's update, in pipeline order, through forwarding
one or two other operations between them
completion and enable of one tag                            the enable waits until every completion of the old generation has entered the
                                                            pipeline, so all of them are ahead of it and use the old state
completion and DESC_CTRL or DESC_BITMAP read of one tag     in pipeline order, the read sees every operation dispatched before it
ring static access and allocation or completion             a ring read takes one cycle of both static SRAMs and a ring write two, and
                                                            neither pipeline dispatches in those cycles
allocation and completion of one tag                        allocation reads head copy 1 up to four cycles behind the completion pipeline
several completion queues, the ring and the poller          round-robin over the six sources, one dispatch per cycle
several lanes' allocation requests                          round-robin over the four lanes, one dispatch per cycle
grant and completion updating one open-grant count          both take effect in the same cycle
error event and ERR_COUNT write of one counter              the clear wins and the event is lost
post wanted while the posting queue is full                 the update takes effect, credits stay due, the pending flag is set
=========================================================== =============================================================================

Top level
---------

The top (``rxu_top``) holds the five partitions, a FIFO per lane, four crossbar slices in front of the scratchpad banks, the credit-message output, the ring node with its crossing to ``clk``, and three reset synchronizers. The lanes and the descriptor partition are connected to each other by wire alone, because every partition port is registered at its pin. Every other partition port meets a register of the top, so no path from one partition to another has logic in the top.

======================== ================================= ==============================================================
Module                   Instances                         Contents
======================== ================================= ==============================================================
``rxu_top_fifo``         ``g_fifo[l].u_fifo``, and the     credit-fed FIFO, one clock gate per entry, registered credit
                         buffer in ``u_cmsg``
``rxu_top_xbar_slice``   ``g_slice[j].u_slice``            arbiter, 4:1 multiplexer, output stage and accepts of bank ``j``
``rxu_top_arbiter``      one per slice                     round-robin arbiter over the four lanes
``rxu_top_skid``         one per slice, one in ``u_cmsg``  two-entry output stage for a valid/ready port
``rxu_top_cmsg``         ``u_cmsg``                        credit-message buffer and router port
``rxu_top_ring_node``    ``u_ring_node``                   ring side of the node on ``clk_ring``
``rxu_top_ring_main``    ``u_ring_main``                   main side of the node on ``clk``
======================== ================================= ==============================================================

Crossbar
~~~~~~~~

Each lane writes its words into a FIFO of its own in the top, four entries of 276 bits (word address, data and context). The FIFO head of every lane is offered to the slice of the bank given by address bits 1:0. Each slice arbitrates round robin among the heads for its bank, starting from the lane after the last one granted, and moves the chosen word into its output stage. The grant pops the head, and the pop returns one credit to the lane in the next cycle.

The output stage has two entries. The output register drives ``spm<j>_addr``, ``spm<j>_data`` and ``spm<j>_valid`` and holds its word until ``spm<j>_ready`` is high. The second entry catches the word that arrives in a cycle in which ready is low. The slice offers a grant only while the second entry is empty, and that condition is a register, so ``spm<j>_ready`` (valid 440 ps after the edge) only steers the load of the output register, the valid flags and the accept register. With ready held high the stage takes one word per cycle. After ready has been low, the second entry drains first and the port still sees no gap.

Every word taken (valid and ready high in one cycle) sets bit ``j`` of the sending lane's ``xbar_acc_valid`` in the next cycle, with its context in ``xbar_acc_ctx[6j+5:6j]``. The output stage keeps the lane number with the word for this purpose. One context register per slice serves all four lanes, since only the lane whose valid bit is set reads it.

The table below continues the one in the lane's Pipeline section, for a head flit in an idle unit with ``spm<j>_ready`` high. Cycle 1 is the cycle in which the head flit is valid at ``rtr<i>_flit``, and each row gives what a register holds in that cycle, so the lane's output register, loaded at the end of cycle 9, drives ``xbar_valid`` in cycle 10.

===== ==================================================================== =====================
Cycle Event                                                                Register
===== ==================================================================== =====================
10    word in the lane's output register, ``xbar_valid`` high              lane
11    word in the FIFO entry, head offered to the arbiter and multiplexer  FIFO entry
12    word in the output register, ``spm<j>_valid`` high                   slice output register
12    pop of cycle 11 reaches the lane as ``xbar_credit``                  FIFO credit register
13    accept of a word taken in cycle 12 at ``xbar_acc_valid``             slice accept register
===== ==================================================================== =====================

The head-flit latency, from the head flit at the link pins in cycle 1 to the cycle in which the scratchpad takes flit 0, is therefore 12 cycles.

FIFO depth
^^^^^^^^^^

A lane spends a credit when it loads its output register and gets it back through the top's credit register and its own pin register. Counting from the cycle in which the word is in the lane's output register (cycle ``t``), the credit is away for four cycles.

======= ===================================================
Cycle   Where the credit is
======= ===================================================
t       word in the lane's output register
t + 1   word in the FIFO, popped by the slice
t + 2   ``xbar_credit`` high (top register)
t + 3   lane's pin register, a new word can be loaded
======= ===================================================

One word per cycle therefore needs four credits, which is the depth of ``rxu_pkg::XBAR_FIFO_DEPTH``. This holds only if the lane loads a new word in the cycle in which its pin register shows the credit. If the lane first counts the credit into a register, the loop is five cycles and the lane reaches 3.2 words per cycle into four entries. We saw both rates in the top's smoke test with a stand-in lane (4.0 and 3.2 words per cycle over 400 words per lane). Note that four entries leave no room for a boundary register. Each register that placement adds on the word path or on the credit path adds a cycle to the loop, so the FIFO and the lane's credit count both grow by one entry for each such register.

Credit-message output
~~~~~~~~~~~~~~~~~~~~~

``u_desc`` sends credit messages under four credits into a four-entry buffer of the same design as the lane FIFOs. The buffer head moves into a two-entry output stage whenever the stage's second entry is empty, and each move returns ``cmsg_credit`` in the next cycle. The stage drives ``rtr_cmsg_data`` and ``rtr_cmsg_valid`` and holds the message until ``rtr_cmsg_ready`` is high. The credit loop is the same four cycles as above, so one message per cycle can pass. While the router holds ready low the top stores six messages (four in the buffer, two in the stage) and the descriptor partition stops on its credits.

``rtr_cmsg_ready`` is valid 360 ps after the edge and reaches only the output register's load, the two valid flags and the move into the stage.

Ring node
~~~~~~~~~

The ring side runs on ``clk_ring``. Every frame from the predecessor is registered into ``ring_out_frame`` in the cycle after it arrives. A response passes unchanged and a request with hops above 0 passes with hops less one. A request with hops 0 is for this node.

=============================================================== ================================================
Request for this node, ring side                                Outcome
=============================================================== ================================================
an access in progress or a response not yet sent                ``BUSY`` in the same slot
main side seen busy with an access of its own                   ``BUSY`` in the same slot
node idle, main side seen ready                                 taken off the ring, access started
node idle, main side neither ready nor busy                     taken off the ring and held
=============================================================== ================================================

The main side is busy with an access of its own only when it finishes an access from before a ring reset. A request is held while the main side is in reset or its sweep, and in the first three ring cycles after a ring reset, while the ring side's synchronizers fill. A request that reaches the node at the first ``clk_ring`` edge after ``rst_n`` falls is not held. The ring side reads the synchronized main levels through one more register (Crossing), so at that edge it still sees the main side ready and starts the access. It then sees ``main_up`` fall and answers ``RESET``. A held request counts as an access in progress. It starts as soon as the main side is seen ready. If the main side turns out to be busy instead, the held request is answered ``BUSY`` in the first free slot.

Crossing
^^^^^^^^

The crossing is a four-phase handshake on two levels, ``cross_req`` from the ring side and ``main_ack`` from the main side, each synchronized by two stages of ``rxu_sync``. The main side also sends three levels.

============== ==================================================================
Level          High when the main side is
============== ==================================================================
``main_up``    out of reset with ``cfg_ready`` high
``main_ready`` up, idle, with its acknowledge low and no request seen
``main_busy``  between the start of an access and the cycle in which it sees the request low
============== ==================================================================

The ring side passes the four synchronized levels through one more register before its state machine reads them, because a main reset clears the synchronizers at any time in the ring cycle.

#. The ring side loads the access (write bit, address, data) into its own registers and raises ``cross_req``. These registers do not change until the next access is taken.
#. The main side sees the request two ``clk`` edges later and, with ``cfg_ready`` high, copies the access into its own registers and drops ``main_ready``.
#. UNIT_STATUS and LAST_ACCESS are answered by the main side, a write to either with ``REJECT``. Every other address goes to ``u_desc`` as a one-cycle ``cfg_req_valid`` and the main side waits for ``cfg_rsp_valid``. On that answer it records address, write bit, status and the access count in LAST_ACCESS.
#. The main side loads status and data and raises ``main_ack`` at the same edge. It holds both while the acknowledge is up.
#. The ring side sees the acknowledge, copies status and data and drops ``cross_req``.
#. The main side sees the request low and drops ``main_ack`` and ``main_busy``. It raises ``main_ready`` one cycle later.
#. The ring side sees the acknowledge and ``main_busy`` low and the main side ready, returns to idle and marks the response as pending. The response leaves in the first cycle in which no frame comes from the predecessor.

The response waits for step 7, so the node is idle again when the master receives it, and an access sent right after a response never sees ``BUSY``. Because ``main_ready`` rises a cycle after ``main_ack`` and ``main_busy`` fall, a ring side that sees ready high also sees both low, and a stale acknowledge can never complete the next access. The ring side also requires the acknowledge low before it starts.

The access fields and the response are sampled in the other domain without synchronizers. They are loaded at or before the edge that raises their request or acknowledge and stay stable until the other side has answered, so the capturing register samples them at least two of its own cycles after they last changed. The constraints must bound these paths (``u_ring_node`` access registers to ``u_ring_main``, and ``u_ring_main`` response registers to ``u_ring_node``) with a maximum delay of one ``clk`` period, which leaves that margin intact.

Resets
~~~~~~

========================= =============== ============================== ===================================================
Synchronizer              Clock           Input                          Resets
========================= =============== ============================== ===================================================
``u_reset_main``          ``clk``         ``rst_n``                      every partition, the crossbar, the credit-message output and the main side of the node
``u_reset_ring``          ``clk_ring``    ``rst_ring_n``                 the ring side of the node
``u_reset_main_ring``     ``clk_ring``    ``rst_n``                      the ring half of the crossing, with ``u_reset_ring``
========================= =============== ============================== ===================================================

Each synchronizer asserts its output at once and releases it after two edges of its clock. Every other flop uses a synchronous reset from these outputs, except the crossing synchronizers, which are cleared asynchronously by them. The ring half of the crossing is ``cross_req`` and the synchronizers of ``main_ack``, ``main_ready``, ``main_up`` and ``main_busy``, reset by both resets. The main half is the synchronizer of ``cross_req`` and the main-side state, which a ring reset does not reach, so an access there is always finished. In test mode every synchronizer passes its reset input straight through.

=================== ===========================================================================================================
Reset               Outcome in the top
=================== ===========================================================================================================
main reset alone    ``spm<j>_valid`` and ``rtr_cmsg_valid`` are output registers, cleared like the others by the synchronized reset. FIFOs, slices, credit-message output and main side are cleared at the first ``clk`` edge in reset. An access waiting for the main side sees ``main_up`` fall and ends with ``RESET``. An access already acknowledged is answered normally. A request that arrives at the first ``clk_ring`` edge after ``rst_n`` falls still sees the main side ready and ends with ``RESET``. A later one during the reset or the sweep is held and started once ``cfg_ready`` is seen high.
ring reset alone    The ring side is cleared at the first ``clk_ring`` edge in reset and any response is lost. The main side finishes its access with ``u_desc``, records it in LAST_ACCESS, raises its acknowledge, sees the request low and goes idle. While it is seen busy, requests for this node get ``BUSY``. A request in the first cycles after the reset is held until the ring side's synchronizers show the main side, and is then started or answered ``BUSY``.
both                As a main reset, with the ring side idle. The main side is not busy after its reset, so requests during the sweep are held.
=================== ===========================================================================================================

Clock gates
~~~~~~~~~~~

Every clock gate is an ``rxu_clock_gate`` with ``scan_en`` on its test enable. There is one per FIFO entry (16 for the lanes, 4 for the credit-message buffer), enabled by the write of that entry, and one per output stage for its second entry (5), enabled whenever a word arrives while that entry is empty. The second entry is loaded more often than it is needed, because an enable that waited for the late ready would not meet the gate's setup. The arbiters, valid flags, credits, accepts and output registers are not gated.

Scan
~~~~

============== ================== ========================================
Bits           Chains of          Connection in the RTL
============== ================== ========================================
15 to 0        ``u_lane0``        ``scan_in`` and ``scan_out`` of the lane
31 to 16       ``u_lane1``        as above
47 to 32       ``u_lane2``        as above
63 to 48       ``u_lane3``        as above
83 to 64       ``u_desc``         as above
107 to 84      the top            not connected, ``scan_out`` tied to 0
============== ================== ========================================

The flow stitches the top's own flops into its 24 chains. The reset synchronizers, the crossing synchronizers and the flops of ``clk_ring`` must not share a chain with ``clk`` flops. ``scan_en`` and ``test_mode`` go to every partition.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Contents
     - Port use per cycle
   * - lane staging, banks A and B, low and high half
     - ``fakeram_256x128`` (16.72 x 84 um)
     - 4 per lane
     - 512 flits of 256 bits, two banks of 256 flits
     - one read or one write per macro; the halves of a bank work together
   * - descriptor static fields, low and high word
     - ``fakeram_256x64`` (16.72 x 42 um)
     - 2
     - 256 x 64 bits each
     - low word read by allocation, high word read by completion; a ring read takes one cycle of both and a ring write two
   * - head and credit state, copies 0 and 1
     - ``fakeregfile_128x64`` (8.36 x 33.6 um, 1R1W)
     - 2
     - 256 x 32 bits each, two descriptors per word
     - copy 0 read by completion, copy 1 read by allocation, both written by completion under the write mask
   * - completion bitmaps, even and odd tags
     - ``fakeregfile_128x64``
     - 2
     - 256 x 64 bits
     - one read and one write by completion

The register files have separate read and write clock pins, so the clock reaches 26 SRAM clock pins on the 22 macros. Every macro sits behind a wrapper (``rxu_sram_256x128``, ``rxu_sram_256x64``, ``rxu_sram_rf128x64``). The kit gives these macros a typical Liberty view only, so every timing and power figure that rests on them is an estimate. The kit's behavioural model of ``fakeregfile_128x64`` has the wrong ports, so we wrote our own from the pins of its LEF (``tb/models/``). In our models a read of a word that is written in the same cycle returns the old contents, and a single-port macro's read data is unknown in the cycle after a cycle in which it was not enabled, so every reader captures read data in the cycle after its read.

Clocks, resets and modes
------------------------

============== ================================= ============= ================================================================
Clock          Port                              Period        Reaches
============== ================================= ============= ================================================================
``clk``        ``clk``, middle of the north edge 888.9 ps      the five partitions, the crossbar, the credit output and the ring node's main side
``clk_ring``   ``clk_ring``, west edge           4.0 ns        the ring side of the ring node
============== ================================= ============= ================================================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis and both clock ports carry the tester's 100 MHz shift clock, still asynchronous to each other.

``rst_n`` resets the main domain and ``rst_ring_n`` the ring domain. Each is asserted asynchronously and released through a two-stage synchronizer in its own domain. Main-domain logic uses a synchronous reset from that synchronized release, so every main-domain flop can be a scan flop. Only the reset synchronizers and the crossing synchronizers have asynchronous resets, and they stay out of the scan chains. In test mode the synchronizers pass the reset straight through, so the tester controls it.

The outcome of each reset alone is given in the interface document (Resets, Access outcomes). In short, a main reset drops every packet in flight and disables every descriptor, and the descriptor partition clears all heads and bitmaps in a sweep of 128 cycles. Nothing leaves the unit until the sweep is over. A ring reset returns the ring node to idle while the main side keeps running, and the main side finishes an access it holds and records the outcome.

Port budgets and the reference edge
-----------------------------------

Every port budget of the top counts from one reference edge per clock, the mean clock arrival at RXU's registers on that clock, not from the clock port. The router and the scratchpad see RXU's outputs launched and inputs captured at that edge, so the latency of RXU's own tree is not in their budgets. The constraints apply this with sign-off's ``at_mean_arrival`` once the tree is built, which picks the one register nearest that mean as the reference for every port of the clock, so a port group whose registers sit off the mean shows it as slack inside RXU. Since the top's registers and the partitions' are set on one flat target, the mean over the top's own registers (the top's sign-off, with the partitions as timing views) and over every level's (flat timing) are the same edge within a few ps. Before the tree the budgets are counted from the ideal edge.

=============================== =========== ===========================================
Interface                       Budget      Left inside RXU at 888.9 ps less 25 ps
=============================== =========== ===========================================
router link in and out          360 ps      504 ps
credit messages                 360 ps      504 ps
scratchpad                      440 ps      424 ps
ring (at 4 ns)                  1.6 ns      2.375 ns
=============================== =========== ===========================================

A boundary cycle from a register in one partition to a register in another, or in the top, is split 25% to the source partition (clock to output and the pin buffer), 50% to the top's wire and 25% to the sink partition (pin to register and setup). A partition output therefore carries an output delay of 667 ps and a partition input an input delay of 667 ps. The lane's link inputs get the top's 360 ps plus the top's wire from the pin. These budgets are in the partitions' own constraints, since the locked limits hold only the top's.

Clock distribution and budgets
------------------------------

The clock enters at the middle of the north edge and reaches five partition clock pins, the top's own registers and, through the partitions, 26 SRAM clock pins. Each partition's clock pin sits at the centre of its north edge. Registers on both sides of every boundary should see the same edge, so the clock is planned from one flat target for the mean register arrival, the same at every level, and each partition clock pin gets a budget of that target less the partition's own mean register arrival from its pin. The partitions build their trees to 10 ps of skew, because their port windows are narrow: at 30 ps a lane's port pin registers were clocked 27 ps ahead of the port's reference register at SS and 22 ps behind it at FF, which left no window between setup and hold.

Budgets
~~~~~~~

The partitions' mean arrivals are measured on their routed trees (run R08), one corner a session, midway between the early and the late arrival with the 5% derates, the same mean that the port budgets count from. The flat target was set from trials of the trunk's tree (run R10): the tree builder's own tree under the south tap reaches a mean of 294 ps at SS and 189 ps at FF from the clock pin, and the target leaves room for the delay stages that put the top's registers on it, with the lane branches long enough to be trimmed. Cell delays at FF are about two thirds of those at SS on the clock path, so each corner has its own target and budgets.

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Flat target, SS
     - Partition mean, SS
     - Budget, SS
     - Flat target, FF
     - Partition mean, FF
     - Budget, FF
   * - ``u_lane0`` to ``u_lane3``
     - 375 ps
     - 158.9 ps
     - 216.1 ps
     - 242 ps
     - 109.8 ps
     - 132.2 ps
   * - ``u_desc``
     - 375 ps
     - 141.8 ps
     - 233.2 ps
     - 242 ps
     - 94.1 ps
     - 147.9 ps

The table gives the first budgets, and they are written again whenever a partition is laid out anew. In run R16 a lane's mean was 149.2 ps at SS and 99.0 ps at FF, as in release 1.1, and the descriptor partition's 190.0 ps and 132.7 ps. In run R17, with spare cells and decap in every partition, a lane's mean is 172.5 ps at SS and 114.4 ps at FF and the descriptor partition's 172.1 ps and 115.6 ps. The budgets are 202.5 ps and 127.6 ps for a lane and 202.9 ps and 126.4 ps for ``u_desc``. The spare flops are no sinks of these trees. The means moved by 23 ps in the lanes and by -18 ps in the descriptor partition when both were placed and their trees built anew, and this run did not separate the causes.

A pin passes when its early and its late arrival, in flat timing with every level's extracted parasitics, both lie within 25 ps of its budget at that corner. The derates spread a pin's arrivals by 27 to 31 ps at SS and 16 to 18 ps at FF (run R10), more than the 10% of its latency that the cell derates alone give, so the trunk aims each pin's middle at its budget and about 10 ps of aim is left at SS. The trunk is tuned at both corners at once, and a branch's delay scales from SS to FF by about 0.62 where the budgets need 0.61 (lanes) and 0.63 (``u_desc``), so ``u_desc`` lands about 6 ps early at FF. The budgets are kept in one file (``constraints/clock_budgets.txt``), written by ``scripts/clock_budgets.py`` from the measured means and the targets in the top's settings. The top's clock script, the flat check and the hand-off all read it, and ``make clock-budgets-check`` measures the routed partitions again and fails if the file no longer matches them.

The partitions' hold budgets rest on these figures. Each partition constraint holds its outputs 25 ps past its own mean edge and lets its inputs change 25 ps before it, so that two levels' registers can be clocked 50 ps apart. A pin within 25 ps of its budget puts that partition's mean register arrival within 25 ps of the flat target (375 ps at SS, 242 ps at FF), which keeps every boundary between two partitions inside that 50 ps. At the limits the rule leaves no margin: a lane pin 25 ps early facing a ``u_desc`` pin 25 ps late meets hold with nothing to spare, and a partition's own spread in flat timing is somewhat wider than on its own (146 to 183 ps from a lane's pin at SS, against 143 to 179 ps alone). The rule is a planning rule. What passes is hold in flat timing, which the flat run checks on every path and reports for each boundary group (lane to ``u_desc`` and back, lane and ``u_desc`` to the top and back, the ports), and which had at least 58 ps at FF on every boundary between two levels in run R10 (lane to the top), and 11 ps on the paths from the ports.

The top's own registers have only their mean set on the target, and nothing bounds a single register's arrival in that rule. A lane pin 25 ps early can launch into a top register clocked late by its own spread, so the top side of each boundary is held by the top's hold repair against the partitions' timing views, which carry the partition's own latency, and by the flat run, not by the budgets.

Trunk
~~~~~

The top's clock is a designed trunk, built by ``flow/clock_trunk.tcl`` before the tree builder runs. The script finds the clock port, the partition clock pins and the top's own sinks by query.

* The root buffer (``BUFx12f``, SLVT) sits at the ``clk`` pin in the middle of the north edge.
* Each partition pin has a branch of its own from the root. It starts with delay stages (``BUFx4f``) packed beside the root, then repeaters (``BUFx8``) at most 40 um apart along the north band to the pin, which is where the lanes' pins lie. The descriptor partition's pin lies right below the root, and its branch runs straight down the centre column to it. The number of delay stages is set for the pin's budget, and the cell of the last stage is then chosen from four buffers a few ps apart to bring the pin closer. The lanes are mirrored pairs about the root (163.5 um and 86.2 um to either side), so the branches to ``u_lane0`` and ``u_lane3``, and to ``u_lane1`` and ``u_lane2``, have the same wire and are tuned to the same budgets. Each branch is still tuned on its own, because legalization places the stages of a pair differently, and a pair can end one delay stage apart.
* The south branch runs from the root over the descriptor partition on the top's layers to a buffer below it, and on to a tap at the centroid of the top's own registers. The tree builder builds the leaves of every register of the top on ``clk`` from the tap (the FIFOs, crossbar slices, credit-message buffer and output stage, the ring node's main side and the reset synchronizers), with the partition pins kept out of its balancing. Delay stages between the root and the south branch are then set so that the mean arrival at the top's registers meets the flat target.
* Every trunk net has a non-default rule of twice the spacing and is routed on the clock's layers, M4 to M7. The top owns M7 and a third of M6 over the partitions, so the south branch crosses ``u_desc`` there. The trunk's cells and nets, and the net from the port to the root, are ``dont_touch`` once wired, so that neither the tree builder nor the repairs rebuild them. No wire is pre-routed.

The branches are tuned on placement estimates that use the extraction rules, which came within 2 ps of the extracted latencies at every pin. The flow reports each partition pin against its budget after the tree (``6_cts.clock_pins``) and after routing (``7_route.clock_pins``), so that a miss shows before flat timing.

Flat figures
~~~~~~~~~~~~

The figures below are from run R10 (``make flat-timing``, SS and FF each in a session of its own, the three netlists with every level's extracted parasitics and the 5% derates, early to late). The SRAM figures rest on typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Point
     - Budget
     - SS
     - FF
   * - each lane clock pin, early to late
     - 216.1 ps at SS, 132.2 ps at FF, within 25 ps
     - 196.6 to 228.3 ps
     - 123.5 to 143.1 ps
   * - ``u_desc`` clock pin, early to late
     - 233.2 ps at SS, 147.9 ps at FF, within 25 ps
     - 213.4 to 244.1 ps
     - 132.7 to 150.3 ps
   * - registers inside a lane, from its pin
     -
     - 146.3 to 182.5 ps
     - 99.7 to 124.8 ps
   * - registers inside ``u_desc``, from its pin
     -
     - 128.9 to 163.3 ps, its register files to 206.5 ps
     - 85.4 to 107.8 ps, its register files to 127.9 ps
   * - the top's own registers, mean
     - 375 ps at SS, 242 ps at FF
     - 379.6 ps
     - 240.4 ps
   * - every flop and SRAM clock pin, flat, latest arrival
     - 595 ps at most
     - 450.7 ps (an SRAM pin, an estimate)
     - 285.9 ps
   * - flat skew
     - 100 ps at most
     - 58.7 ps
     - 35.4 ps
   * - every flop on ``clk_ring``, latest arrival and skew
     - 595 ps and 100 ps at most
     - 92.4 ps, 5.9 ps
     - 56.5 ps, 5.7 ps

Flat skew is the spread of the late arrivals over every flop and SRAM clock pin of one clock at one corner, which is what the flat check holds to 100 ps. The top's mean comes from the route stage's report on extracted wires. The SRAMs are shallower than the registers around them in the lanes and later in the descriptor partition, whose register files are its latest sinks, so the request, grant and crossbar paths launch and capture across clock-depth differences. The flat run checks each such boundary at both corners, and marks the paths that start or end at an SRAM as estimates.

Floorplan
---------

The data flows from north to south, so the partitions stand in one row between the router pins on the north edge and the scratchpad pins on the south edge, west to east ``u_lane0``, ``u_lane1``, the centre column, ``u_lane2``, ``u_lane3``. The centre column holds ``u_desc`` at the lanes' height, with the clock entry and the credit-message output in the north margin above it (release 1.1; at release 1.0 they stood in a strip of their own above a shorter ``u_desc``). The crossbar and the top's other cells sit in the band below the partitions, around the scratchpad pins in the middle of the south edge. The ring node and the test ports are at the west edge. ``u_lane2`` and ``u_lane3`` are mirrored copies (``MY``), so that every lane's allocation and completion pins face the centre column. Pins of both levels are generated from one map (``flow/pins.map``). The channels between partitions are 11 um wide.

Each lane puts its two staging banks as two columns of two SRAMs along its west and east edges. The west column is mirrored, so that both columns' pin edges face the central logic strip, which is about 33 um wide. The input stage sits at the north end below the link pins and the output stage at the south end above the crossbar pins, and the allocation and completion pins are on the east edge. The descriptor partition puts its low static word, head copy 0 and even bitmap in a column on the west edge and the others on the east edge, facing the logic between them. SRAMs are placed by query on a pitch that lands their pin stubs on routing tracks, flush with the core edge so that no short row beside them is left without taps, with a 2.16 um halo.

The top owns a third of the M6 tracks over every partition: horizontal corridors 3.84 um wide every 11.52 um at the same heights in every partition, kept free by routing blockages in the partition flow and left open in the partition's abstract. A corridor that a partition's north edge cuts is kept free up to the edge, so a partition of 187.92 um, which is not a whole number of pitches, leaves the top 33.6% of its M6 tracks. Partitions route on M2 to M6 and the top on M2 to M7.

Utilization is standard-cell area (taps and buffers in, fill out) over the core area less the macro footprints, measured by ``scripts/check_floorplan.py`` on the placed database. The figures below are from run R12 (``runs/``), after placement with scan flops.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Cells (um2)
     - Macros (um2)
     - Utilization
     - Target
   * - ``rxu_lane``
     - 66.312 x 187.920
     - 3,650
     - 5,618
     - 53.3%
     - 54%
   * - ``rxu_desc``
     - 61.128 x 187.920
     - 4,720
     - 2,528
     - 52.7%
     - 52%
   * - ``rxu_top``
     - 392.040 x 244.080
     - about 5,700 of its own
     - the five partitions
     - 15.6% of the core less the partitions
     - none

The lane's outline is held at the freeze's 66.312 um by ``PARTITION_WIDTH``, because the limits hold its area, and the flow no longer widens it from the cells. The hold register and the write planning of releases 1.6 and 1.7 raise the lane to 3,827 um2 of cells at placement, 55.9% of the same core less the macros (run R20), inside the floorplan check's 2% of the target.

At release 1.0 the top's outline followed from the row of partitions as below. Release 1.1 keeps the rules and changes the descriptor partition's shape (Compact outline). The lanes and the descriptor partition with four channels of 11.016 um and margins of 10.8 um at the west edge (the ring and test pins) and at the east edge give a width of 414.936 um, so that the row is centred on the clock pin at 207.468 um, and the 1.6:1 outline then gives a height of 259.2 um, the nearest multiple of the 2.16 um macro pitch (1.6008:1). The lanes are 187.92 um tall and stand 8.64 um below the north edge, because a band of 4.32 um overflowed global route with the east-west nets that run above the lanes (run R06). The band below them, 62.6 um, holds the crossbar and the buses that run east and west to it. The plan's first estimate was 345 x 216 um, but the measured partitions are larger: the lane at ``IN_FLIGHT`` = 48 and the descriptor partition at 26,400 cells. ``scripts/check_floorplan.py`` holds the top to the 1.6:1 outline within 1% and every channel between neighbouring partitions to 12 um.

RTL freeze outline
~~~~~~~~~~~~~~~~~~

The RTL is frozen at the commit that states it in the README. The outline below is derived from the utilization targets (54% in a lane and 52% in the descriptor partition, standard-cell area over the core less the macros) and the row of partitions, and is measured on the routed levels of runs R08 and R09. It is fixed as a target from the freeze on.

=============== ==================== ============= ==============
Level           Width x height (um)  Area (um2)    Aspect
=============== ==================== ============= ==============
``rxu_lane``    66.312 x 187.920     12,461.35     1:2.83
``rxu_desc``    84.024 x 133.920     11,252.49     1:1.59
``rxu_top``     414.936 x 259.200    107,551.41    1.6008:1
=============== ==================== ============= ==============

Release 1.1 replaces the rows of ``rxu_desc`` (59.832 x 187.920 um, 11,243.6 um2) and ``rxu_top`` (390.744 x 244.080 um, 95,372.8 um2, 1.6009:1) with the compact outline below, under the specification's new limit of 96,000 um2 for the top.

Compact outline (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification now limits the top to 96,000 um2 at 1.6:1. The row of partitions sets the width, so the first step is the descriptor partition at the lanes' height. The figures below are worked from the synthesis and floorplan figures of run R08 and the rules of ``flow/floorplan.tcl`` and ``flow/top_outline.tcl``, and run R12 built them.

- Descriptor partition: core area = 3,956.3 um2 of cells x 1.14 (growth) / 0.52 + 2,528.1 um2 of macros = 11,201.5 um2. At the lanes' 187.92 um that is 59.608 um, or 1,104 sites, raised to 1,108 sites (a multiple of 8 plus 4, as for every partition) = 59.832 um. The outline is 59.832 x 187.920 um = 11,243.6 um2, against its goal of 11,253 um2, and its utilization target stays 52%. Its SRAM columns are 113.5 um high and, with their halos, 37.8 um wide, so at 187.92 um the logic gains about 37 um of full-width rows at each end, and the logic strip between the columns is 22.1 um wide.
- Row: a west margin of 10.8 um (ring and test pins), four lanes of 66.312 um, the descriptor partition of 59.832 um, four channels of 11.016 um (10.8 um snapped to the 0.432 um placement pitch, under the 12 um limit) and an east margin of 10.8 um give 390.744 um. The row stays centred on the clock pin at 195.372 um.
- Height: 390.744 / 1.6 = 244.215 um, and the nearest multiple of 2.16 um is 244.080 um (1.6009:1). The area is 95,372.8 um2, 11.3% less than release 1.0 and under the 96,000 um2 goal.
- Partitions: all five stand at y = 47.488 um (on the 0.064 um pitch), 8.672 um below the north edge, so the descriptor partition's corridors meet the lanes' at the same heights. The strip of 17.28 um above the descriptor partition goes. The clock entry, the trunk's root and the credit-message output (four buffer entries and the two-entry stage of 64 bits, about 400 flops) move into the north margin above it (8.672 x 59.832 um) and the channels beside it, next to their router pins.
- Band: 47.488 um high under all five partitions (62.6 um under the lanes and 97.2 um under the descriptor partition in release 1.0), 18,556 um2 across the row. The top's own cells took 6,005 um2 routed in run R10: the area left by the partitions is 34,284 um2 (17.5% used), and the band alone would be 32.4% used if it held them all.

Each lane's FIFO sits under the lane's south pins, and the four slices with their output stages sit over the scratchpad pins, which take the middle 56% of the south edge (x = 86 to 305 um). Every FIFO head goes to all four slices, so a word of 274 bits crosses the band east or west to the slices on the far side. The busiest cut is the one through the descriptor partition's column: the heads of ``u_lane0`` and ``u_lane1`` cross it eastwards and those of ``u_lane2`` and ``u_lane3`` westwards, about 1,100 nets. Below the partitions the band offers about 40 horizontal tracks per um after the router's 10% adjustment (M4 at 0.048 um and M6 at 0.064 um less its supply straps, and a third of M2), or about 1,900 tracks in 47.488 um, so the cut is about 58% full. The top's corridors on M6 over the partitions add 16 corridors of 60 tracks. In release 1.0 the same nets had 62.6 um below the lanes (about 44% full) and routed with no overflow (run R10).

The smallest outline follows from that cut. If the busiest cut may be at most 70% full, the band must be at least 1,100 / (0.7 x 40) = 39 um high, which gives a height of 235.6 um and, at 1.6:1, a width of 377 um. The row is then 13.7 um narrower than above, which only the margins can give, and the ring and test pins on the west edge and the trunk's repeaters in the east margin would have about 4 um. That outline (about 88,800 um2) is not laid out. We lay out the outline above first, and take the next step only if its global route shows the band's cut with room to spare.

Release 1.3 outline
~~~~~~~~~~~~~~~~~~~

The ``LAPPED`` counters (Lapped completions) add 133 flops and 4 clock gates to the descriptor partition, and the same rules give it a wider outline. The specification's goal for the partition is now at most 11,600 um2, the outline that 52% gives with those cells. Run R16 built it.

- Descriptor partition: core area = 4,056.0 um2 of cells x 1.14 / 0.52 + 2,528.1 um2 of macros = 11,420.0 um2. At 187.92 um that is 60.770 um, or 1,126 sites, raised to 1,132 sites = 61.128 um. The outline is 61.128 x 187.920 um = 11,487.2 um2, six site columns and two of the 0.432 um steps wider than release 1.1's.
- Row: the same margins, lanes and channels with the wider centre column give 392.040 um, 1.296 um more.
- Height: 392.040 / 1.6 = 245.025 um, and the nearest multiple of 2.16 um is still 244.080 um (1.6062:1, within the 1% that the floorplan check allows). The area is 95,689.1 um2, under the 96,000 um2 goal. A row 0.216 um wider would have rounded the height up to 246.240 um and 96,537 um2, past the goal; the channels or the lanes would then have had to give the width back.
- Partitions: ``u_desc`` stands at x = 165.456 um as before, and ``u_lane2`` and ``u_lane3`` move 1.296 um east. The lanes keep their layouts of release 1.1 byte for byte. Release 1.4 lays them out anew with spare cells and decap (run R17), so from then on they differ.

The descriptor partition keeps its utilization at 52% within the floorplan check's 2%, counted over the outline less the SRAMs. It placed at 52.8% in run R12 and at 52.7% in run R16. Partition pins sit on M5 (north and south) and M6 (east and west) only, and the partition pitch of 0.432 x 0.064 um is a whole number of M5 and M6 pitches, so y = 47.488 um keeps every pin on the top's tracks. The SRAMs inside a partition are placed on their pitch from the outline's origin.

Run R12 laid this outline out. Global route ended with no overflow and detailed route with no violation. On the routed top, 1,340 nets cross the middle of the band (x = 195.4 um) below the partitions, on 56% of the M4 tracks and 53% of the M6 tracks there, and the cuts at x = 160 and 230 um carry about 1,200 nets each. The count includes the configuration, scan and accept nets as well as the FIFO heads, so the estimate above was about 20% low.

Every level's rows, rails and straps stop 0.54 um (a pair of rows) short of its north and south edges (``CORE_INSET_Y``). With the rows on the edge, the top's GDS of release 1.0 reached 0.023 um past its outline with the M5 strap ends and their via pads, 0.022 um with the gate cuts of the edge rows and 0.009 um with the M1 and M2 rails and the M7 straps. The inset takes 72 um2 of rows from a lane and 65 um2 from the descriptor partition, which the utilization, counted over the outline less the SRAMs, does not show. ``make gds-extent`` checks each level's GDS against its outline.

ECO stage
---------

A late change to a block whose layout is signed off goes in as a functional ECO on the routed database, so that every placed cell and wire that the change does not need stays. Release 1.2 added the ``LAPPED`` counters to release 1.1's descriptor partition that way (runs R14 and R15). Release 1.3 took the change into ``rtl/`` and laid the block out anew, and release 1.2 is rebuilt from its own commit (see the README). The stage is kept for the next late change. Its make file is ``eco/functional.mk``, outside the build and CI, and it runs at commit ``61d499e``, where it is ``mk/eco.mk``.

For an ECO, the frozen design's RTL, testbench, flow and sign-off configurations stay as they are, so that ``make`` rebuilds the released layouts, and the change to the RTL and the testbench is a set of patches in ``eco/`` that make applies to a copy of the sources. The change logic is written as a module at the boundary of the routed netlist. Each input of that module is a net of the base (a register's ``QN``, an SRAM output, or the net on a pin that the change reads or moves), and each output drives a register's D pin or an SRAM input in place of its old net. A map names those pins, and new registers take the RTL's own names. The make file takes the module, its constraints and the map as ``ECO_CHANGE``, ``ECO_CHANGE_SDC`` and ``ECO_MAP``, and ``scripts/check_base.py`` compares the usual build with the release's hashes and the ECO's abstract with the base's (``ECO_BASE_HASHES``). The map's joins are an argument, not a proof. The ECO's own sign-off configuration proves its final netlist equal to the new RTL synthesized whole (``equiv`` and ``rtl``), with a ``[frozen]`` table against the base layout.

The ECO stage (``flow/eco_change.tcl``, ``make eco``) works on the partition's routed database:

#. The fill is removed, and the edits that ``flow/eco_edit.py`` writes from the synthesized module and the map create the cells and nets and move the pins.
#. Each new cell starts at the centre of the placed cells it connects to. Incremental global placement spreads the new cells with every cell of the base locked. Each new clock gate and its buffer are then moved among the registers that they clock, and detailed placement legalizes the new cells.
#. Repair buffers and sizes the new cells only. The base's cells and every net that the change does not read are ``dont_touch``, and the repair moves no cell. These marks come off again later (the cells' before the threshold swaps, the nets' before fill), but the spare cells and their tie nets keep theirs.
#. Incremental global and detailed routing wire the new and changed nets. Global routing keeps them below M6, which the top shares over the partition, and the detailed router still used M6 in a few places outside the corridors in release 1.2 (13 M6 blockages of the abstract gone and 26 new, run R15).
#. Repair rounds on extracted wires aim the change's paths at 25 ps of setup slack at SS, because sign-off times SS with the wires' highest resistance and capacitance, which the flow's one set of extraction rules does not.
#. Cells on paths still short of setup at SS take the SLVT version of the same cell in place, if hold keeps its margin through the cell at both corners: the change's own cells up to its margin, and the base's cells where a join lengthened a path of the base below 5 ps. Each swap of a base cell is listed in the run record.
#. Fill, the final database, the GDS and the views follow as for any level.

The stage stitches no scan. New registers stay off the chains until the block is laid out again, and ``make scan-cover`` fails on them: on release 1.2's netlist it lists the 133 ECO registers (run R16). The top keeps its layout only if the partition keeps its pins, which the base check compares, and its changed blockages must be judged by the top's sign-off on the merged GDS. ``make test-eco-edit`` synthesizes a small change (``tests/cases/eco``) and shows the edit generator reading its map and refusing six bad ones, each for its own reason.

Spare cells and metal-only ECOs
-------------------------------

Once the base layers are made, a fix can only be wired in metal, so every level carries islands of spare cells that such a change can use. An island is a small group of unused cells with its own tie cells. Every input of every spare is tied through the island's tie cells and every output is left open, so the spares hold a fixed state and load nothing. The stage ``flow/spares.tcl`` places the islands after the chains are stitched and before placement is legalized, and marks the spares and their tie nets ``dont_touch``, so that repair, the tree builder and the setup ECO neither size, buffer nor remove them.

Island
~~~~~~

The island's table is ``flow/spare_island.txt``. It covers the gates that a small logic fix needs, two flops of the kind that holds every register of the design, and one clock gate of the kind behind ``rxu_clock_gate``. The kit has no multiplexer cell, so AO22 serves as the 2:1 select (the select and its inverse from the island's inverters). The inputs column gives the tie cell that an input goes to, split so that each tie cell drives about half the island's 38 inputs.

============== ======================== ===== ======== =============
Kind           Cell                     Count Inputs   Width (um)
============== ======================== ===== ======== =============
inverter       ``INVx2_ASAP7_75t_R``    2     low      0.216
buffer         ``BUFx2_ASAP7_75t_R``    1     low      0.270
NAND           ``NAND2x1_ASAP7_75t_R``  2     high     0.324
NOR            ``NOR2x1_ASAP7_75t_R``   2     low      0.324
AND-OR         ``AO21x1_ASAP7_75t_R``   1     low      0.324
OR-AND         ``OA21x2_ASAP7_75t_R``   1     high     0.378
XOR            ``XOR2x1_ASAP7_75t_R``   1     high     0.648
2:1 select     ``AO22x1_ASAP7_75t_R``   2     high     0.486
flop           ``SDFHx1_ASAP7_75t_R``   2     low      1.350
clock gate     ``ICGx1_ASAP7_75t_SL``   1     low      0.972
tie high       ``TIEHIx1_ASAP7_75t_R``  1     (none)   0.162
tie low        ``TIELOx1_ASAP7_75t_R``  1     (none)   0.162
============== ======================== ===== ======== =============

An island is 15 spares and 2 tie cells, 8.316 um of row or 2.245 um2, of which the spares take 2.158 um2. The spares are RVT, since they wait for years at their leakage, and a fix that needs speed takes its own path's margin into account. The clock gate is the SLVT kind that the flow puts behind ``rxu_clock_gate``.

Spare flops
~~~~~~~~~~~

The spare flops' ``CLK``, ``D``, ``SE`` and ``SI`` are tied low, like every other spare input. A flop with its clock tied low is no sink of the tree, so the tree, its skew and the clock figures are those of the design's own registers, and the tree builder never meets a ``dont_touch`` flop. The spare flops are on no chain, because a chain through them would test cells that hold no function and would move again when a spare is used. ``make scan-cover`` lists them as spares, each with its reason, and still fails on any register that is neither on a chain, nor a synchronizer stage, nor a spare with every input tied and its output open, nor a used spare that ``flow/spares_used.txt`` lists with its reason.

A change that uses a spare flop connects its ``CLK`` to the nearest leaf net of the clock that the new register needs, and either splices it into the nearest chain of that clock or lists it as a used spare with its reason. A splice takes ``SI`` from the chain's previous flop, gives ``QN`` to the next flop's ``SI`` and puts ``SE`` on ``scan_en`` like its neighbours. It adds a stage and an inversion to the chain, so the change writes the chain list again from its netlist and ``make scan-shift`` must pass on it. In the partitions every spare flop lies within 1.1 um of a sink of a leaf net (run R17), so the tap adds well under a picosecond. At the top, 50 of the 85 islands have no register on ``clk`` within 25 um (17 in the channels, 17 at the ends of the band under the partitions, 7 in the band over them and 9 in the east and west margins), up to 160 um from one. Their flops serve a fix on ``clk`` only with a clock wire of that length and a budget of its own.

In the clock-gated domain the flop takes the ``GCLK`` net of the gate that clocks its neighbours. A new gated clock uses the island's clock gate, with ``SE`` on ``scan_en`` like every other gate. The gate takes its ``CLK`` from the input net of the leaf buffer that clocks the neighbours, not from the leaf net itself, and drives at most four flops, so that it stands in the leaf buffer's place in the tree. Fed from the leaf net, it would clock its flops 37 to 62 ps late at SS and 20 to 32 ps late at FF (the kit's tables at 6 to 12 fF), against a hold margin of a few ps in the partitions at FF.

Joining a leaf net reroutes the whole leaf, up to 57 sinks in a lane and 64 in the descriptor partition, so the arrival of every sink on a touched clock net is reported before and after the change, and its sign-off run includes ``make clock-budgets-check`` and ``make flat-timing``.

Where the islands go
~~~~~~~~~~~~~~~~~~~~

No point of a level's standard-cell area may be more than 25 um from an island's centre, so that a fix near any register finds spares within a wire of about 25 um, a few ps at SS on M3 to M5. The area is every row of a partition, which already leaves out the SRAMs with their halos, and at the top every row around the partitions: the bands under and over them, the west and east margins and the four channels between them. About a fifth of the top's cells sit in the band over the partitions (the credit-message unit, the main side of the ring node and the trunk) and in the west margin (the ring side of the node and the reset synchronizers). A regular grid would need a pitch of at most 35 um (25 um times the square root of 2) and would land many of its points on SRAMs, in pin corridors or in the top's partitions, so the stage places the islands by the farthest point first instead.

#. The area is sampled every 1.08 um along every fourth row.
#. Legal centres are the sample points with room for the island's row on both sides in the row, and at least 4.32 um clear of every signal pin (the pin corridors).
#. Each island goes to the legal centre nearest the sample point that is farthest from every island so far. A point whose nearest legal centre already holds an island is as close as it can get and drops out.
#. The stage aims at 21 um and at islands that hold at least 1% of the level's cells after 25% growth from repair and the tree. It stops once both are met or every point left beyond 21 um is as close as it can get, and fails if a point is left beyond 24 um. The margin below the limit allows for legalization, which moves an island's cells by about a micron, and for the sampling.

The island's cells go into four rows about its centre, and detailed placement legalizes them with the rest. Run R17 placed them as below. At the lanes and the descriptor partition the count comes from the 1% rule, and at the top from the reach.

=============== ======= ====== ===== =========== ================
Level           Islands Spares Ties  Area (um2)  Farthest (stage)
=============== ======= ====== ===== =========== ================
``rxu_lane``    19      285    38    42.7        21.5 um
``rxu_desc``    24      360    48    53.9        19.2 um
``rxu_top``     85      1,275  170   190.9       20.8 um
=============== ======= ====== ===== =========== ================

``make spare-check`` reads each level's final database and netlist and fails on an island that is missing or short of its table, a free spare with an input that is not on its island's tie cells or an output that drives anything, a spare cell or tie net without its ``dont_touch`` mark, a point of the area beyond 25 um from an island's centre, free spares under 1% of the level's placed cells, or a spare that the netlist connects otherwise than the database. A spare that a change has used is held to its own rules (see Metal-only ECOs).

``make handoff`` adds each level's list of spare cells (``LEVEL_spares.txt``) with each cell's lower-left corner, width and height in the level's own frame, its orientation, its island and whether it is used. A place in the lane's own frame is misleading at the top for the mirrored lanes. For example, a flop 1.35 um wide at x = 43.956 um in the lane sits in ``u_lane2``, which is placed MY at (237.6, 47.488), at x = 237.6 + 66.312 - 43.956 - 1.35 = 258.606 um, and its orientation R0 becomes MY. The hand-off therefore also lists every spare of the top and of its five partition instances in the top's frame (``rxu_top/rxu_top_spares_all.txt``), with the instance path (``u_lane2/spare_05_flop_1``), from each instance's origin and orientation in the top's database. Every cell of that list must be found at its box and orientation in the merged GDS of the top, or the hand-off fails.

Metal-only ECOs
~~~~~~~~~~~~~~~

A metal-only change keeps the base layers of every level as they are: every cell with its place and orientation, fill, decap and tap cells included, and with them every layer up to M1. It may change V1 and the routing layers apart from the power grid, M2 to M7 at the top and M2 to M5 in a partition, inside the abstract's M5 blockage. A partition's abstract keeps its routed M6 wires in the top's corridors and its M5 at the pin edges, which the top was routed and checked against, so a partition's change stays off both. It keeps the grid, the pins and their shapes, the outline and every cell of the clock tree. In the routed lane of run R17, 92,203 of the 92,210 signal vias from M2 land inside one rectangle of their cell's M1 pin (the other 7 were not checked) and no signal net has an M1 wire, so a new connection needs no M1.

The change is a script on the routed database. Unlike the ECO stage, it keeps fill, decap and taps in place. Each spare that it uses leaves its tie nets and joins the nets that the fix names, the wires of every touched net are removed, and global and detailed routing wire them again around the fill while every other routed net is held as fixed shapes. A checker marker fails the change, since trading a decap cell for filler would change the base layers. The kit has no antenna rules and the islands no diode, so the antenna effect of the new wires is not checked. The used spares go into ``flow/spares_used.txt`` with the reason for each (below). The new layout then gets a whole sign-off run, with a ``[frozen]`` table that holds it to the released database (``base_layers``, ``pins`` and ``outline``). Any change inside a partition changes its timing views, so the top's sign-off and ``make flat-timing`` run again on the new views. At the top a partition's change must keep its pins, or the top is laid out again. Release 1.5 fixed the lanes' link credit rule (Link credits) that way with three spare gates of one island, and its stage routed only the changed nets, since the router otherwise moves neighbouring nets as well (run R18). Release 1.6 laid the lanes out anew with that rule in ``rtl/``, so no spare is used now, and the stage, its change table and release 1.5's sign-off configuration stay in ``eco/`` and run at commit ``61d499e``.

A metal-only fix is small. Within 25 um of any point it finds one island (two flops, one clock gate, two AO22, two NAND2, two NOR2 and six other gates), and within about 40 um two. A fix of a few gates and a register or two fits. A change across a bus, such as a gate on each of a crossbar slice's 256 bits or a pipeline register on a lane's datapath, and a new synchronizer (the islands hold no flop with an asynchronous reset) go through the ECO stage with new base layers.

Every spare that a change uses is listed in ``flow/spares_used.txt`` in the same commit, one line each with the level, the instance and the reason (free text to the end of the line). Such a spare may leave its tie nets and drive a net, but every input must be on a net that something drives, no output may share its net with another driver, and the cell keeps its ``dont_touch`` mark. It no longer counts towards the 1% share, and the check's report gives the free and used counts and the free spares left in each island with a used one. Its island still counts as complete. The check fails on a listed instance that is not a spare of its level, and it cannot run without the file or with a line that it cannot read. The lists of the hand-off mark the used spares.

Fill and decoupling
~~~~~~~~~~~~~~~~~~~

After routing, the rows' gaps take the kit's decap cells, the widest that fits first (``DECAPx10`` to ``DECAPx1``, 22 to 4 sites), and plain filler only where no decap cell fits. The decap cells' first metal lies inside their outline, away from the rails, and signals are routed from M2 up, so the router's checker runs again after fill, and a decap cell beside any marker gives its gap to plain filler. The kit's Liberty files have no decap cells, so no power or drop figure counts them. Their leakage at TT comes from a transistor-level simulation of the kit's cell netlists.

Partition timing views
----------------------

Each partition's timing views add a limit of 20 fF on its outputs (``constraints/rxu_desc_views.sdc`` and ``constraints/rxu_lane_views.sdc``), which only the views read. The limit is twice the ``set_load`` of the partitions' constraints. Without a limit on the design, the view writer works out the clock pin's minimum period with every output at its driver's own limit, 92 fF on the descriptor partition's ``scan_out[0]``, whose net also feeds the tag unit's idle logic. That path does not fit in the period at such a load, and release 1.1's slow view stated 888.896 ps, which the top's sign-off read 0.004 ps inside the period. The limit becomes a capacitance check on the partitions' pins at the top, where the largest load was 13.5 fF in release 1.2 (run R15).

The lanes took the limit in release 1.4. With it, the slow views give a minimum period of 845.3 ps for the lane and 871.2 ps for the descriptor partition (run R20), 43.6 and 17.7 ps inside the period of 888.9 ps. In run R17 the lane's view written from the same layout without the limit gave the same period as with it, so the lane's minimum period was set by an internal path and not by an output load; that was not tried again on the later layouts.

Power grid and IR drop
----------------------

Each partition carries a grid from the M1 and M2 rails to M6, with straps over the SRAMs that reach their M4 supply pins and supply pins on M6 outside the top's corridors. The top adds pairs of M7 straps every 10.8 um over everything and joins the partitions' M6 pins with vias alone. The pairs sit in the middle of the widest gap between the partitions' edges modulo their pitch, at least 2.2 um clear of every edge (2.276 um in run R12), because a pair over an edge put the vias of the top's and the partition's M6 too close for the V6 spacing rule. The top's own M6 straps run at the partitions' strap heights for the same reason. The top is fed over its M7 straps, its supply pins, as a block under the tile's grid, and its sign-off configuration names no other sources. The static drop limit of 3% is shared, 2% inside each partition and 1% in the top, with 2.5 mW per ``fakeram_256x128`` and 1.5 mW per other SRAM.

Scan
----

Flops are swapped for scan flops after the floorplan and stitched by location after the first global placement, in chains of at most 400 flops that never mix clocks and never end on a synchronizer's first stage. Each partition declares its chains in its RTL, so that its LEF and RTL agree: 16 in a lane and 20 in the descriptor partition. The top adds 24 chains of its own, since it has about 7,300 flops on ``clk`` and 250 on ``clk_ring`` (first placement), and a chain never mixes clocks. The clock with the most flops takes the first ports, so chain 107 holds the ring node's flops on ``clk_ring`` and every other chain is on ``clk``. The top's constraints time each scan port on its own chain's clock, with 200 ps outside in shift mode and 20 ps in functional mode, where the ports carry nothing. The top brings every chain to its own ``scan_in[107:0]`` and ``scan_out[107:0]``: bits ``16l+15`` to ``16l`` belong to lane ``l``, bits 83 to 64 to ``u_desc`` and bits 107 to 84 to the top. The kit's scan flop has only an inverted output, so the chains invert at every stage. Clock gates are the kit's ICG cells behind ``rxu_clock_gate``, with their test enable on ``scan_en``.

``make scan-cover`` counts the registers in each level's final netlist, traces every chain from ``scan_in[k]`` to ``scan_out[k]``, and fails on a register that is on no chain, or on a synchronizer flop that is on one. It finds the synchronizers by their connections, not by module names, so a synchronizer that synthesis flattens into its parent is found all the same. A synchronizer is a pair of the kit's asynchronous set/reset flops on one clock from an input port. The first flop takes a tie cell or a register of another clock on ``D`` and drives nothing but the second flop's ``D``, through buffers and inverters only. A pair of the same shape that has a flop on a chain fails the check, whatever its cells, and so does an asynchronous set/reset flop in no such pair. A pair fed from an input port is not taken as a synchronizer, because the netlist does not tell on which clock the port changes. The spare flops are listed apart, each with the tie cell that holds its inputs (Spare flops, above). In run R17 every register is on a chain but the synchronizer flops and the spare flops: 5,408 of a lane's 5,446 registers, whose other 38 are spares, 6,221 of the descriptor partition's 6,269 with 48 spares, and 7,544 of the top's 7,730, whose other 186 are the 16 flops of its three reset and five crossing synchronizers and 170 spares.

Sizes
-----

The staging memory holds 512 flits (two banks of 256 words of 256 bits, each bank two 128-bit macros), which covers a 32-flit packet per context for 16 contexts and, with four-flit packets, the 128 contexts that the link credits allow at ``IN_FLIGHT`` = 32. The link credit rule keeps the router's credits at or below four times the free contexts, since four flits is the shortest packet, so the credit loop never lets a head flit find no context (Design review, the case of four lanes of four-flit packets on one bank).

The lane's FIFO in the top is four entries deep. The credit loop from the lane's output register through the FIFO's write, its pop, the registered credit in the top and the lane's credit input register takes four cycles, so four credits keep one word per cycle flowing. Each boundary register that placement adds to that loop needs one more entry and one more credit. The credit-message buffer in the top has four entries for the same reason.

The descriptor partition counts open grants per tag in 8 bits, since a tag can have at most 4 x (``IN_FLIGHT`` + 4) = 208 packets granted and not complete. Credits due are 7 bits wide and saturate at 127, which only a sender that ignores its credits can reach.

``IN_FLIGHT`` moves the lane's size most. We synthesized the lane at three values at the slow corner (run R01) and chose 48, which comes nearest the estimate of 22,000 cells.

=============== ============ ===================
``IN_FLIGHT``   Lane cells   Difference to 22,000
=============== ============ ===================
16              10,734       -11,266
32              15,851       -6,149
48              20,724       -1,276
=============== ============ ===================

Planned cell counts
~~~~~~~~~~~~~~~~~~~

The requirements gave each level a first estimate of its cells. The planned size below replaces it with what the function needs: the flops of every unit counted from the RTL's widths and depths at ``IN_FLIGHT`` = 48, the clock gates that the RTL instantiates, and the other cells at the ratio per flop that synthesis of the frozen RTL gave for the level (runs R08 and R09). That ratio is read from the level's synthesis report: every cell that is neither a flop nor a clock gate, inverters, buffers and ties included, over the flops. The kit's flop has an inverted output only, and inverters are a large share of those cells (3,546 of 10,291 at the top). The planned size is rounded to the nearest hundred cells. Because the ratio comes from the same synthesis, the planned size equals the synthesized count within the rounding. What it adds is the flop count from the RTL, which synthesis keeps but for bits that nothing reads, and a size that follows from the function rather than from the first estimate. ``scripts/check_targets.py`` holds each level's synthesized cell count to at most 1.1 times its planned size (``make check-targets``). The flops are counted exactly, so the tenth covers only the mapping of the other cells, and every level's bound stays under its locked limit of cells, which is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Planned size
     - Synthesis, runs R08 and R09
     - Synthesis over planned
     - Locked limit
   * - ``rxu_lane``
     - 22,000
     - 20,700
     - 20,724 each
     - 1.001
     - 44,000
   * - ``rxu_desc``
     - 20,000
     - 26,400
     - 27,116 (run R16)
     - 1.027
     - 40,000
   * - ``rxu_top`` own
     - 10,000
     - 17,900
     - 17,876
     - 0.999
     - 20,000
   * - all
     - 118,000
     - 127,100
     - 127,182
     - 1.001
     -

Counts include buffers and ties and exclude the SRAMs and, at the top, the partitions. The descriptor partition's figure is that of release 1.3, which holds the ``LAPPED`` counters (Descriptor partition cells), and the others are unchanged since runs R08 and R09.

Top cells
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Entries x width, per instance
     - Flops
     - Clock gates
     - Other cells at 1.361 per flop
   * - lane FIFOs (``rxu_top_fifo``)
     - 4
     - 4 x 276 (context 6, word address 14, data 256), pointers 2 x 2, valid flags 4, credit 1
     - 4 x 1,113 = 4,452
     - 16
     - 6,060
   * - crossbar output stages (``rxu_top_skid`` in each slice)
     - 4
     - 2 x 276 (lane 2, context 6, bank address 12, data 256), valid flags 2
     - 4 x 554 = 2,216
     - 4
     - 3,017
   * - arbiters (``rxu_top_arbiter``)
     - 4
     - priority pointer 2
     - 4 x 2 = 8
     -
     - 11
   * - accept registers (in each slice)
     - 4
     - valid 4, context 6
     - 4 x 10 = 40
     -
     - 54
   * - credit-message buffer (``rxu_top_fifo`` in ``u_cmsg``)
     - 1
     - 4 x 64, pointers 2 x 2, valid flags 4, credit 1
     - 265
     - 4
     - 361
   * - credit-message output stage (``rxu_top_skid`` in ``u_cmsg``)
     - 1
     - 2 x 64, valid flags 2
     - 130
     - 1
     - 177
   * - ring node, ring side (``rxu_top_ring_node``)
     - 1
     - frame 96 and valid 1, access 81 (write 1, address 16, data 64), response 66 (status 2, data 64) and pending 1, state 2, request 1, four levels seen 4, four synchronizers 4 x 2
     - 260
     -
     - 354
   * - ring node, main side (``rxu_top_ring_main``)
     - 1
     - access copy 81, response 66, LAST_ACCESS 27 (count 8, status 2, write 1, address 16), handshake 7, request synchronizer 2
     - 183
     -
     - 249
   * - reset synchronizers (``rxu_reset_sync``)
     - 3
     - two stages
     - 3 x 2 = 6
     -
     - 8
   * - total
     -
     -
     - 7,560
     - 25
     - 10,291

Its synthesis report (run R09) counts exactly these 7,560 flops, 16 of them with an asynchronous reset in the synchronizers, the 25 clock gates and 10,291 other cells, 3,546 of them inverters, which gives the ratio: 10,291 / 7,560 = 1.361. The top's planned size is 7,560 + 25 + 10,291 = 17,876 cells, 17,900 rounded. Of the flops, 264 are on ``clk_ring`` (the ring side and the two synchronizers of ``clk_ring``) and 7,296 on ``clk``.

The ratio is the level's average. Synthesis flattens the top, so its report does not split the other cells by unit, and the table spreads them in proportion to the flops. In the RTL most of them are the crossbar's multiplexers: each FIFO's read selection of one of four entries (4 x 276 bits, and 64 in the credit-message buffer), each slice's choice among the four lanes' heads (4 x 274 bits) and each output stage's load from its second entry or its input (4 x 276 bits, and 64 in the credit-message output). The FIFO entries and the second entries load through their clock gates with no multiplexer, and the ring node's registers hold little logic beside them.

The first estimate of 10,000 cells rested on 5,400 flops for the crossbar (Design review, the case of the crossbar's flops and multiplexers). That is 20 words of 270 bits, which matches 16 FIFO entries and one register per slice. The RTL's words are 276 bits, each slice's output stage holds two words so that the late ``spm<j>_ready`` steers only its output register (Top level, Crossbar), and the credit-message output (395 flops) and the ring node (443) come on top: 7,560 flops, 1.4 times 5,400.

Lane cells
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Entries x width
     - Flops
   * - context table
     - 48 x 78 (the 74 bits of an entry, accept count 3, retry pick 1)
     - 3,744
   * - context control: input registers of grants, accepts and completion credits, request and completion registers, credits, pointers and counts
     - 38 + 29 + 32 + 26 + 6, retry timer 4, pointers and counts 41
     - 176
   * - input stage: flit register, held head flit, decoder, write pointer and credit rule
     - 256 + 256 + 55
     - 567
   * - output stage: word queue, output register, cursor, scatter addresses, crossbar credits
     - 2 x 276 + 277 + 92
     - 921
   * - reset register
     - 1
     - 1
   * - total
     -
     - 5,409

Synthesis (run R08) keeps 5,408 of these flops, since the request pointer's lap bit is never read, and adds one clock gate (the held head flit) and 15,315 other cells, 2.832 per flop. The planned size is 5,408 + 1 + 15,315 = 20,724 cells, 20,700 rounded. The context table and its selection logic are most of the lane: between the three points of run R01 each context adds about 310 cells (15,851 - 10,734 = 5,117 for 16 contexts, then 4,873 for 16 more). The lane is 0.94 times its first estimate, which set ``IN_FLIGHT`` (above).

Descriptor partition cells
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Unit
     - Entries x width
     - Flops
   * - open-grant counts
     - 256 x 8
     - 2,048
   * - enable, generation and pending flags
     - 256 x 3
     - 768
   * - error counters
     - 32 x 32
     - 1,024
   * - allocation request queues
     - 4 x 4 x 31 (tag, sequence, context, last)
     - 496
   * - completion queues
     - 4 x 4 x 25 (tag, sequence, generation)
     - 400
   * - posting queue
     - 4 x 38 (node, tag, count, head)
     - 152
   * - pin registers: requests, length errors, completions, message credit, configuration port, reset
     - 128 + 4 + 104 + 1 + 164 + 1
     - 402
   * - allocation pipeline: address and check stages, grant registers, last lane, queue pointers
     - 64 + 44 + 152 + 2 + 28
     - 290
   * - completion pipeline: four stages, poller, queue pointers, source pick, commit and credit returns
     - 461 + 17 + 28 + 17
     - 523
   * - posting output, configuration port, sweep, ready flags and the enable's idle check
     - 75 + 71 + 12
     - 158
   * - total
     -
     - 6,261

The table counts the RTL with the ``LAPPED`` counters (Lapped completions), which added 133 flops and 4 clock gates to the 6,128 flops before them: the four ``LAPPED`` counters (4 x 32 flops, each with its clock gate), the copy of slots_log2 in the completion pipeline's read stage (4) and the flop that marks a static write's second cycle (1).

Synthesis (run R16) keeps 6,221 of the 6,261 flops: bits 15:14 and 63:46 of the configuration data reach no register field, so the port's two data registers lose 20 bits each. It adds 288 clock gates, one per open-grant count and one per error counter, and 20,607 other cells, 3.31 per flop, for 27,116 cells. The planned size stays 26,400, worked out before the counters from release 1.1's synthesis (6,088 flops, 284 clock gates and 20,038 other cells, 3.291 per flop, run R08), so synthesis is 1.027 times it, inside the tenth that the size check allows. The partition is 1.36 times its first estimate mainly because of the open-grant counts and pending flags that the second round of the Design review added (its cases S1 and S2), 2,304 flops and 256 clock gates, and the 28 error counters of 32 bits of release 1.1 (896 flops and 28 clock gates).
