R19: release 1.6, the lanes' staging scheduling and the posting credits mended, every level laid out anew
=========================================================================================================

Runs at the ports of ``rxu_top`` showed three faults of release 1.5's RTL against the requirements' sustained rate of four flits per cycle and the interface's rule that an illegal packet delays no other packet (design review, cases K0, K1 and J11). Release 1.5 was a metal-only change of release 1.4's lanes, so release 1.6 takes the mends into ``rtl/`` and lays every level out anew by the usual stages.

The failing runs on release 1.5
-------------------------------

The testbench's new ``rates`` run (``+test=rates``, its parts alone with ``+part=NAME``) was written from the interface specification. Its senders send one flit in every cycle in which they hold a link credit and take new credits from the credit messages, and each part passes only if its rate over a window of 10,000 cycles is at least ``4 * 10000 - 4`` flits taken and words written. In Verilator at ``IN_FLIGHT`` 48, with the default seed, release 1.5's RTL gave:

================================================================ ================= =================
Part                                                             Release 1.5       Release 1.6
================================================================ ================= =================
``backlog``: a bank per lane, after 3,000 cycles of a scratchpad  3.556             4.000
ready in 85% to 95% of cycles (flits per cycle)
``stride1``: four-flit packets, a tag per link                    3.556             4.000
``stride1``: one tag on all links                                 2.417             4.000
``stride1``: 8-flit and 32-flit packets                           3.593 and 3.601   4.000 and 4.000
``cmsg``: threshold 0 and 1, flits and messages per cycle         3.661 and 0.800   4.000 and 1.000
``cmsg``: cycles with ``rtr_cmsg_valid`` low while a message      2,000 of 10,000   0
waits
``illegal``: a 32-flit packet's last word behind a 63-flit        104 (42 alone)    42
illegal packet, cycles after its head
``illegal``: the same behind 35 to 42 flits                       76 to 83          42
================================================================ ================= =================

Seeds 1 to 7 gave 3.555 to 3.778 for ``backlog`` on release 1.5 and 4.000 on every seed on release 1.6. At ``IN_FLIGHT`` 16 every part failed on release 1.5 too (``backlog`` 3.556, ``cmsg`` 3.657 and 0.800, ``stride1`` with 32 flits 3.896, ``illegal`` 104) and passes on release 1.6. With only the posting fix only ``cmsg`` passed, and with only the lane fixes every part but ``cmsg``, so each part catches its own fault. Sign-off takes twelve runs at most, so the four parts run inside the ``backpressure`` run, and ``make bench-16`` runs them at ``IN_FLIGHT`` 16 in both simulators. Every other run passes on both RTLs.

Causes and mends
----------------

Every valid flit took its staging bank in its own cycle, and a read that met it waited. With the link at one flit per cycle the read could not win back a cycle that it had lost, so a backlog built behind a slow scratchpad or, at stride 1, behind the crossbar's first conflicts stayed. Once it reached a credit bound, the bound withheld credits, and after each gap of the link the write and the read stood on the same bank, so the next read waited. The lane's output had a gap for every gap of its input. The input stage now expects a read at the read pointer whenever that slot is written and the word queue has room (``read_room``, from registers), puts a flit that arrives on that bank into a 256-bit hold register and writes it on a free bank later (plan, Staging). At most one write takes place per cycle, and the write data select comes from registers and the head decode.

Every flit of an illegal packet claimed the bank at the write pointer, which does not move, so the reads of the packet ahead on that bank waited for the whole illegal packet. Only head flits and the flits of a legal packet claim a bank now.

The posting queue sent only while its count of the top's buffer credits was above 0, so a credit that came back through the pin register when the count was 0 was spent a cycle later and four credits served a loop of five cycles. It now sends when a credit is at its pin register as well (plan, Credit posting).

Layout
------

======================================== ============================== ============================
Figure                                   Release 1.5 (R18, R17's base)  Release 1.6 (R19)
======================================== ============================== ============================
Lane cells, synthesized                  20,798                         21,755 (1.051 of the plan)
Lane cells at placement, utilization     3,692 um2, 54.0%               3,828 um2, 55.9%
Descriptor cells, synthesized            27,116                         27,008
Descriptor utilization at placement      53.4%                          53.2%
Lane spares, islands                     285 in 19, 3 used              300 in 20, none used
======================================== ============================== ============================

The floorplan takes a partition's width from its synthesized area, which would have widened the lane to 67.608 um (12,705 um2, past the area goal of 12,462 um2 that the limits hold). The lane keeps the outline of RTL freeze instead (``PARTITION_WIDTH`` = 66.312 um), and places at 55.9%, inside the check's 2%::

    floorplan: width fixed at 66.312 um, the area asks for 67.608 um
    utilization: PASS 55.9% against 54 +/- 2% (settings 54), core 66.312 x 187.920 um, cells 3828 um2, macros 5618 um2

The first sign-off of the descriptor partition missed hold at FF by 0.8 ps on two configuration ports::

    fail hold/func/FF: -0.000795 ns (at least 0), cfg_req_write to cfg_write_in$_DFF_P_/D; 2 of 13219 endpoints miss

The flow read that path at +1.5 ps against its routed hold margin of 3 ps, and hold repair left it there, since a buffer would have taken more setup at SS than the path had. The routed ECO gained a hold walk, which swaps a buffer on such a path for another drive or threshold voltage when that raises hold at both corners and keeps setup at SS at its margin, and the descriptor partition took the lane's routed hold margin of 5 ps. The walk took 28 endpoints of the descriptor partition from under 5 ps to 3.0 ps or more in the flow (12 stayed under 5 ps), and sign-off's slack check then passed with +5.7 ps of setup at SS and +1.7 ps of hold at FF. In the lane it took one of two endpoints to 5 ps.

The clock-pin budgets no longer matched the new partitions (``make clock-budgets-check`` failed), so they were written again and the trunk retuned itself to them:

=============== ===================== ===================== =====================
Pin             Release 1.5 budget    Release 1.6 budget    Partition mean
=============== ===================== ===================== =====================
lanes           202.5 / 127.6 ps      196.9 / 124.4 ps      178.1 / 117.6 ps
``u_desc``      202.9 / 126.4 ps      189.1 / 112.9 ps      185.9 / 129.1 ps
=============== ===================== ===================== =====================

::

    clock_trunk: u_lane0 trimmed with BUFx4_ASAP7_75t_SL, 199.1 ps at SS and 122.7 ps at FF against 196.9 and 124.4
    clock_trunk: u_desc trimmed with BUFx4f_ASAP7_75t_SL, 191.9 ps at SS and 115.9 ps at FF against 189.1 and 112.9
    clock_trunk: round 1 top registers 369.6 ps at SS and 235.8 ps at FF against the flat target 375.0 and 242.0, 4 delay stages, next 4

Global route ended with no overflow and detailed route with no violation at every level.

Project checks
--------------

* ``make clock-budgets-check`` passes with the new budgets.
* ``make flat-timing`` (``runs/flat_timing.txt``, ``runs/flat_clock.txt``): setup +15.00 ps at SS from ``spm0_ready``, hold +8.33 ps at FF, insertion 421.5 ps at SS (an SRAM pin, an estimate) and 273.1 ps at FF, skew 37.2 and 20.9 ps. Every partition clock pin lies within 15.8 ps of its budget (``u_desc`` at SS).
* ``make spare-check``: every level passes, no spare used; lane 300 spares (1.10%), descriptor 360 (1.12%), top 1,275 (2.93%), farthest points 21.8, 19.3 and 21.4 um.
* ``make scan-cover`` and ``make scan-shift``: 5,675, 6,221 and 7,544 registers on chains, longest chains 355, 312 and 318, the top's 16 synchronizer flops off them; every chain shifts.
* ``make check-targets``: hold buffers 6.1%, 3.7% and 5.0% of cell area, SLVT 14.2%, 13.4% and 17.9% of cells, cells 1.051, 1.023 and 0.999 times the plan, the top's M6 share 33.6%.
* ``make decap-report``: decap 84.6%, 88.9% and 97.6% of the fill area. ``make gds-extent`` and both reset simulations pass.

Sign-off, whole runs
--------------------

Each level had a whole run with ``--record`` (``runs/signoff_NAME.txt``), the two partitions side by side, each with a console of its own, then the top. Earlier tries of the same layouts failed and were mended before these: the descriptor partition's hold (above), the sign-off's ``design`` check on a bench of 16 runs (``bench/runs: 16 runs (at most 12)``), after which the ``rates`` parts moved into the ``backpressure`` run, and the ``bench`` check on the parts' measurement lines (``the line 'FIGURE backlog_before_flits_per_cycle 4.000 (8000 flits taken in 2000 cycles)' is not 'FIGURE name number'``), after which the parts print plain lines.

============== ======================================================================= ==================
Level          Verdict                                                                 Setup SS, hold FF
============== ======================================================================= ==================
``rxu_lane``   SIGNOFF PASS rxu_lane: 28 passed; N/A frozen, antenna, rebuilt, levels,  +10.0 ps, +4.3 ps
               faults, record
``rxu_desc``   SIGNOFF PASS rxu_desc: 28 passed; N/A frozen, antenna, rebuilt, levels,  +5.7 ps, +1.7 ps
               faults, record
``rxu_top``    SIGNOFF PASS rxu_top: 29 passed; N/A frozen, antenna, rebuilt, faults,  +34.0 ps, +7.5 ps
               record
============== ======================================================================= ==================

============== ===== ======== ==================================================================== =====================================
Level          Check Slack    Path                                                                 Cause
============== ===== ======== ==================================================================== =====================================
``rxu_lane``   setup +10.0 ps ``scan_in[14]`` to ``u_input.flit_q[177]``                           an input port into its pin register
``rxu_lane``   hold  +4.3 ps  ``alloc_gnt_stride[13]`` to ``u_context.grant_stride[13]``           the same kind of port window
``rxu_desc``   setup +5.7 ps  ``alloc_req_seq[63]`` to ``alloc_seq_pin[63]``                       an input port into its pin register
``rxu_desc``   hold  +1.7 ps  ``alloc_req_seq[23]`` to ``alloc_seq_pin[23]``                       the same kind of port window
``rxu_top``    setup +34.0 ps ``u_reset_main/stage2`` to ``u_ring_main.u_req_sync/stage1``         the main reset into a synchronizer
``rxu_top``    hold  +7.5 ps  ``u_reset_main_ring/stage2`` to ``u_ring_node.u_ack_sync/stage2``    the ring-side reset into a synchronizer
============== ===== ======== ==================================================================== =====================================

Coverage: lines 100% and branches 100% in the lane, 99.6% and 97.7% in the descriptor partition, 99.8% and 98.8% at the top. Mutants: the lane's draw 28 of 30 and 14 of 20 in control logic, every survivor in ``rxu_lane_context.sv`` as in run R18; the descriptor partition's 29 of 30 and 19 of 20; the top's 28 of 30 and 16 of 20. Of the new logic the draws hit only ``stage_slot[0]`` at the read's clash test (caught by ``reset_ring``), so two faults were planted by hand in copies of the RTL and run through the bench: the held flit never giving way (``hold_yield`` tied to 0) and the write planning always expecting a read (``read_room`` tied to 1). Each fails ``backpressure`` in its ``rates`` part (``stride1_length8``: 35,926 and 39,986 flits in 10,000 cycles), and every other run passes. Power at TT: 33.74, 47.81 and 191.02 mW. Static IR drop: 0.29%, 0.64% and 0.51%. The top's ``levels`` check found both partitions' runs at PASS. Gate-level simulation ran every run, ``rates`` parts included, on the synthesized and final netlists of each level.

Release run from a fresh clone
------------------------------

Release 1.6 is commit ``b93a01c``. A fresh clone of it, with an empty home folder, ran from 19:08 to 20:00 UTC, alongside a CI run on another clone: ``make layout THREADS=8 -j2``, sign-off with ``--release`` of ``rxu_lane`` and ``rxu_desc`` side by side (``-j 6`` each) and of ``rxu_top`` after them (``-j 12``), the project's checks of ``make signoff`` (``make -k clock-budgets-check flat-timing scan-shift scan-cover reset-sim reset-sim-netlist check-targets gds-extent spare-check decap-report``) and ``make handoff``. These are the steps of ``make signoff SIGNOFF_ARGS=--release``, run one by one so that each sign-off run had a console of its own. Every step ended with exit 0.

* The six ``final.def`` and ``final.gds`` files have the working build's SHA-256 (``rxu_lane`` DEF ``633b45aa...``, ``rxu_top`` GDS ``d52a98b7...``).
* SIGNOFF PASS at the release bars: ``rxu_lane`` 28 checks, ``rxu_desc`` 28 and ``rxu_top`` 29, with ``record`` judged against ``runs/signoff.csv`` (``runs/signoff_release_NAME.txt``). The slacks are those of the whole runs. The clone lies outside the folder that holds the project's lock, so ``lock`` had nothing to compare there and was N/A; the whole runs in the working tree passed it.
* The hand-off holds 94 files (430 MB), one fewer than release 1.5's, which had the list of changed layers. All 3,213 spare and tie cells of the top-frame list were found at their box and orientation in the merged GDS.

CI (``.ci/run``) passed on a fresh clone of ``980a2c3`` except ``test-spare-check``, whose cases still assumed the lane's 19 islands (the removed-island fault found no island far enough from its neighbours, and island 20 now exists). After the fix (``04db8df``) it passed on a fresh clone of ``36be8c5``: 28 steps passed, none failed, in 32 minutes, with ``signoff-bench`` running ``coverage`` too.

Not checked
-----------

* The ``stride1`` part starts every link in the same cycle. With random start phases release 1.5's RTL reached 4.000 on some seeds, so random phases are not part of the check.
* The ``illegal`` part sweeps lengths 35 to 42 and 63 on link 0 (63 on every link) with one descriptor layout; lengths 33, 34 and 43 to 62 are not swept.
* The ``cmsg`` part decides that a message waits from the lone packet's message latency measured in the same run, so a design that posts later under load would fail it.
* The lane's utilization is 0.1% inside the floorplan check's band.
* The kit has no antenna rules.
