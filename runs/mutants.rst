Mutant check at the top
=======================

Sign-off's mutant check on ``signoff/rxu_top.toml`` (``--only mutants``, 6 cores, about 11 minutes) draws 30 mutants over all modules and 20 more in control logic. The first run, on the ten-run bench, caught 25 of 30 (85% needed) and 13 of 20 (70% needed).

============ ============== ==============
Bench        All            Control
============ ============== ==============
ten runs     25 of 30       13 of 20
twelve runs  28 of 30       17 of 20
============ ============== ==============

The survivors pointed at behaviour that the bench never exercised: an open-grant count that never drained (tag 123), the reset sweep's bitmap address bit 6 (tags 128 and up), an error counter bit above 2^20, retries from particular context entries, and the pending-post picker over tags that were never left pending. The bench now re-enables every used tag at the end of each run and requires the enable's response, reads DESC_BITMAP and DESC_CTRL of tags with bits beyond the head after a main reset, makes a WINDOW completion on every lane, leaves a post pending on all 256 tags with the credit output held and requires each posted once in one round-robin pass (wrapping from tag 255), and fills all 48 contexts of every lane with packets that retry to the limit. The two new runs are ``posts`` and ``retries``. The picker mutant that survived before gave 3.686 flits per cycle in ``posts``, the rate the review run had measured before the poll-admission fix.

Five survivors remain. Each was read against the RTL, and none changes what the ports can see:

* an inverted clock at the clock gate of lane 1's WINDOW counter, which still counts every event but half a cycle early;
* ``r3_head[10]`` stuck at 1 in cycles in which that stage holds nothing, since every reader is gated by its valid bit;
* ``accept_hits`` of lane 1 set during reset, which is reloaded before any flit can arrive after the sweep;
* a redundant term in the phase logic of a context entry, whose phase is already 0 whenever its grant arrives;
* the clear of lane 0's STALE counter, which never counts, since an enable waits until no packet of the old generation is open.

Not run on the new runs: the four-state simulator and gate-level simulation.

The descriptor partition's own run draws its mutants inside ``rxu_desc`` and tests them through the top's bench. Its first run caught 23 of 30. The survivors were the slot-index bit 9 (no descriptor had more than 512 slots), the clear of one lane's BEHIND counter, and open-grant counts of tags held open several at a time. The bench's ``ring`` run now uses a descriptor of 1,024 slots at head 512 and re-enables tags with up to twelve packets held at a busy bank, and ``errors`` clears one lane's BEHIND counter and checks the next lane's. The run then caught 28 of 30 and 16 of 20 in control logic. The two survivors left over all modules are a saturation bit that needs about four billion counts and the clear of the STALE counter, which never counts.

============================ ============== ==============
Descriptor partition's draw  All            Control
============================ ============== ==============
before                       23 of 30       passing
after                        28 of 30       16 of 20
============================ ============== ==============

Release 1.2
-----------

The descriptor partition's draw on release 1.2's RTL (``signoff/rxu_desc_eco.toml``, run R14) caught 29 of 30 and 15 of 20, with one more proved equivalent. Four of the survivors showed behaviour that no run exercised: the open-grant count of tag 146, which no run used, one node of the pending-post picker, the completion pick's memory of the last lane taken, and allocation's ``behind`` test at a lag whose highest differing bit is bit 10. Release 1.2's testbench patch adds a check for each class, in existing runs:

================ =====================================================================================================
Run              Check
================ =====================================================================================================
``review``       every tag is disabled and enabled again while a packet of its old generation is held on its link after the head flit, and the enable must wait for that packet
``posts``        single tags and pairs ``t``, ``t + 128`` are left with a post pending behind a full posting queue, and the posts must come out in the picker's order after tag 0
``ooo``          two completions reach the pipeline in one cycle after each lane in turn was the last one taken, and the round-robin order shows in the credit messages
``retries``      requests behind the head by every power of two up to 16,384, with bit 15 of both 0 and both 1, must count under ``BEHIND``, and requests 64 to 32,767 ahead under ``RETRY``
================ =====================================================================================================

Each check fails on its planted bad expectation (``tests/cases/bench_checks.txt`` in the patch). The run of ``--only mutants`` on the new patch drew the same mutants and caught 29 of 30 and 19 of 20. Two survivors remain, and neither can be caught at the ports:

* the saturation test of lane 2's ``LENGTH`` counter with bit 19 stuck at 1, which would stop the counter at ``0xFFF7FFFF``. Reaching that value takes 4,294,443,007 events, because a write only clears a counter and it counts at most once a cycle;
* ``r3_head`` loaded in cycles in which the stage before it holds nothing. Every reader of ``r3_head`` is gated by ``r3_valid``, or by a forwarding match that was set against a valid older operation, so the extra loads are never read.

The new checks cover the picker's pass after its last tag and the four lanes as the last one taken. The picker's wrap-around half is exercised only on tag 0's path, and the ring port and the poller as the last source taken are not covered. The review and posts runs grew from about 1 and 4.5 s to about 9.4 and 8.6 s in Verilator.

Release 1.3
-----------

Release 1.3 (run R16) holds release 1.2's RTL and testbench in the tree and lays every level out anew. The whole runs drew the same mutants as before. The top's draw caught 28 of 30 and 17 of 20, with the five survivors listed above, and the descriptor partition's draw caught 29 of 30 and 19 of 20, with the two survivors of release 1.2 (the ``LENGTH`` counter's saturation at bit 19 and ``r3_head`` loaded in empty cycles). No test was changed for release 1.3.

Release 1.6 (run R19), with the ``rates`` parts in the ``backpressure`` run: the top's draw caught 28 of 30 and 16 of 20 in control logic, the descriptor partition's 29 of 30 and 19 of 20, and the lane's 28 of 30 and 14 of 20, whose survivors are all in ``rxu_lane_context.sv``, as in run R18. No drawn mutant fell in the lane's new write planning apart from ``stage_slot[0]`` at the read's clash test, which was caught. Two faults planted there by hand, the held flit never giving way and a read always expected, each fail the ``rates`` part of ``backpressure`` (run R19).

Release 1.7 (run R20), with the ``spacing`` part added to the ``rates`` parts in the ``backpressure`` run: the top's draw caught 28 of 30 and 17 of 20 in control logic, with the five survivors listed above, the descriptor partition's 29 of 30 and 19 of 20, and the lane's 28 of 30 and 14 of 20, whose survivors are all in ``rxu_lane_context.sv``, as in runs R18 and R19. Of the lane's new planning the draws hit only the guard's bank test (``stage_slot[0] == read_bank`` inverted), which ``reset_ring`` caught. Two faults planted there by hand in copies of the RTL, the grant left out of ``read_due`` and ``read_bank`` taken from the read pointer, fail ``backpressure`` (its ``spacing`` part) and nine of the twelve runs respectively (run R20).
