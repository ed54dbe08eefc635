R18: release 1.5, the link credit fault fixed in metal
======================================================

A review of the lane's RTL against the interface specification found that an allocation drop could stop a router link for good (Design review, case J0). Release 1.4's base layers are taken as made, so release 1.5 fixes the fault with three spare cells of each lane and new wires on V1 and M2 to M5. The descriptor partition and the top keep release 1.4's layouts, and the top's GDS takes the changed lanes.

The failing run on release 1.4
------------------------------

The bench's ``retries`` run got a second part, written from the interface specification, in which each link's router sends a flit as soon as it holds a credit (``+test=drops`` runs it alone). It cuts a dropped packet with a main reset, enables a tag in the first cycle after the sweep, and sends ``DISABLED``, ``BEHIND`` and ``RETRY`` drops of 4, 5, 31 and 32 flits and a 63-flit illegal packet, each followed by legal packets, after the reset and in mid-traffic. Every run now checks the interface's two credit bounds on every link in every cycle. Built with release 1.4's ``rxu_lane_input.sv`` (``eco/release_1_4``), the run fails on every link::

    drops: sweep ended at cycle 1291
    BENCH FAIL at 6694.826 ns, cycle 7531: drops: after a main reset: drain timed out after 6000 cycles: link 0 credits
      stopped at cycle 1304, the router holds 0, with 18 flits of packet 16 (link 0 tag 61 seq 600 length 32) unsent and
      7 packets queued behind it
    ... link 1 credits stopped at cycle 1301 ... 20 flits of packet 24 (link 1 tag 61 seq 608 length 31) unsent
    ... link 2 credits stopped at cycle 1310 ... 21 flits of packet 34 (link 2 tag 61 seq 618 length 32) unsent
    ... link 3 credits stopped at cycle 1305 ... 21 flits of packet 41 (link 3 tag 61 seq 625 length 32) unsent
    BENCH FAIL: 4 failures

In the full ``retries`` run the same part fails at cycle 32314, and the other eleven runs pass on release 1.4's RTL (``make bench`` with release 1.4's file). A copy of the bench with the part after the reset left out stalled in mid-traffic as well, with every link's credits stopped at about cycle 2220 in a 32-flit drop. This run stays in the bench as the one that covers case J0.

The fix and why
---------------

The cursor adds a dropped packet's length to the read pointer as soon as it sees the drop, so with few credits in the router's hands the read pointer can run up to 31 slots ahead of the write pointer. The 10-bit staging difference then reads 993 or more, and release 1.4 took that as a full staging memory. Release 1.5 takes a staging demand with bit 10 set, or bits 9 and 8 both set, as room. No true demand (at most 512) has that form and every wrapped one does, and while the demand is wrapped the context bound alone keeps the router's credits at or below ``4 * IN_FLIGHT + 62`` (plan, Metal-only ECO of release 1.5). With the fix every run passes in Verilator and in the four-state simulator, at ``IN_FLIGHT`` = 48 and at 16, and the reference model's ``LinkLane`` shows the same case.

Spares, nets and layers
-----------------------

The change table ``eco/rxu_lane_1_5.change`` names three spares of island 06, 3.0 to 8.7 um west of the credit logic, and the two loads of the old credit net that move to the new one.

===================== ====== =================== =================
Spare                 Cell   Output              At (um)
===================== ====== =================== =================
``spare_06_or_and_1`` OA21x2 ``eco_wrap_n``      (31.428, 143.910)
``spare_06_nor_2``    NOR2x1 ``eco_wrap_active`` (30.510, 143.640)
``spare_06_and_or_1`` AO21x1 ``eco_credit_room`` (31.104, 143.910)
===================== ====== =================== =================

``flow/eco_metal.tcl`` checked the lane's DEF and GDS against release 1.4's SHA-256, held the 26,606 other routed nets as fixed shapes and routed the 11 changed nets on M2 to M5 in about 6 s::

    metal eco: 50122 cells in the base
    metal eco: 3 spares used, 3 new nets, 11 nets changed
    metal eco: 26606 routed nets held
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-9903] check_drc: 0 violations.

The 11 nets are the new ``eco_wrap_n``, ``eco_wrap_active`` and ``eco_credit_room``, island 06's two tie nets, ``_17424_`` (the old credit net), and the nets read by the new gates: the complements of ``staging_last[10:8]`` and ``active`` and the context room. The changed lane's DEF differs from release 1.4's in those 11 nets alone, with the components, pins, special nets, vias and blockages the same. ``doc/metal_eco_rxu_lane.png`` shows the whole lane and ``doc/metal_eco_rxu_lane_zoom.png`` the change's surroundings, with the used spares in red and the changed nets' wires by layer (M2 green, M3 orange, M4 purple, M5 blue). The ``active`` net has loads across the input stage, so its new wire runs about 10 um south of the island.

``make metal-layers`` compared each level's GDS with release 1.4's layer by layer (XOR of the merged shapes):

=============== ===================================================================== ================
Level           Changed layers, area that differs                                     Unchanged layers
=============== ===================================================================== ================
``rxu_lane``    M2 0.239, V1 0.013, V2 0.021, M3 0.216, V3 0.015, M4 1.097,            28 of 36
                V4 0.005, M5 0.017 um2
``rxu_desc``    none                                                                  36 of 36
``rxu_top``     the same layers, four times the lane's figures (M4 4.388 um2)         32 of 40
=============== ===================================================================== ================

No base layer changed, M1 included: each new V1 via's M1 lies inside the M1 of its cell's pin. Sign-off's ``[frozen]`` counts a via on both of its metals, so it reports M1 changes where the masks show none (see below). The lane's abstract is the same file as release 1.4's, and its timing views differ by at most 0.2 ps (the ``link_credit`` arcs at SS).

Timing of the new path
----------------------

From the stage's own timing on the flow's extraction (``final.timing`` of the changed lane):

============================================ ================ ================
Path through                                 Setup at SS      Hold at FF
============================================ ================ ================
``spare_06_or_and_1`` (wrapped demand)       +155.1 ps        +85.0 ps
``spare_06_nor_2``                           +155.1 ps        +69.9 ps
``spare_06_and_or_1`` (into ``link_credit``  +78.4 ps         +69.9 ps
and the outstanding count)
the whole lane                               +5.2 ps          +5.0 ps
============================================ ================ ================

The worst setup through the spares ends at ``u_input.outstanding[9]``, from ``staging_last[10]`` or ``context_last``. The lane's worst paths are release 1.4's, so no spare buffer was needed.

Project checks
--------------

All ran on ``build/metal`` (``make signoff``):

* ``make metal-base-check``: the six ``final.def`` and ``final.gds`` of the usual build have release 1.4's SHA-256, and the changed lane's abstract keeps the base's pins.
* ``make clock-budgets-check``: the committed budgets match the measured arrivals. A lane's mean register arrival is 172.50 ps at SS and 114.43 ps at FF, against 172.49 and 114.43 on release 1.4's lane, so the budgets of release 1.4 hold.
* ``make flat-timing``: setup +16.12 ps at SS and hold +8.92 ps at FF, insertion 427.3 ps at SS (an SRAM pin, an estimate) and 284.9 ps at FF, skew 30.4 and 31.8 ps. Every partition clock pin lies where it was in run R17, the farthest ``u_lane0`` at SS, 18.7 ps past its budget. Every path from or to a port moved by 0.8 ps at SS against the same run on release 1.4's layouts (16.95 ps on the same path), and the cause was not separated.
* ``make spare-check``: every level passes. The lane has 282 free and 3 used spares (1.09% free), with island 06 at 12 of 15 free.
* ``make scan-cover``, ``make scan-shift``, both reset simulations, ``make check-targets`` and ``make gds-extent`` pass. The lane's resynthesized RTL has 20,798 cells against 20,724 in release 1.4, 1.005 times its planned size.

Sign-off
--------

Whole runs with ``--record`` from ``make signoff`` (48 minutes, the two partitions side by side), the partitions before the top. The project's checks in the same call all passed. The partitions' excerpts in ``runs/signoff_NAME.txt`` are from a second whole run each, without ``--record``, since the two side by side had shared one console. Those judged ``record`` against the new figures and passed too (``rxu_lane_eco`` 30 checks, ``rxu_desc`` 29):

================= ============================================================================ ==================
Level             Verdict                                                                      Setup SS, hold FF
================= ============================================================================ ==================
``rxu_lane_eco``  SIGNOFF PASS rxu_lane_eco: 29 passed; N/A antenna, rebuilt, levels, faults,  +11.2 ps, +2.6 ps
                  record
``rxu_desc``      SIGNOFF PASS rxu_desc: 28 passed; N/A frozen, antenna, rebuilt, levels,      +6.2 ps, +3.0 ps
                  faults, record
``rxu_top``       SIGNOFF PASS rxu_top: 30 passed; N/A antenna, rebuilt, faults, record            +30.7 ps, +8.9 ps
================= ============================================================================ ==================

The lane's ``[frozen]`` check against release 1.4's routed lane passes ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``, ``outline`` and M6, with ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all 0 and ``nets_rerouted`` 11. Its ``equiv`` check proves the changed netlist against the fixed RTL synthesized whole, and ``rtl`` against the RTL. The new run passed in ``gatesim`` on the changed netlist. The lane's mutant draw caught 28 of 30 (14 of 20 in control logic), as in run R17. The draw put no mutant in the new term, so no mutant shows that the bench would catch one there, and every survivor is in ``rxu_lane_context.sv``. The top's ``[frozen]`` check holds it to release 1.4's netlist, ports and clock tree (0 changes each), and its ``levels`` check found the lane's and the descriptor partition's runs at PASS. The top's wire length is that of release 1.4 in its own database, and the lane's grew from 199,458 to 199,499 um.

Worst paths
~~~~~~~~~~~

============== ===== ======== ============================================================ ======================================
Level          Check Slack    Path                                                         Cause
============== ===== ======== ============================================================ ======================================
``rxu_lane``   setup +11.2 ps ``scan_in[15]`` to ``u_input.flit_q[205]``                   an input port into its pin register,
                                                                                           as in run R17
``rxu_lane``   hold  +2.6 ps  ``xbar_acc_valid[3]`` to ``u_context.accept_valid[3]``       the same kind of port window
``rxu_desc``   setup +6.2 ps  as in run R17                                                unchanged layout
``rxu_desc``   hold  +3.0 ps  as in run R17                                                unchanged layout
``rxu_top``    setup +30.7 ps ``rtr_cmsg_ready`` to ``u_cmsg.u_stage.out_data[4]``         the credit-message port, as in run R17
``rxu_top``    hold  +8.9 ps  a scan shift path between two entries of ``g_fifo[2]``       as in run R17
============== ===== ======== ============================================================ ======================================

Targets against release 1.4
---------------------------

======================================== ============================= ==================================
Figure                                   Release 1.4 (R17)             Release 1.5 (R18)
======================================== ============================= ==================================
Setup at SS: lane, descriptor, top; flat +11.2, +6.2, +30.7; +16.95 ps +11.2, +6.2, +30.7; +16.12 ps
Hold at FF: lane, descriptor, top; flat  +2.6, +3.0, +8.9; +8.92 ps    +2.6, +3.0, +8.9; +8.92 ps
Cells added, removed, resized, moved     (new layout)                  0, 0, 0, 0; 11 nets rerouted
Free spares in a lane                    285 (1.10%)                   282 (1.09%)
Clock pins, farthest from budget         18.7 ps                       18.7 ps
Power at TT: lane, top                   33.59, 190.39 mW              33.59, 190.39 mW
Changed masks                            all (new layout)              V1 to V4 and M2 to M5 of the lanes
======================================== ============================= ==================================

Release run from a fresh clone
------------------------------

Release 1.5 is commit ``cd2662c``. A fresh clone of it, with an empty home folder, ran ``make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release`` (03:16 to 04:30 UTC, alongside a CI run on another clone) and then ``make handoff`` (under a minute). Both ended with exit 0.

* Every ``final.def`` and ``final.gds`` of the usual build has release 1.4's SHA-256, and the changed lane's DEF and GDS and the top's merged GDS have those of the working build.
* SIGNOFF PASS at the release bars: ``rxu_lane_eco`` 30 checks, ``rxu_desc`` 29 and ``rxu_top`` 31, with the testbench lock equal and ``record`` judged against ``runs/signoff.csv`` (``runs/signoff_release_NAME.txt``). The slacks are those of the whole runs.
* ``make metal-base-check``, ``make metal-layers``, the clock-budget check, flat timing, scan shift and scan coverage, both reset simulations, the target checks, the GDS extent check, the spare check and the decap report passed on ``build/metal``.
* The hand-off holds 95 files (424 MB), one more than release 1.4's, the list of changed layers. All 3,145 spare and tie cells of the top-frame list were found in the merged GDS, and 12 of them, three in each lane instance, are marked used.

CI (``.ci/run``) passed on a fresh clone of ``b40798f`` with 32 steps passed and none failed, in 24.5 minutes.

Not checked
-----------

* The kit has no antenna rules, so the new wires were not checked for antenna effects.
* The stage does not trace each changed net to every pin; sign-off's ``lvs`` did, and found no open.
* No spare flop or clock gate was used, so the plan's clock and splice steps remain untried on a layout.
* Case J11 (an illegal packet holds the lane's staging reads) stays open and untested by a failing check.
