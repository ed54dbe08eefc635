Descriptor partition
====================

The descriptor partition (``rxu_desc``) owns the 256 receive descriptors. It grants one allocation per cycle to the four lanes, takes one completion, enable, register read or pending post per cycle into its completion pipeline, posts credit messages to the top and serves the configuration port. Its state sits in six SRAM macros and a few flop arrays.

=================== ======================= ================================================ ==============================
Instance            Macro                   Contents                                         Ports used by
=================== ======================= ================================================ ==============================
``u_static_low``    ``rxu_sram_256x64``     base, slots_log2, pitch_log2, stride at tag      allocation (read), ring
``u_static_high``   ``rxu_sram_256x64``     node, threshold at tag                           completion (read), ring
``u_head0``         ``rxu_sram_rf128x64``   head and credits due, two tags per word          completion (read and write)
``u_head1``         ``rxu_sram_rf128x64``   the same contents as ``u_head0``                 allocation (read), completion (write)
``u_bitmap0``       ``rxu_sram_rf128x64``   bitmaps of the even tags                         completion (read and write)
``u_bitmap1``       ``rxu_sram_rf128x64``   bitmaps of the odd tags                          completion (read and write)
=================== ======================= ================================================ ==============================

The register files are addressed by ``tag[7:1]``. In the head copies ``tag[0]`` selects the 32-bit half under the write mask, and each half holds the head in bits 15:0 and the credits due in bits 22:16. The static words are stored in the layout of their registers (DESC_LOW and DESC_HIGH), with the unnamed bits written as 0.

Flops hold the enable, the generation and the post-pending flag of every tag, the open-grant count of every tag, and the error counters. All of them are cleared by the main reset.

Every port is registered next to its pin. ``rst_n`` is registered once at the pin, and every flop that needs a reset uses that registered copy as a synchronous reset. Queue entries and pipeline payload have no reset, because their valid bits cover them.

Allocation pipeline
-------------------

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
-------------------

Six sources compete for the completion pipeline, round-robin: the four lanes' completion queues (four entries each), the configuration port and the pending-post poller. One operation is dispatched per cycle. A completion leaving its queue returns a ``done_credit`` pulse to its lane. The pipeline has four stages, with the register-file writes taken at the end of the post stage.

====== ======== ================================================ ====================================================================
Cycle  Stage    Memory ports                                     Work
====== ======== ================================================ ====================================================================
c      dispatch read ``u_bitmap0`` or ``u_bitmap1`` and          round-robin pick, tag compared against the three older operations
                ``u_head0`` at ``tag[7:1]``, read
                ``u_static_high`` at tag
c+1    read     read data                                        bitmap word and head half selected by ``tag[0]``, forwarding from
                                                                 the operations two and three ahead, generation compared, sequence
                                                                 bit decoded, open-grant count decremented for a completion
c+2    update                                                    forwarding from the operation one ahead, window, duplicate and
                                                                 generation checks, bit set, head advance
c+3    post     write ``u_bitmap0`` or ``u_bitmap1``,            credits due plus the advance, post decision, posting queue push,
                ``u_head0`` and ``u_head1``                      pending flag, configuration result, error counter
c+4    held                                                      the post result is kept one more cycle for forwarding
====== ======== ================================================ ====================================================================

The update stage works on the bitmap and head only. It ORs the sequence bit into the bitmap and finds the run of set bits that starts at the head bit. We compute that run as a carry chain over the bitmap written out twice, seeded at the head bit, so a run that wraps past bit 63 continues in the upper copy. The run's bits are cleared, the head moves to the first clear bit (and its upper ten bits step by one when the run covers bit 63), and the advance is the run's length, 0 to 64. The result replaces the old state only when the completion is accepted, so the bit at the head is always clear between operations.

A completion is accepted when its generation matches, its offset ``(seq - head) mod 2^16`` is below 64 and its bit is clear. Otherwise it is counted on its lane, in this order: ``STALE``, ``WINDOW``, ``DUPLICATE``. A completion behind the head has a large offset and counts as ``WINDOW``. Every completion, whatever its outcome, decrements its tag's open-grant count.

Forwarding
~~~~~~~~~~

The register files return the old contents when a word is read in the cycle in which it is written, and an operation's write lands at the end of its post stage. An operation therefore misses the updates of the three operations ahead of it, and takes them by tag from the stage registers instead. The match bits are computed at dispatch, so every forwarding multiplexer is selected straight from a flop.

================= ======================================== ======================================== ========================================
State             Operation one ahead                      Operation two ahead                      Operation three ahead
================= ======================================== ======================================== ========================================
bitmap and head   update stage, from the update register   read stage, from the update register     read stage, from the post register
credits due       post stage, from the post register       update stage, from the post register     read stage, from the post register
================= ======================================== ======================================== ========================================

When several operations ahead have the same tag, the youngest one wins, because it already holds the updates of the older ones. Every operation, including a rejected completion, a register read and a poll, carries the tag's current state to the next stage, so a match never needs to know what the older operation did. The only single-cycle loop is the bitmap and head update, from the update register through the forwarding multiplexer, the checks and the carry chain back to the update register. The credits loop is a separate one, in the post stage. Completions of X, Y, X in consecutive cycles therefore see each other's updates exactly as X, X does, and the pipeline never stalls for a tag.

Enable, generation and pending flags are flops. They are written at the end of a stage and read in a later cycle, so they need no forwarding.

Credit posting
--------------

A credit message is posted by the post stage in three cases:

* a completion that takes effect, when credits are due and they reach the threshold or the posting queue is empty,
* an enable, always,
* a poll, when the tag has credits due.

A post pushes the node, tag, count (all credits due) and new head into the posting queue and sets the credits due to 0. When the queue is full the operation still takes effect and the credits due are kept. Any operation that leaves credits due without posting them sets the tag's pending flag, also below the threshold, so that the last credits of a stream are never stranded. A post clears the flag. A threshold of 0 or 1 posts at every advance. Credits due are 7 bits wide and saturate at 127, which only a sender that ignores its credits can reach.

The posting queue has four entries. A message leaves the queue for the ``cmsg_valid`` and ``cmsg_data`` output register when the partition holds one of its four credits for the top's buffer. Each ``cmsg_credit`` pulse returns one credit.

The poller picks the next pending tag after the last one it served, round-robin over the 256 tags, and registers its pick. It offers a poll to the completion pipeline while the posting queue is empty and no other poll is in the pipeline, so that polls never take a completion's slot while messages are flowing. Because the pick is registered, it can be one cycle stale. A stale poll finds no credits due, clears the flag and changes nothing else.

Enable sequence
---------------

An enable is a DESC_CTRL write with bit 0 set. It runs as follows:

#. The access is decoded. If the tag is enabled, it is answered ``REJECT`` with no change.
#. The port waits until the tag's open-grant count is zero and no grant of the tag is in the address stage. The count goes up with every granted grant in cycle 6 and down with every completion of the tag in its read stage, so a zero count means every packet granted under the old generation has entered the completion pipeline ahead of the enable.
#. The enable is dispatched into the completion pipeline. Its update stage clears the bitmap and loads the head from the write data. Its post stage sets the credits due to 64, posts them, and writes both head copies and the bitmap.
#. The response (``OK``) is loaded into the response register at the end of the post stage.
#. One cycle after the post stage, the enable flag is set and the generation flips. The delay makes sure that no allocation sees the tag enabled together with a head read before the enable's write.

Allocation sees the tag disabled throughout, so nothing is granted between the start of the wait and the flag. The open-grant count is 8 bits wide, because a tag can have at most four lanes' contexts and their unfreed completions open, ``4 * (IN_FLIGHT + 4)``, which is 208 at the largest ``IN_FLIGHT`` of 48. It is kept as an 8-bit maximal-length shift register per tag with XNOR feedback, stepped forward on a grant and backward on a completion, so that all zeros is a count of zero and the period of 255 covers that bound. Each count has its own clock gate, which runs only in a step or a reset.

A disable (DESC_CTRL write with bit 0 clear) clears the enable flag at once and is answered ``OK``, whether or not the tag was enabled.

Configuration port
------------------

The port serves one access at a time. The request is registered at the pins and held there until the next request. The response is a one-cycle pulse from the response register.

========================= ====================================================== ==================================
Access                    Path                                                   Status
========================= ====================================================== ==================================
DESC_LOW, DESC_HIGH read  one cycle of both static SRAMs, data in the next cycle ``OK``
DESC_LOW, DESC_HIGH write one cycle of both static SRAMs                         ``OK``, or ``REJECT`` out of range
DESC_CTRL read            completion pipeline, state after every older operation ``OK``
DESC_CTRL write, enable   wait for no open grant, then completion pipeline       ``OK``, or ``REJECT`` if enabled
DESC_CTRL write, disable  enable flag cleared at once                            ``OK``
DESC_BITMAP read          completion pipeline                                    ``OK``
DESC_BITMAP write                                                                ``REJECT``
ERR_COUNT read            counter read at once, kind 7 reads 0                   ``OK``
ERR_COUNT write           counter cleared at once, kind 7 has no counter         ``OK``
any other address                                                                ``REJECT``
========================= ====================================================== ==================================

UNIT_STATUS and LAST_ACCESS belong to the top's ring node. If they ever reach this port, they are answered ``REJECT``, like every address outside the map. The range checks are those of the register map: slots_log2 from 6 to 12, pitch_log2 up to 13 and threshold up to 64. A rejected write changes nothing. The DESC_CTRL read returns the enable and generation flags, the pending flag, the head and the credits due as the completion pipeline sees them in the read's post stage.

A static access holds the static SRAMs for one cycle, in which neither allocation nor the completion pipeline dispatches.

Error counters
--------------

The 28 counters (four lanes by seven kinds) are 32 bits wide and saturate at ``0xFFFFFFFF``. ``BEHIND``, ``DISABLED`` and ``RETRY`` are counted in allocation cycle 6, ``STALE``, ``WINDOW`` and ``DUPLICATE`` in the completion post stage, and ``LENGTH`` from the registered ``alloc_err_len`` pulses, up to one per lane per cycle. Each counter has its own clock gate, enabled by an event, a clear or the reset. An ERR_COUNT write clears the counter. If an event of that counter comes in the same cycle, the clear wins and the event is not counted.

Reset and sweep
---------------

The main reset clears every queue, pipeline valid bit, flag, count and counter. After the reset is released, the sweep writes zero to words 0 to 127 of both head copies and both bitmaps, one word per cycle with the full mask, which takes 128 cycles. The partition's ready flop and the ``alloc_ready`` and ``cfg_ready`` registers are set together at the end of the last sweep cycle. Before that, neither pipeline dispatches. The static SRAMs are not swept, so their fields survive the reset.

Requests that meet
------------------

=========================================================== =============================================================================
Requests that meet                                          Outcome
=========================================================== =============================================================================
two completions of one tag in consecutive cycles, or with   each sees the other's update, in pipeline order, through forwarding
one or two other operations between them
completion and enable of one tag                            the enable waits until every completion of the old generation has entered the
                                                            pipeline, so all of them are ahead of it and use the old state
completion and DESC_CTRL or DESC_BITMAP read of one tag     in pipeline order, the read sees every operation dispatched before it
ring static access and allocation or completion             the ring access takes one cycle of both static SRAMs, and neither pipeline
                                                            dispatches in that cycle
allocation and completion of one tag                        allocation reads head copy 1 up to four cycles behind the completion pipeline
several completion queues, the ring and the poller          round-robin over the six sources, one dispatch per cycle
several lanes' allocation requests                          round-robin over the four lanes, one dispatch per cycle
grant and completion updating one open-grant count          both take effect in the same cycle
error event and ERR_COUNT write of one counter              the clear wins and the event is lost
post wanted while the posting queue is full                 the update takes effect, credits stay due, the pending flag is set
=========================================================== =============================================================================
