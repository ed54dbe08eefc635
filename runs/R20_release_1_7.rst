R20: release 1.7, the lanes' staging write planning follows the read that issues, the lanes and the top laid out anew
======================================================================================================================

Runs at the ports of ``rxu_top`` with the scratchpad always ready showed packets whose words were not written in consecutive cycles, against the plan's Pipeline section ("Flit ``k`` of the packet follows ``k`` cycles later as long as it arrived on time", design review, case K2). Release 1.7 mends the lanes' write planning in ``rtl/``, lays the lanes out anew and the top on them, and signs off every level again. The descriptor partition's RTL is unchanged, and its layout came out with the same SHA-256 as release 1.6's, built from a fresh checkout of ``b93a01c`` for the comparison.

The failing runs on release 1.6
-------------------------------

The testbench's ``rates`` run has a fifth part, ``spacing`` (``+test=rates +part=spacing``, and inside the ``backpressure`` run like the other parts), written from the plan's Pipeline section. With the scratchpad always ready it sends:

* single packets of every length from 4 to 32 flits on every link into an idle unit (116 packets; the unit counts as idle with the links idle, every packet written, the router holding its whole credit stock again and 32 quiet cycles);
* every ordered pair of 4, 5, 6, 7, 8, 12 and 32 flits back to back on every link into an idle unit (196 pairs), with one descriptor enabled;
* 300 packets of random legal lengths on every link at once, 0 to 8 idle cycles ahead of each, a bank per lane, so that the lanes' requests meet at the arbiter and grants come at varied times. Packets whose flits all came in consecutive cycles are judged, and at least nine in ten must be.

Each judged packet's words must be written in consecutive cycles, and a single packet's head word as many cycles after its head flit at every length. Results, with the default seed:

============================================== ================= ================= =================
Case                                           Release 1.6       Grant left out    Release 1.7
============================================== ================= ================= =================
single and paired packets split (of 508)       24                0                 0
random packets split (of 1,200), two-state     150               66                0
random packets split (of 1,200), four-state    143               58                0
single packet's head word after its head flit  12 cycles         12 cycles         12 cycles
============================================== ================= ================= =================

The split packets of release 1.6 are the lone 4-flit packet on every link (words in cycles 12, 13, 15 and 16 after the head flit) and the second packet of the pairs 7+6, 7+7, 7+8, 7+12 and 7+32 on every link (a gap after its flit 0). The same figures came at ``IN_FLIGHT`` 16 in both simulators, except the grant-left-out trial, which was run at ``IN_FLIGHT`` 16 in the four-state simulator only (58). "Grant left out" is a trial RTL, in a copy only, that plans the writes around the read that this release plans around but without the grant from the context table, so from registers alone. It removes every split of the single and paired packets and leaves 66 random packets split, because a packet that waits for its grant draws a read that does not go. Seeds 2 to 8 at ``IN_FLIGHT`` 48 passed on release 1.7 in the two-state simulator too.

A bad expectation in ``tests/cases/bench_checks.txt`` (every packet's span taken one cycle short) makes the part fail in ``make test-bench-checks``. Every other part of ``rates`` and every other run passes on release 1.7 in both simulators at ``IN_FLIGHT`` 48 and 16, with the same figures as on release 1.6 (4.000 flits per cycle in every rate part, 1.000 credit messages per cycle, 42 cycles for a 32-flit packet alone and behind illegal packets).

Cause and mend
--------------

Release 1.6's input stage expected a read at the read pointer whenever that slot was written and the word queue had room. When the output cursor takes a packet's head flit from the held head register, the head flit's own slot is never read: the first read is of flit 1 at ``read_next``, and the read pointer then moves two slots at once. While a packet waits for its grant no read goes at all. In both cases a held flit gave way to a read that never issued, so it stayed in the hold register until the read pointer reached it and that read waited a cycle, or it was written on the bank of the read that did issue, which then waited a cycle.

The output cursor now gives the input stage the read that is due in the cycle (``read_due``) and its bank (``read_bank``): the cursor's packet granted, the word queue with room for it, its slot written, at ``read_next`` when the fast path takes the held head flit and at the read pointer otherwise. The read issues unless a write takes its bank, and the plan's Staging section shows that the planning never places one there, so no read waits for a write. The cursor keeps the test of its bank against the write as a guard.

Two faults were planted by hand in copies of the RTL and run through every run of the bench in the four-state simulator. With the grant left out of ``read_due`` (the trial above) only ``backpressure`` fails, in its ``spacing`` part (65 of its random packets split there). With ``read_bank`` taken from the read pointer whatever the fast path does, nine of the twelve runs fail, most on unknown scratchpad data, because the guard then tests the wrong bank and a read meets a write.

Layout
------

======================================== ============================== ============================
Figure                                   Release 1.6 (R19)              Release 1.7 (R20)
======================================== ============================== ============================
Lane cells, synthesized                  21,755 (1.051 of the plan)     21,835 (1.055 of the plan)
Lane cells at placement, utilization     3,828 um2, 55.9%               3,827 um2, 55.9%
Lane spares, islands                     300 in 20, none used           300 in 20, none used
Descriptor final DEF, SHA-256            ``42de3097...``                ``42de3097...``
Descriptor final GDS, SHA-256            ``4881158d...``                ``4881158d...``
======================================== ============================== ============================

The grant now reaches the write data select and the SRAM address pins. In the flow's timing of the routed lane the worst path between registers has +43.6 ps at SS (the cursor pointer to ``read_next``), and the partition's worst paths stay input ports into their pin registers. The lane keeps the outline of RTL freeze (``PARTITION_WIDTH`` = 66.312 um)::

    floorplan: width fixed at 66.312 um, the area asks for 67.608 um
    utilization: PASS 55.9% against 54 +/- 2% (settings 54), core 66.312 x 187.920 um, cells 3827 um2, macros 5618 um2

The lanes' mean clock arrival moved, so ``make clock-budgets-check`` failed, and the budgets were written again and the trunk retuned itself to them:

=============== ===================== ===================== =====================
Pin             Release 1.6 budget    Release 1.7 budget    Partition mean
=============== ===================== ===================== =====================
lanes           196.9 / 124.4 ps      196.7 / 120.8 ps      178.3 / 121.2 ps
``u_desc``      189.1 / 112.9 ps      189.1 / 112.9 ps      185.9 / 129.1 ps
=============== ===================== ===================== =====================

::

    clock_trunk: u_lane0 trimmed with BUFx4_ASAP7_75t_SL, 197.3 ps at SS and 121.8 ps at FF against 196.7 and 120.8

The first top on the new lanes failed ``make spare-check``::

    netlist: FAIL u_reset_main/_port0_ is on spare_01_high in the netlist only

with the same finding for ``u_reset_main_ring``, ``u_reset_ring`` and ``u_ring_main.u_req_sync``. The synchronizers' set pins had shared one tie cell at the top through a module port. Placement repair gave them tie cells of their own inside the modules and removed the top's tie as served by a neighbour, and the module nets then named the nearest tie net, spare island 01's, for the four ports that were left. The flat nets were right, and the netlist connected ports that nothing inside reads to the spare tie. The finish stage now takes such a port off a spare tie net before it writes the database and the netlist, and prints each one (``finish: module port u_reset_main/_port0_ taken off spare_01_high; nothing inside reads it``). Only the top's final netlist changed: every DEF, GDS, view and SPEF of the three levels kept its SHA-256, and the check passes. Release 1.6's top passed the check because its ports had been given another tie net.

Global route ended with no overflow and detailed route with no violation at every level.

Project checks
--------------

* ``make clock-budgets-check`` passes with the new budgets.
* ``make flat-timing`` (``runs/flat_timing.txt``, ``runs/flat_clock.txt``): setup +17.73 ps at SS (``u_desc/u_cpl.r3_bitmap[54]`` to ``u_desc/u_cpl.r3_advance[5]``), hold +9.41 ps at FF, insertion 421.6 ps at SS (an SRAM pin, an estimate) and 276.8 ps at FF, skew 28.1 and 22.65 ps. Every partition clock pin lies within 17.41 ps of its budget (``u_lane2`` at SS).
* ``make spare-check``: every level passes, no spare used; lane 300 spares (1.09%), descriptor 360 (1.12%), top 1,275 (2.99%), farthest points 22.0, 19.3 and 21.4 um.
* ``make scan-cover`` and ``make scan-shift``: 5,675, 6,221 and 7,544 registers on chains, the top's 16 synchronizer flops off them; every chain of every level shifts.
* ``make check-targets``: hold buffers 6.55%, 3.68% and 6.55% of cell area, SLVT 15.4%, 13.4% and 23.3% of cells, cells 1.055, 1.023 and 0.999 times the plan, the partitions' M6 share 33.6%.
* ``make decap-report``: decap 84.6%, 88.9% and 97.8% of the fill area. ``make gds-extent`` and both reset simulations pass.

Sign-off, whole runs
--------------------

Each level had a whole run with ``--record`` (``runs/signoff_NAME.txt``), the two partitions side by side, each with a console of its own, then the top. The partitions' runs read the layouts before the finish stage's change above, whose outputs for them are byte for byte the same.

============== ======================================================================= ==================
Level          Verdict                                                                 Setup SS, hold FF
============== ======================================================================= ==================
``rxu_lane``   SIGNOFF PASS rxu_lane: 28 passed; N/A frozen, antenna, rebuilt, levels,  +2.3 ps, +4.5 ps
               faults, record
``rxu_desc``   SIGNOFF PASS rxu_desc: 28 passed; N/A frozen, antenna, rebuilt, levels,  +5.7 ps, +1.7 ps
               faults, record
``rxu_top``    SIGNOFF PASS rxu_top: 29 passed; N/A frozen, antenna, rebuilt, faults,  +30.4 ps, +8.8 ps
               record
============== ======================================================================= ==================

============== ===== ======== ==================================================================== =====================================
Level          Check Slack    Path                                                                 Cause
============== ===== ======== ==================================================================== =====================================
``rxu_lane``   setup +2.3 ps  ``xbar_acc_valid[3]`` to ``u_context.accept_valid[3]``               an input port into its pin register
``rxu_lane``   hold  +4.5 ps  ``alloc_gnt_gen`` to ``u_context.grant_gen``                         the same kind of port window
``rxu_desc``   setup +5.7 ps  ``alloc_req_seq[63]`` to ``alloc_seq_pin[63]``                       an input port into its pin register
``rxu_desc``   hold  +1.7 ps  ``alloc_req_seq[23]`` to ``alloc_seq_pin[23]``                       the same kind of port window
``rxu_top``    setup +30.4 ps ``spm3_ready`` to ``g_slice[3].u_slice.u_stage.out_data[215]``       a scratchpad ready into the slice's stage
``rxu_top``    hold  +8.8 ps  ``g_fifo[0]`` entry 3 to ``g_slice[0].u_slice.acc_valid[0]``         a scan shift path between two blocks
============== ===== ======== ==================================================================== =====================================

The lane's setup slack fell from +10.0 ps in run R19 to +2.3 ps, on an input port path with hold buffers ahead of its pin register, which the flow read at +0.9 ps; no path of the new planning is among the worst. The descriptor partition's figures are run R19's, as its layout is. Coverage: lines 100% and branches 100% in the lane, 99.6% and 97.7% in the descriptor partition, 99.8% and 98.8% at the top. Mutants: the lane's draw 28 of 30 and 14 of 20 in control logic, every survivor in ``rxu_lane_context.sv`` as in runs R18 and R19; the descriptor partition's 29 of 30 and 19 of 20; the top's 28 of 30 and 17 of 20. Power at TT: 33.86, 47.81 and 191.45 mW. Static IR drop, the worse rail: 0.57%, 0.64% and 0.51%. The largest load on a partition pin at the top is 15.25 fF, on ``u_lane2/scan_out[15]`` at FF, against the views' 20 fF. The slow views give a minimum period of 845.3 ps for the lane and 871.2 ps for the descriptor partition. The top's ``levels`` check found both partitions' runs at PASS. Sign-off noted that the bench's runs took 49 s (partitions) and 51 s (top) in all, over the 40 s past which ``gatesim`` and ``mutants`` run slowly; both passed.

Release run from a fresh clone
------------------------------

Release 1.7 is commit ``17a0cf2``. A fresh clone of it, with an empty home folder, ran from 23:28 to 00:27 UTC, alongside a CI run on another clone: ``make layout THREADS=8 -j2``, sign-off with ``--release`` of ``rxu_lane`` and ``rxu_desc`` side by side (``-j 6`` each) and of ``rxu_top`` after them (``-j 12``), the project's checks of ``make signoff`` (``make -k clock-budgets-check flat-timing scan-shift scan-cover reset-sim reset-sim-netlist check-targets gds-extent spare-check decap-report``) and ``make handoff``. These are the steps of ``make signoff SIGNOFF_ARGS=--release``, run one by one so that each sign-off run had a console of its own. Every step ended with exit 0.

* The DEF, GDS and netlist of every level, the partitions' views and every SPEF (23 files) have the working build's SHA-256 (``rxu_lane`` DEF ``3373001b...``, ``rxu_top`` GDS ``4475a833...``).
* SIGNOFF PASS at the release bars: ``rxu_lane`` 28 checks, ``rxu_desc`` 28 and ``rxu_top`` 29, with ``record`` judged against ``runs/signoff.csv`` (``runs/signoff_release_NAME.txt``). The slacks are those of the whole runs. The clone lies outside the folder that holds the project's lock, so ``lock`` had nothing to compare there and was N/A; the whole runs in the working tree passed it.
* The hand-off holds 94 files (425 MB). All 3,213 spare and tie cells of the top-frame list were found at their box and orientation in the merged GDS.

CI (``.ci/run``) passed on a fresh clone of ``17a0cf2`` with an empty home folder: 28 steps passed, none failed, in 35 minutes alongside the release run.

Not checked
-----------

* The ``spacing`` part's single and paired packets use one descriptor layout (stride 1, 32-word slots) and one link at a time; its random packets use a bank per lane, so crossbar conflicts, which split packets legitimately, are not in it.
* No drawn mutant of sign-off fell in the new planning apart from the guard's bank test (``stage_slot[0] == read_bank`` inverted, caught by ``reset_ring``); the two faults above were planted by hand.
* The plan's argument that no read waits for a write is read, not proved by a tool; the ``spacing`` part would show a read held back as a split packet in the traffic that it sends.
* The ``stride1`` part starts every link in the same cycle, and the ``illegal`` part sweeps lengths 35 to 42 and 63 on one layout, as in run R19.
* The lane's utilization is 0.1% inside the floorplan check's band.
* The kit has no antenna rules.
