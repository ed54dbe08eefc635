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
