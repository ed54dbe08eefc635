Protocol models
===============

RXU's sequence, window and credit rules are checked in two small Murphi models before the protocol RTL is trusted. The message model follows packets, grants, completions, credit messages and ring writes between a sender, one descriptor and three lanes. The pipeline model follows the descriptor partition's completion and allocation pipelines cycle by cycle. Both are explicit-state models run by rumur, at the smallest size at which requests collide.

``make model`` builds and runs both (rumur's C output compiled with ``-O2 -mcx16``, four threads, five minutes per model) and fails on any error, time-out, crash or missing tool. It prints the states and time of each run. It runs outside CI. ``make model MURPHI_BREAK=name`` runs a broken variant instead, in every model that has it, and is expected to fail with a counterexample. The variants are selected through the ``BREAK`` constant of each model, so the checked model and its broken variants are one file.

Both models post credits by the rule of the specification's section on completion, head and credits, which the RTL's post stage implements:

* an accepted completion posts when credits are due and they reach the threshold or the posting queue is empty,
* an enable always posts,
* a poll posts whatever is due,
* any operation that leaves credits due without posting them sets the tag's pending flag, also below the threshold, and a post clears it,
* the poller offers a poll only while the posting queue is empty and no other poll is in the pipeline.

Message model
-------------

The message model (``model/murphi/messages.m``) contains one sender, one descriptor with a window of two and four slots, two lanes for the sender's stream, a third lane for the sender's copy in flight, and a posting queue shared with the other tags. Each rule is one message or one step of one unit.

* The sender sends a packet on either stream lane while it holds a credit. It can also send one copy of a packet that it has sent: a late copy of a packet that head copy 1 has passed, on a stream lane, or a copy of a packet that may still be in flight, on the third lane.
* Each lane allocates its packet against head copy 1, writes its two words to the slot and then reports the completion. The completion carries the generation of the grant.
* Head copy 1 takes the head in a step of its own, so it can lag the head by any number of advances and is never ahead of it. A credit message of the tag leaves only once head copy 1 holds the head, because the RTL's post stage writes head copy 1 in the cycle in which it queues the message.
* The descriptor applies the completion outcomes of the specification (stale, lapped or window, duplicate, accepted), advances the head over completed slots, adds the credits due and posts them. It keeps an open-grant count per generation.
* The posting queue holds two messages. The output can stall for any time, which is modelled by the router taking a message whenever it chooses. Other tags can fill the queue.
* A poll is one atomic step, taken only when the descriptor's pending flag is set and the queue is empty.
* Software disables and enables the descriptor over the ring. The enable disables the tag at once, waits for the old generation's open grants to drain and then runs. A ring reset loses the response and software repeats the write. While the main side still holds the first access the node answers ``BUSY``, and an enable of an enabled descriptor is rejected.

The sender follows the second software rule of the specification: an enable loads the head with the sender's next sequence number after the sender has stopped sending under the old enable. The sender then restarts with no credits and takes the 64 initial credits (two here) from the enable's own credit message. The first rule, never to send a sequence number again while an earlier copy may be in flight, the sender breaks at most once, with the copy on the third lane, so that the model checks the outcome that the interface document gives for such a breach. Both copies of that sequence number belong to the breach. A late copy follows the rule, because the sender learns of the head only from credit messages, and those leave after head copy 1 is written.

============================== =========== =============================================
Size                           Model       Real design
============================== =========== =============================================
window                         2           64
slots                          4           64 to 4096
sequence numbers               modulo 8    modulo 2^16
lanes                          2 + 1       4
packets staged per lane        1           up to ``IN_FLIGHT``
words per packet               2           4 to 32
posting queue                  2           4 entries
credit threshold               2           0 to 64
enables, disables, ring resets 3, 2, 1     unbounded
copies of a packet             1           unbounded
lag of head copy 1             unbounded   up to four cycles
============================== =========== =============================================

A completion outside the window is counted under ``LAPPED`` when its lag d = (head - seq) mod 8 satisfies d + 1 >= 4, which is the rule d + 63 >= 2^slots_log2 of the register map at the model's window and slot count, and under ``WINDOW`` otherwise. So lags of 1 and 2 count under ``WINDOW`` and lags of 3 and 4 under ``LAPPED``. At four slots a window of four would leave no lag for ``WINDOW``, and eight slots would need sequence numbers modulo 16, so the window was cut from four to two.

The properties are checked in every reachable state.

* Ownership: no slot is written by two packets of one lap, no slot is written by a grant of an older enable, and only a packet of the breach ever writes over a word of a later lap.
* Lapped: a packet that wrote over a word of a later lap completes under ``LAPPED``, and a completion counted under ``WINDOW`` finds no packet of a later lap granted in its slot or written there.
* Data: an accepted completion finds its slot holding its own packet in every word, and the head passes only slots that hold their packet. The slot's words are followed by owner, so a word that a packet of the breach writes over a later lap keeps the later lap's name, and the writer is marked until its completion.
* Order: the head advances only over completed slots, and the bit at the head is never left set.
* Credits: sender credits, packets sent and not yet passed by the head, credits due and credits queued add up to the window while the descriptor is enabled. The sender never holds more than the window, and an enable runs at most once for one ring write.
* Messages: a completion before the last word, a completion without an open grant, or a push into a full posting queue is an error.
* Drain: from every reachable state in which the sender and software have stopped, a state is reachable in which the lanes and the posting queue are empty, head copy 1 holds the head, no post is pending, the ring is idle and the sender holds every credit (a rumur liveness property).

Left out of the message model: the retry path (with sequence numbers modulo 8 a conforming sender never reaches the wait region, so the ``RETRY`` outcome is never exercised), illegal lengths, main resets, the lane's context and link-credit accounting, several packets staged in one lane, threshold values other than two, and the delay between a poll's offer and its post. Allocation is one atomic step, and the lag of head copy 1 is counted in head advances, not in cycles, so the four-cycle bound is left to the pipeline model. The copy in flight is sent under the first enable only, and while it is in its lane software makes no ring access and the other tags post nothing. These two cuts keep the run under five minutes (see Results).

Sequence numbers wrap at 8 in the model, so a copy left unallocated in a lane while the head moves on four places would turn from behind to ahead. At the real size that takes 32,704 head advances with the packet still unallocated, so the model discards such states with an ``assume`` rather than checking them. The same ``assume`` discards a granted packet that the head has passed by more than four, so completions are checked up to a lag of four. In the RTL the 16-bit arithmetic is exact while the head has moved less than 2^16 - 64 past the sequence number.

Pipeline model
--------------

The pipeline model (``model/murphi/pipeline.m``) has one rule, the clock. Its parameters are the cycle's inputs: the arbiter's pick (idle, the tracked grant, a completion at the head of either tag, the enable or a poll), an allocation request, the credit-message output taking a message, and the ring enable. Every table and flop is a state variable: the bitmap table, head copies 0 and 1 (head and credits due), the generation, enable and pending flags, the open grants and the posting queue. Fields of an idle stage register are undefined, so they add no states.

The stages follow the completion pipeline in ``rxu_desc_cpl``, with its forwarding table.

===== ============ ==========================================================================================
Cycle Stage        Work
===== ============ ==========================================================================================
0     dispatch     arbiter pick, bitmap and head copy 0 reads issued
1     read         read data, bitmap and head forwarded from the post and held stages, credits from the held stage, generation compared
2     update       bitmap and head forwarded from the post stage, credits from the held stage, bit set and head advanced
3     post         credits forwarded from the held stage, credits added, post decision and pending flag, bitmap and both head copies written
4     held         the written update, kept for forwarding
5                  generation flipped and the tag enabled, for an enable
===== ============ ==========================================================================================

Allocation reads head copy 1 and checks the window one cycle later, against the enable flag and with the generation flop. The open-grant count of a completion is released in its read stage, and an enable is dispatched only when its tag has no open grant and no completion in the read stage. A poll is offered only while the posting queue is empty and no poll is in any stage, the held stage included.

The model was cut to finish in well under five minutes. Tag 0 carries all of the traffic: allocation, the tracked grant, completions at its head, the enable and polls. Tag 1 stands for the other tags. It has at most two completions at its head in a run, and polls, which is enough for the sequences X, Y, X and Y, X, Y on consecutive cycles and for tag 1 to fill the posting queue in front of tag 0.

======================= =========== ==============
Size                    Model       Real design
======================= =========== ==============
tags                    2           256
window (bitmap bits)    2           64
sequence numbers        modulo 4    modulo 2^16
tracked grants          1           per lane contexts
posting queue           1 message   4 entries
credit threshold        2           0 to 64
enables (tag 0)         1           unbounded
completions of tag 1    2           unbounded
======================= =========== ==============

Besides the tracked grant, the arbiter can pick a completion at the head of either tag while the sender holds a credit for it, so the sequences X, X and X, Y, X reach the pipeline on consecutive cycles. Allocation requests are for the head or one behind it, and the grant made on a lagging head copy then completes outside the window (the model does not tell ``WINDOW`` from ``LAPPED``).

The properties are the following.

* No update is lost: a reference applies every operation at once in dispatch order, and whenever no operation of a tag is in the pipeline its bitmap, head, generation and enable count equal the reference, and its credits due equal the credits that the reference generated under the current enable and that no post has carried.
* Both head copies agree whenever no operation of the tag is in the pipeline.
* A grant uses the reference head of the current cycle or of one of the four cycles before it, and never a head of the previous enable.
* A completion granted under an older enable never sets a bit.
* Quiet: from every reachable state the pipeline can empty, with no enable waiting, no post pending, no credits due and an empty posting queue (a rumur liveness property).

Left out of the pipeline model:

* allocation, grants and enables of tag 1, and more than two completions of tag 1,
* completions out of order (only the tracked grant can complete away from the head),
* a second enable of tag 0, so the generation coming round again is checked in the message model only,
* plain disables, ring reads (``DESC_CTRL`` and ``DESC_BITMAP``) and the static SRAM cycle taken by a ring access,
* the lanes, the scratchpad and the error counters,
* the threshold from the high static word (fixed at 2) and the saturation of credits due at 127,
* the round-robin order of the arbiter and of the poller (every pick is free),
* the top's credit handshake, which is one free choice per cycle of the output taking a message,
* the main reset and the sweep.

The poller's pick is registered in the RTL, so a poll can be offered for a tag whose flag was cleared one cycle earlier. The model allows a poll for every tag whose flag is set, and for the tag of the held stage, which covers that stale pick. The model's sender is held to its credits only roughly, so credits due are bounded by the model at two windows. Late grants that the head passes by more than the sequence space are discarded, as in the message model.

Results
-------

Runs of ``make model`` on the project's machine with rumur 2025.02.02 (Debian package), four threads, on the files as they stand.

=========================== ============ ================ ======= =========================================
Run                         Model        States           Time    Result
=========================== ============ ================ ======= =========================================
``make model``              messages     11,200,080       149 s   no error
``make model``              pipeline     938,124          87 s    no error
=========================== ============ ================ ======= =========================================

In the message model's run the search takes 48 s, and the rest is the proof of the drain property, which starts with 5.6 million states unproved.

The message model was cut in steps when the copy in flight and the lag of head copy 1 were added. These runs were made by hand with rumur on four threads, on intermediate versions of the file that are not kept, some of them two or three at a time, so their times are rough. The final model is the one of the ``make model`` run above, and a run of ``make model MURPHI_MODELS=messages`` on the same file took 147 s.

=============================================================== ================ ======= ===============================================
Message model                                                   States           Time    Result
=============================================================== ================ ======= ===============================================
every copy on the third lane, no cut                            29,698,880       414 s   no error, over the five-minute limit
the same without the lag of head copy 1                         20,651,264       274 s   no error (two runs at a time)
late copies on the stream lanes                                 28,110,144       442 s   no error (two runs at a time)
and the copy in flight under the first enable only              17,292,080       266 s   no error (three runs at a time)
and no ring access while the copy is in its lane                13,315,872       178 s   no error
and no posts of other tags while the copy is in its lane        11,200,080       149 s   no error, the final model
=============================================================== ================ ======= ===============================================

The lag of head copy 1 costs about half as many states again, and the copy in flight most of the rest: without any copy the same model had 574,688 states. The cuts only narrow the copy in flight, which the model did not have before, and the late copies keep every enable.

The pipeline model was cut in steps too, each run on four threads unless noted. The runs before the last one were made on intermediate versions of the pipeline model and are not repeatable from the files as they stand.

=============================================================== ================ ======= ===============================================
Pipeline model                                                  States           Time    Result
=============================================================== ================ ======= ===============================================
before the cut (both tags allocate and enable)                  over 12 million  300 s   time-out, 1 million states still queued
tag 1 without allocation or enable, credits as one difference   2,770,000        53 s    search complete, quiet proof stopped by hand
                                                                                         after about three minutes, 2.3 million states
                                                                                         still unproved
and at most one completion of tag 1 (two threads)               312,076          33 s    no error
and at most two completions of tag 1 (two threads)              938,480          119 s   no error
final model (grant check per enable, quiet with no credits due) 938,124          98 s    no error
=============================================================== ================ ======= ===============================================

We kept two completions of tag 1, so that Y, X, Y is reached as well as X, Y, X. In the final run the search takes 18 s, and the rest is rumur's proof of the quiet property, which runs on one thread and must prove almost every state (934,298 of them), because quiet states are rare.

Each broken variant was run with ``make model MURPHI_BREAK=name`` on the same files, and every one failed with a counterexample, as it must. The message model's rows are from runs of ``make model MURPHI_MODELS=messages MURPHI_BREAK=name`` on the files as they stand. The pipeline model has not changed since its rows were run, and they were not repeated. The trace length counts the start state and every rule fired. With four threads the counterexample found differs from run to run, so the trace lengths vary by a few steps between runs, as do the states of the failures found early in the search. The pipeline's ``threshold`` variant needs 205 s and the message model's ``pending`` variant 171 s, because their failures are only known at the end of the liveness proof, which leaves less margin under the five-minute limit than the checked models have.

=================== ========= ============================================ =========== ============ ======= ==========================================
Variant             Model     Broken rule                                  Trace       States       Time    Failure
=================== ========= ============================================ =========== ============ ======= ==========================================
``reject``          messages  an enable of an enabled descriptor runs      9 steps     606          <1 s    enable ran twice for one ring write
``open_grant``      messages  the enable does not wait for open grants     22 steps    18,091       <1 s    slot written by an old grant after a re-enable
``open_grant``      pipeline  the enable does not wait for open grants     8 steps     33,069       <1 s    no update lost
``threshold``       messages  pending flag only at the threshold           37 steps    11,197,104   164 s   drain (liveness)
``threshold``       pipeline  pending flag only for a wanted post that     14 steps    1,325,428    205 s   quiet (liveness)
                              finds the queue full
``pending``         messages  no pending flag                              37 steps    11,197,104   171 s   drain (liveness)
``resend``          messages  a copy of a packet still in flight taken     41 steps    385,863      1 s     packet of a finished lap overwrites the next lap
                              for a conforming one
``lapped_bound``    messages  ``LAPPED`` one lag late, from d + 2 >= 4     48 steps    728,800      2 s     ``WINDOW`` completion after a later lap was
                                                                                                                granted in its slot
``forwarding``      pipeline  no forwarding                                7 steps     598          <1 s    no update lost
``late_forwarding`` pipeline  no forwarding from the held stage            8 steps     628          <1 s    no update lost
``early_enable``    pipeline  the enable takes effect in its write cycle   7 steps     294          <1 s    allocation uses a head older than four
                                                                                                                cycles or of the previous enable
=================== ========= ============================================ =========== ============ ======= ==========================================

Counterexamples and decisions
-----------------------------

The checked models contain the decisions below. Each came from a counterexample, and the broken variant that shows it is kept.

**Posting below the threshold.** With the post rule as first written, a completion whose credits due stay below the threshold while the posting queue holds another message posts nothing and sets no pending flag. If the sender then stops, those credits are never posted (``threshold`` variant, a state from which the system cannot drain). The specification and the RTL now set the pending flag for any credits left due, and a poll posts them once the queue is empty. Both models follow that rule, and the ``pending`` variant shows that the flag cannot be dropped altogether.

**A copy of a packet in flight.** A second copy of a packet, sent on another link while the first is still in flight, can be granted inside the window. If its words wait at a busy scratchpad port while the first copy completes, the head advances, the credit goes back and the packet of the next lap is written to the same slot, and the late word of the copy then overwrites the new packet (``resend`` variant). No check at the descriptor can prevent this, because the copy's completion only arrives afterwards. The specification therefore forbids a sender to send a sequence number again while an earlier copy may still be in flight. The interface document (section Enable and disable) also gives the outcome for a sender that breaks the rule, read from the RTL and seen in the second part of the testbench's ``errors`` run: the copy's words land in its slot, over the next lap's packet if that was written first, and the copy's completion is counted on its own lane and changes nothing else. That count is the only trace of the breach at the ports. It was ``WINDOW``, which did not tell an overwrite from a copy that overwrote nothing, and it is now ``LAPPED`` or ``WINDOW`` by the rule below. The checked model lets its sender break the rule once and marks both copies as the breach. The ``resend`` variant leaves them unmarked, so the model takes the copy for a conforming one, and it fails as before. The reference model applies the same outcome to a ``LateCopy`` (``model/rxu_model.py``, with its unit tests).

**Counting an overwrite of the next lap.** A completion outside the window now counts under ``LAPPED`` (error counter 7) when its lag d = (head - seq) mod 2^16 satisfies d + 63 >= 2^slots_log2, and under ``WINDOW`` otherwise. The next lap's packet in the copy's slot has the sequence number seq + 2^slots_log2, so it can only be granted once head copy 1 has reached seq + 2^slots_log2 - 63. Head copy 1 is never ahead of the completion pipeline's head, and the copy's words are all written before its completion leaves the lane, so a copy that overwrote a later lap always completes with that lag or more and counts under ``LAPPED``. A completion counted under ``WINDOW`` finished before a packet of a later lap could be granted in its slot, so it overwrote nothing. At 64 slots every completion behind the head counts under ``LAPPED``. The message model checks both statements (the Lapped property above) with head copy 1 lagging freely. The ``lapped_bound`` variant counts under ``LAPPED`` one lag later, from d + 2 >= 4, and fails. In the trace of its last run, packets 0 and 1 complete and the head moves to 2 while head copy 1 still holds 1. The sender cannot know yet that packet 1 has completed, and its copy of packet 1 is granted on head copy 1 and written at once. Packets 2 and 3 complete, the head moves to 4 with packet 4 staged on one lane, and packet 5, the next lap of the copy's slot, is granted on the other. The copy then completes with a lag of 3, counted under ``WINDOW``, while the next lap holds a grant in its slot. The boundary needs three packets in lanes at once (the copy, the packet at the head and the next lap's packet), which is why the copy has a lane of its own. In a copy of the file without the ``WINDOW`` check, run by hand, the same variant failed on the ``LAPPED`` check instead, after 57 steps, with the copy's words written over the next lap's packet. The reference model counts late copies by the same rule (``completion_error``, with unit tests on both sides of the bound at 64, 256 and 4096 slots).

**Re-enable with the old packets behind.** The enable's head is the sender's next sequence number. An old packet still staged in a lane is then behind the new head and is dropped, and a granted one is held off by the open-grant wait. With an arbitrary head an old packet that is still unallocated can land inside the new window and is indistinguishable from a new one, which is why the specification requires this head.

**Enable one cycle after its write.** If the enable flag and the generation were set at the end of the enable's post stage, an allocation that read head copy 1 in that same cycle would see the tag enabled in the next cycle, but with the head of the previous enable. It would then grant a packet of the old stream in the new buffer (``early_enable`` variant). The RTL sets the flags one cycle later. The model's lag check first accepted any head of the last four cycles, so this variant could not fail. It now accepts only heads of the current enable, and the variant fails. The interface document (section Enable and disable) now gives the outcome at the ports. In a unit with no other allocation request and no other credit message, a packet whose head flit is received seven cycles or more before the enable's credit message is first valid is dropped under ``DISABLED``, and one received six cycles or less before it, or later, is checked under the new enable. The packet seven cycles before is the one whose head copy 1 read falls in the post-stage cycle. That was seen once, with a copy of the bench that also printed the descriptor partition's allocation dispatch and check and the enable's post stage (the copy is not kept): in each of the twelve enables of the ``ring`` run's second part, in the four-state simulator, the request dispatched in the enable's post-stage cycle was checked with the previous head and the tag disabled, and dropped. The reference model carries the same boundary (``ENABLE_GRANT_LEAD`` and the ``Early`` record, with their unit tests).

**Scale.** In both models a packet left unallocated, or a late grant left open, while the head moved on came back into the window, because sequence numbers wrap at 8 and 4. At the real size this needs more than 32,000 head advances, so both models discard such states with an ``assume`` and say so in the source. The message model's window was cut from four to two when the copy in flight and the lag of head copy 1 were added (see Results).

**A drop before the rest of its packet.** Neither Murphi model holds the lane's staging slots or link credits. The message model's lanes hold whole packets and the pipeline model has no lanes, while a drop that overtakes its own packet needs flits, pointers and credits cycle by cycle. The reference model covers it instead with ``LinkLane``, one link and its lane cycle by cycle under the credit rule of the RXU plan (section Link credits), with 10-bit staging pointers and a router that sends a flit whenever it holds a credit. A 32-flit packet dropped six cycles after its head flit has seven flits in staging when the drop moves the read pointer by 32, so the staging count wraps to 999. Compared with 512 as it stands, that count keeps the credits off for good and the link stops with 23 flits of the packet unsent, which is release 1.4's fault. The fixed rule takes a count with bit 10 set, or bits 9 and 8 both set, as room, since no true staging demand (at most 512) has either form and every wrapped one has. The unit tests check that form over every true demand and every wrap of up to 31 slots with up to 318 credits outstanding. With the fixed rule, at ``IN_FLIGHT`` 16 and 48 and drops of 4, 5, 31 and 32 flits, every flit must arrive, staging and contexts must end empty and the outstanding credits must stay at or below both bounds in every cycle, and with the rule before the fix the link must stop.

The testbench checks the same case at the ports in the second part of the ``retries`` run (``+test=drops`` runs that part alone, and ``make bench-16`` runs it at ``IN_FLIGHT`` = 16). Each link's router sends a flit as soon as it holds a credit. The part cuts a dropped packet with a main reset and enables a tag in the first cycle after the sweep. It then sends drops under ``DISABLED``, ``BEHIND`` and ``RETRY`` of 32, 31, 5 and 4 flits on every link, and a 63-flit illegal packet, with legal packets behind them, first after the reset and then in mid-traffic once held banks have made the links spend their stock of credits. The bench requires every legal packet to be written and completed and the error counts to be exact, and it checks the outstanding credits against both bounds of the interface document in every cycle on every link, counted at the ports as the comment above ``check_credit_bounds`` in the bench states. It also requires that on every link at least one long drop of each of ``DISABLED`` and ``BEHIND`` met a router with few credits and a lane with few unwritten flits, so that the case is exercised. On release 1.4's RTL the run stops at its first drain, with every link's credits stopped in the first long drop after the reset.

Testbench cases
---------------

Each counterexample becomes one case of the testbench, with the variant that it came from in parentheses.

1. Threshold 16, ``rtr_cmsg_ready`` held low until the posting queue is full, and the sender stops with credits below the threshold still due. Once ready returns and the queue has emptied, every credit must be posted, and the counts must add up to 64 plus the head advances (``threshold``, ``pending``).
2. A stream of credit messages from other tags that keeps the posting queue from emptying while one tag has credits below its threshold pending. No poll for it may take a completion's slot while messages flow, and the pending tag must be posted once the unit is quiet. After a post refused by a full queue, polls compete with completions until no flag is left.
3. A packet granted and held at a port that is not ready, then the tag disabled and re-enabled twice. The first enable must wait until the old packet has completed, so nothing of the old packet is written after the enable runs and nothing counts under ``STALE`` (``open_grant``).
4. A ring reset while an enable waits for open grants, then the same write repeated. The repeat gets ``BUSY`` until the first access ends and ``REJECT`` after it, ``LAST_ACCESS`` shows the enable, and the 64 initial credits are posted once (``reject``).
5. An allocation request for the tag whose head copy 1 read falls in the enable's post-stage cycle. It must be dropped as ``DISABLED`` (``early_enable``).
6. Completions of one tag on consecutive cycles, three cycles apart, and X, Y, X with a second tag. Bitmap, head and credits must match the reference model (``forwarding``, ``late_forwarding``).
7. A late copy of a packet that the head has passed, counted under ``BEHIND``, and a copy granted on the lagging head copy 1, counted under ``LAPPED`` at 64 slots. Nothing else may change.
8. A copy of a packet in flight sent on another link with a port held not ready. The scoreboard must flag the overwrite of the next lap as a breach of the sender rule, and the copy's completion must count under ``LAPPED`` (``resend``).
9. Completions behind the head at two slot counts above 64, with lags of exactly 2^slots_log2 - 63 and one less, the first with the next lap's packet granted in its slot. They must count under ``LAPPED`` and ``WINDOW`` (``lapped_bound``).

Where each case stands in the testbench, as read from its runs: case 1 is in ``backpressure`` and ``posts``; case 2 in ``posts`` in part (posts pending on every tag with the credit output held, then full-rate traffic that must keep 4.0 flits per cycle), without a stream from other tags holding the queue; case 3 in ``review``; case 4 in ``reset_ring`` and ``review``; case 5 in ``ring``, in its second part; case 6 in ``review`` as X, X and X, Y, X in consecutive cycles, without the case three cycles apart; case 7 in ``errors``, with the WINDOW completion made by two copies of one sequence number rather than by the lagging head copy; case 8 in ``errors``, in its second part. Sign-off takes at most twelve bench runs, so both cases are parts of existing runs. These readings were made before ``LAPPED`` was added and have not been repeated since. Under the new rule the completions that cases 7 and 8 required under ``WINDOW``, all at 64 slots, count under ``LAPPED``, and where case 9 stands has not been read.

The ports do not show the enable's post-stage cycle, so the second part of ``ring`` aims at every cycle around it instead. It enables one tag twelve times: eight enables run as soon as their ring write arrives, with the ring clock's phase drifting against ``clk``, and four wait for a packet of the previous enable held at a bank. Around each enable, head flits of the new stream come one a cycle, the four links in turn, 60 in all, and each packet is judged by its head flit's offset from the enable's credit message. Over the run the head flits cover every cycle from 47 before that message to 50 after it, which takes in the enables' ring writes (from 19 cycles before the message) and their responses (up to 38 after it). At every offset the bench requires the outcome of the interface document: dropped under ``DISABLED`` with nothing written up to seven cycles before the message, and from six cycles before it granted with the new head and written to the new buffer, whose base changes at each of the eight enables that run at once. The new head is 1000 behind the previous one, so a check against the previous head would count under ``BEHIND``, and a grant of the previous generation would complete under ``STALE``; both counters must stay at zero. In the run every enable drops up to offset -7 and grants from offset -6. The figures in this paragraph are from the ``ring`` run of ``make bench`` and of ``make sim-bench`` on the files as they stand, which print the same offsets. The outcome with other traffic in the unit is not tested.

The second part of ``errors`` holds a copy of sequence number 300 on link 3 behind a word for a held bank, while the first copy completes on link 0, its credit comes back and the next lap's sequence number 364 is written to the same slot. Released, the copy's four words overwrite the next lap. The scoreboard flags a write of an older sequence number over a newer one of the same tag, enable and slot as a breach of the sender rule. Anywhere else that fails the run, and this part requires exactly this breach. It also requires the copy's completion under ``WINDOW`` on lane 3 (``LAPPED`` under the new rule, since the tag has 64 slots), the tag's head and bitmap as they were before the copy's words, every other counter unchanged, and every other slot, of this tag and of two others, holding its own packet.

``make test-bench-checks`` runs both parts against bad expectations, and each run must fail: ``errors`` with the copy taken for a conforming packet (``+resend_unexpected``), and ``ring`` with the boundary moved by one cycle either way (``+enable_boundary_shift``). The drop part must fail as well with dropped packets taken to keep their contexts and slots (``drop_held``), with the banks left ready so that the links keep their stock (``drop_stock``), and with the idle bound taken for the most credits after a 63-flit head flit (``peak_idle``).
