R16: release 1.3, the block laid out anew from release 1.2's RTL
================================================================

Release 1.2 added the ``LAPPED`` counters to release 1.1's routed descriptor partition as an ECO. Its RTL and testbench were patches in ``eco/``, its 133 new registers were on no scan chain, its utilization at placement was only estimated, and the top had not been laid out on the new partition. Release 1.3 takes the same function through the usual flow at every level, with no new function.

What changed from release 1.2
-----------------------------

* **Sources.** Release 1.2's two patches were applied to ``rtl/``, ``tb/`` and ``tests/cases/bench_checks.txt`` in one commit (``41b9b92``). A copy of the tree with the patches applied, made the way ``make eco`` made ``build/eco/src`` at ``aa94b98``, compared equal to the patched tree file for file, and ``model/`` and the other cases were unchanged by the patches. Sign-off's ``equiv`` and ``rtl`` checks prove each new netlist against this RTL.
* **Release 1.2's own inputs** (the patches, the change module, its map and constraints, the base hashes, the ``rxu_*_eco`` configurations) left the tree. The ECO stage stays for the next late change (plan, ECO stage), and ``make test-eco-edit`` now runs on a small committed change in ``tests/cases/eco``, which first showed the edit generator refusing a plain name with a dollar sign.
* **Outline.** The same floorplan rules widened the descriptor partition from 59.832 to 61.128 um (plan, Release 1.3 outline), and the top from 390.744 to 392.040 um at the same height. The lanes moved east by 1.296 um on the east side of the row and kept their layouts.
* **Views.** The partition's timing views carry the 20 fF output limit of release 1.2 (``constraints/rxu_desc_views.sdc``), now read by the usual views rule.
* **Scan.** Every register of the new partition is swapped and stitched by the usual stages. A new check (``make scan-cover``, part of ``make signoff``) fails on any register off the chains.
* **Budgets.** The clock-pin budgets were written again from the routed partitions, and the trunk retuned itself to them.
* **Setup ECO.** The setup ECO on the routed database now walks through the gate ahead of a port register with a synchronous reset, and through repair's inverter pairs, and aims the descriptor partition at 10 ps (below).

Lanes
-----

The lanes' RTL did not change, but ``rtl/rxu_pkg.sv`` did, so make synthesized and laid them out again. The lane's ``final.def`` and ``final.gds`` have the SHA-256 of run R12 (``e9b79871...`` and ``2730e72d...``), in every build of this run. The setup ECO's new walk is off for the lanes (``ECO_GATES_PER_PATH = 0``), so that their layout stays release 1.1's.

Descriptor partition
--------------------

Synthesis gave 27,116 cells (6,221 flops, 288 clock gates), 4,056.0 um2 of standard cells, and the floorplan made the outline 61.128 x 187.920 um = 11,487.2 um2, under the new goal of 11,600 um2. The floorplan check at placement::

    utilization: PASS 52.7% against 52 +/- 2% (settings 52), core 61.128 x 187.920 um, cells 4720 um2, macros 2528 um2
    chains: PASS 20 chains, longest 312 of at most 400, 6221 flops

Global route ended with no overflow, and detailed route with no violation and no antenna violation.

The first whole sign-off run failed ``slack`` by 3.7 ps at SS::

    fail setup/func/SS: -0.003667 ns (at least 0), alloc_err_len[1] to length_error_pin[1]$_SDFF_PP0_/D; 2 of 13219 endpoints miss, by 0.00434 ns in all

That path is the class of releases 1.1 and 1.2's worst path (``done_valid[1]``): an input port into its pin register, with five hold buffers and the input buffer, then an ``AND2`` that is the pin register's synchronous reset. The setup ECO walked back from the D pin through buffers only and stopped at the gate, so the buffers that it could have swapped were out of its reach (it reported the endpoint short at +0.4 ps in the flow's timing). The second miss, ``alloc_tag_pin[23]`` at -0.7 ps, is a plain buffer chain that the flow read above its 5 ps margin: sign-off's extraction at SS reads these port paths up to 6 ps slower than the flow's one set of rules. The fix, in ``flow/eco.tcl`` and the settings:

* the walk goes on through one gate (``ECO_GATES_PER_PATH``) by its input with the worst setup slack to the endpoint, and through inverters without counting them, since repair's inverter pairs stand among the hold buffers;
* the descriptor partition's ECO aims at 10 ps (``SETUP_ECO_MARGIN``) instead of 5 ps;
* a path query that finds nothing now counts as met, where it stopped the stage.

=============================== ====================== ======================
Figure                          Before the fix         After
=============================== ====================== ======================
buffers swapped                 107                    333
endpoints under the ECO margin  2 under 5 ps           22 under 10 ps
flow's setup at SS              +0.4 ps                +5.8 ps
sign-off setup at SS            -3.7 ps                +4.3 ps
sign-off hold at FF             +4.1 ps                +3.0 ps
=============================== ====================== ======================

The clock tree has seven levels and 448 buffers for 6,221 sinks, where release 1.1's had six levels and 411 buffers for 6,088. The partition's mean register arrival rose from 163.9 ps to 190.0 ps at SS and from 110.2 ps to 132.7 ps at FF, so the regenerated budget of ``u_desc`` is 185.0 ps and 109.3 ps, against release 1.1's 211.1 ps and 131.8 ps. The budget of 210.0 ps and 131.1 ps that release 1.2's ECO partition would have given does not apply, since this partition's tree was built anew.

Top
---

The top was laid out anew on the new partition's abstract and views, with the outline of the plan's Release 1.3 outline: 392.040 x 244.080 um, 95,688.7 um2, 1.6062:1, channels of 11.016 um. ``make clock-budgets`` measured the routed partitions and wrote the new budgets, and the trunk tuned itself to them in three rounds: 6 or 10 delay stages a lane branch, 10 for ``u_desc`` (11 in release 1.1, whose budget was 26 ps later) and 6 ahead of the south tap::

    clock_trunk: u_desc trimmed with BUFx4f_ASAP7_75t_SL, 191.0 ps at SS and 115.4 ps at FF against 185.0 and 109.3
    clock_trunk: round 2 top registers 382.9 ps at SS and 238.7 ps at FF against the flat target 375.0 and 242.0, 6 delay stages, next 6

The first top of this run was built on the partition's views without the load limit (the usual views rule had not read it yet), and the next on views with it. Global route ended with no overflow and detailed route with no violation on each. The flow's own timing of the final top is +26.6 ps at SS and +9.5 ps at FF, and the setup ECO swapped nothing.

Flat timing (``make flat-timing``, ``runs/flat_timing.txt``, ``runs/flat_clock.txt``)::

    PASS setup SS: worst 26.05 ps from rtr_cmsg_ready to u_cmsg.u_stage.out_data[0]$_DFFE_PP_/D, TNS 0.00 ps
    PASS hold FF: worst 9.38 ps from u_desc/u_post.message_data[9]$_DFFE_PP_/QN to u_desc/u_tags.g_open[134].open_count[7]$_SDFF_PP0_/SI, TNS 0.00 ps
    PASS insertion clk SS: latest 427.37 ps at u_desc/u_head0.u_ram/wclk (an SRAM pin, an estimate), at most 595
    PASS skew clk SS: 30.80 ps, from 396.57 ps at u_lane2/u_context.accept_hits[20][0]$_SDFF_PP0_/CLK, at most 100
    PASS clock pin u_lane2 SS: early 207.47 ps, late 236.33 ps, budget 225.8 ps, 18.33 ps off (at most 25)
    PASS clock pin u_desc SS: early 172.96 ps, late 198.22 ps, budget 185.0 ps, 13.22 ps off (at most 25)
    PASS clock pin u_desc FF: early 107.91 ps, late 122.32 ps, budget 109.3 ps, 13.02 ps off (at most 25)
    flat-timing: 0 failed

=========================== =================== =================== ===========================
Clock pin                   SS, early to late   FF, early to late   Budget SS / FF
=========================== =================== =================== ===========================
``u_lane0``                 212.7 to 241.1 ps   133.7 to 150.6 ps   225.8 / 143.0 ps
``u_lane1``                 208.3 to 237.5 ps   129.2 to 146.0 ps   225.8 / 143.0 ps
``u_lane2``                 207.5 to 236.3 ps   129.3 to 146.0 ps   225.8 / 143.0 ps
``u_lane3``                 209.6 to 237.7 ps   131.4 to 147.9 ps   225.8 / 143.0 ps
``u_desc``                  173.0 to 198.2 ps   107.9 to 122.3 ps   185.0 / 109.3 ps
=========================== =================== =================== ===========================

Every pin lies within 25 ps of its budget, early and late, and the farthest is ``u_lane2``'s early arrival at SS, 18.3 ps before its budget. Insertion at FF reaches 281.5 ps and flat skew is 30.5 ps.

Scan
----

``make scan-cover`` counts the registers in each level's final netlist and traces every chain from ``scan_in[k]`` to ``scan_out[k]``.

=============== =========== =========== ======== ======= ===================================
Level           Registers   On chains   Excluded Missing Chains
=============== =========== =========== ======== ======= ===================================
``rxu_lane``    5,408       5,408       0        0       16 of 338
``rxu_desc``    6,221       6,221       0        0       19 of 312, 1 of 293
``rxu_top``     7,560       7,544       16       0       22 of 318 and 1 of 296 on ``clk``, 1 of 252 on ``clk_ring``
=============== =========== =========== ======== ======= ===================================

The 16 excluded flops are those of the top's three reset and five crossing synchronizers, which the specification keeps off the chains (plan, Scan and test). On release 1.2's ECO netlist of the descriptor partition, with its chains file, the check fails as it should::

    registers by cell: DFFHQNx1 129, DFFHQNx2 4, SDFHx1 6075, SDFHx2 12, SDFHx3 1
    registers: 6221
    on chains: 6088
    missing: 133
    problem: 133 registers on no chain
    scan-cover rxu_desc: FAIL

The 133 are the 128 flops of ``u_errors.g_lapped``, the four of ``u_cpl.r2_slots`` and ``u_cfg.static_copy``. ``make test-scan-cover`` in CI shows the check failing on ten bad copies of the placed lane's netlist and chains (a cut scan input, a flop bypassed, an added plain flop, a synchronizer flop on a chain, a second clock on a chain, an over-long chain, an unread line, a truncated netlist and a missing one), each for its own reason, and passing on the good netlist and on a synchronizer left off the chains. The shift simulation passes through every chain of the three levels (16, 20 and 24).

Sign-off, whole runs
--------------------

Each level had a whole run with ``--record`` (``runs/signoff_NAME.txt``), one after the other, descriptor partition first.

============== ======================================================================= ==================
Level          Verdict                                                                 Setup SS, hold FF
============== ======================================================================= ==================
``rxu_desc``   SIGNOFF PASS rxu_desc: 28 passed; N/A frozen, antenna, rebuilt, levels,  +4.3 ps, +3.0 ps
               faults, record
``rxu_top``    SIGNOFF FAIL rxu_top: 28 passed; failed: levels; N/A frozen, antenna,   +34.6 ps, +9.5 ps
               rebuilt, faults, record
``rxu_lane``   SIGNOFF PASS rxu_lane: 28 passed; N/A frozen, antenna, rebuilt, levels,  +4.7 ps, +2.1 ps
               faults, record
============== ======================================================================= ==================

The top's run failed ``levels`` alone, because it ran before the lane's run on the new sources::

    fail rxu_lane: build/signoff/rxu_lane/report.json says PASS, but changed since: rtl/rxu_pkg.sv, rtl/rxu_desc.sv, rtl/rxu_desc_cfg.sv, rtl/rxu_desc_cpl.sv, rtl/rxu_desc_errors.sv

After the lane's run, ``--only levels`` on the top passed (2 of 2). The release run below takes the levels in the usual order.

Worst paths
~~~~~~~~~~~

============== ===== ========= ============================================================ ==========================================================
Level          Check Slack     Path                                                         Cause
============== ===== ========= ============================================================ ==========================================================
``rxu_lane``   setup +4.7 ps   ``scan_in[14]`` to the first flop of chain 14                an input port into its register, whose window between
                                                                                            setup and hold is a few ps wide
``rxu_lane``   hold  +2.1 ps   ``xbar_acc_ctx[10]`` to ``u_context.accept_ctx[10]``         the same port window, from the hold side
``rxu_desc``   setup +4.3 ps   ``alloc_req_tag[24]`` to ``alloc_tag_pin[24]``               an input port through hold buffers into its pin register;
                                                                                            the port budget counts from a reference register clocked
                                                                                            about 35 ps after the pin register
``rxu_desc``   hold  +3.0 ps   ``done_tag[10]`` to ``done_tag_pin[10]``                     the same port window, from the hold side
``rxu_top``    setup +34.6 ps  ``spm1_ready`` to ``g_slice[1].u_slice.u_stage.out_data``    the ready input fans out to the enables of the slice's
                               ``[255]``                                                    270-bit output stage
``rxu_top``    hold  +9.5 ps   ``g_fifo[1]`` entry 2 to ``g_fifo[0]`` entry 1, scan input   a scan shift path between neighbouring flops of two FIFOs
============== ===== ========= ============================================================ ==========================================================

The descriptor partition's worst path of releases 1.1 and 1.2 (``done_valid[1]``) and this run's first worst path (``length_error_pin[1]``) had a gate in the input path, which the setup ECO now walks through. Its worst path is now a plain buffer chain, and no path through a reset gate is among the five worst that sign-off reports at SS.

Cells, area and power
~~~~~~~~~~~~~~~~~~~~~

============== ============ ============ ============= ================ ============= ============ ===========
Level          Synthesized  Placed       Cell area     Outline          Utilization   Wire         Power
============== ============ ============ ============= ================ ============= ============ ===========
``rxu_lane``   20,724       25,331       3,854.7 um2   12,461.4 um2     53.3%         198,969 um   33.58 mW
``rxu_desc``   27,116       32,532       5,047.3 um2   11,487.2 um2     52.7%         219,458 um   48.04 mW
``rxu_top``    17,876 own   44,540 own   6,127.3 um2   95,689.1 um2     15.6% own     551,748 um   190.90 mW
============== ============ ============ ============= ================ ============= ============ ===========

Utilization is the floorplan check's at placement (cells over the core less the SRAMs, or less the partitions at the top). Power is sign-off's at the typical corner on the testbench's workload, and the top's includes its partitions.

Targets against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== ======================================= =======================================
Target                                              Release 1.2 (R14, R15)                  Release 1.3 (R16)
=================================================== ======================================= =======================================
setup at SS: lane, descriptor, top; flat            +4.7, +3.4, +29.9 ps; +12.1 ps          +4.7, +4.3, +34.6 ps; +26.1 ps
hold at FF: lane, descriptor, top; flat             +2.1, +2.6, +3.5 ps; +4.7 ps            +2.1, +3.0, +9.5 ps; +9.4 ps
insertion at SS and FF (at most 595 ps)             440.3, 278.8 ps                         427.4 (an SRAM pin), 281.5 ps
flat skew at SS and FF (at most 100 ps)             52.4, 27.9 ps                           30.8, 30.5 ps
``u_desc`` budget at SS and FF                      211.1, 131.8 ps (release 1.1's)         185.0, 109.3 ps (regenerated)
farthest clock pin from its budget (at most 25 ps)  20.6 ps                                 18.3 ps
descriptor utilization at placement (52% +/- 2%)    about 54.1%, estimated                  52.7%
descriptor outline (at most 11,600 um2)             11,243.6 um2                            11,487.2 um2
top outline (at most 96,000 um2, 1.6:1 within 1%)   95,372.8 um2, 1.6009:1                  95,689.1 um2, 1.6062:1
registers on no chain                               133                                     0
hold buffers: lane, descriptor, top (under 10%)     4.9%, 3.8%, 7.3%                        4.9%, 4.6%, 6.5%
SLVT: lane, descriptor, top (at most 32%)           13.6%, 13.7%, 21.4%                     13.6%, 18.3%, 28.3%
IR drop: lane, descriptor, top                      0.44%, 0.44%, 0.76%                     0.44%, 0.44%, 0.51%
mutants, top draw                                   28 of 30, 17 of 20                      28 of 30, 17 of 20
mutants, descriptor draw                            29 of 30, 19 of 20                      29 of 30, 19 of 20
power of the top                                    190.41 mW                               190.90 mW
=================================================== ======================================= =======================================

The top's SLVT share rose from 21.4% to 28.3%: its repair met setup on the new partition's views with SLVT cells, and the share is within the 32% limit with 3.7 points to spare.

Release run from a fresh clone
------------------------------

Commit ``6dbd663`` was cloned afresh and built and signed off with the release bars, then packed for integration, with an empty home folder and nothing from an earlier build::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release
    make handoff THREADS=4

Both calls ended with exit 0. ``make signoff`` took 41 minutes (13:06 to 13:47 UTC) and ``make handoff`` 39 seconds. Every ``final.def`` and ``final.gds`` has the SHA-256 of the working build, and the lane's also those of run R12.

============== =============================================================== ===================================
Level          Verdict                                                         Excerpt
============== =============================================================== ===================================
``rxu_lane``   SIGNOFF PASS rxu_lane: 29 passed; N/A frozen, antenna,          ``runs/signoff_release_rxu_lane.txt``
               rebuilt, levels, faults
``rxu_desc``   SIGNOFF PASS rxu_desc: 29 passed; N/A frozen, antenna,          ``runs/signoff_release_rxu_desc.txt``
               rebuilt, levels, faults
``rxu_top``    SIGNOFF PASS rxu_top: 30 passed; N/A frozen, antenna,           ``runs/signoff_release_rxu_top.txt``
               rebuilt, faults
============== =============================================================== ===================================

Every release bar passed, nothing was open, each level's ``record`` check found its figures within 2% of ``runs/signoff.csv``, and the top's ``levels`` check passed. The same call passed the project's checks::

    clock_budgets: PASS, constraints/clock_budgets.txt matches the measured arrivals
    flat-timing: 0 failed
    scan_shift rxu_lane: PASS (16 of 16 chains pass)
    scan_shift rxu_desc: PASS (20 of 20 chains pass)
    scan_shift rxu_top: PASS (24 of 24 chains pass)
    scan-cover rxu_lane: PASS
    scan-cover rxu_desc: PASS
    scan-cover rxu_top: PASS
    reset_xcheck rxu_top: PASS (36 of 36 outputs known)
    check-targets: 0 failed or could not run

and the GDS extent check passed on all four edges of every level. The hand-off wrote 83 files, 510 MB, and every check of it passed.


Not checked, or open
--------------------

* No abutment check against the tile was run.
* The scan coverage check knows the synchronizers by their kept module names, so a synchronizer that synthesis flattened would count as an ordinary register.
* The lanes' timing views carry no output load limit, as in release 1.1.
* Every figure at an SRAM rests on typical-only views and is an estimate.

