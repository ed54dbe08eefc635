R17: release 1.4, spare cells and decap in every level
======================================================

Release 1.3 signed off at every level, but its rows held plain filler only. A fix after the base layers are made could only be a full respin, and the clock trees, the crossbar and the SRAM edges had no charge beside them. Release 1.4 adds islands of spare cells and decap fill to every level by the usual flow and lays every level out anew, the lanes too. It adds no function: ``rtl/`` and ``tb/`` are release 1.3's, and sign-off's ``equiv`` and ``rtl`` checks prove each new netlist against them.

What changed from release 1.3
-----------------------------

* **Spare islands.** A new stage (``flow/spares.tcl``) places islands from the table ``flow/spare_island.txt`` after the chains are stitched and before placement is legalized: 15 spares (inverters, a buffer, NAND2, NOR2, AO21, OA21, XOR2, AO22 as the 2:1 select, two ``SDFHx1`` flops and an ``ICGx1`` clock gate) and a tie-high and a tie-low cell each. Every spare input is on its island's tie nets, every output is open, and the spares and tie nets are ``dont_touch`` (plan, Spare cells and metal-only ECOs).
* **Decap fill.** After routing, every row gap takes the kit's decap cells, widest first, and plain filler only where no decap fits. The router's checker runs again after fill.
* **Checks.** ``make spare-check`` (in ``make signoff``) reads each level's final database and netlist against the island table, the tie-offs, the open outputs, the 25 um reach, the 1% share and the ``dont_touch`` marks, with a used-spares file for later metal-only changes. ``make decap-report`` gives each level's decap cells, their area, share of the fill and leakage at TT.
* **Scan.** The scan check finds the synchronizers by their structure, and lists the tied-off spare flops apart (Scan, below).
* **Lanes.** The lanes' timing views take the 20 fF output limit of the descriptor partition's views, and the lanes take the setup ECO's walk through reset gates with its 10 ps aim.
* **Budgets.** The clock-pin budgets were written again from the partitions routed with spares and decap, and the trunk tuned itself to them.
* **Hand-off.** Each level's folder adds its spare-cell list, and the top's a list of every spare of RXU in the top's frame, checked against the merged GDS.

The lanes' layouts are no longer those of run R12. Each lane holds 19 islands and decap fill, so no lane figure of this run is run R12's.

Spare cells
-----------

The stage places islands by the farthest point first until every point of the standard-cell area is within 21 um of an island's centre, or as close as it can get, and the islands hold 1% of the level's cells after 25% growth. At the top the area is every row around the partitions. The first top of this run took only the band under the partitions and the channels, and left 9,188 of its 44,598 placed cells (the credit-message unit, the main side of the ring node and the trunk over the partitions, the ring side of the node and the reset synchronizers in the west margin) up to 85 um from an island. That was fixed before the top's sign-off (Design review, case H0). ``make spare-check`` on the final databases::

    spare-check rxu_lane: 19 islands, 285 spares, 38 ties, 42.7 um2 with ties, 1.10 % of 25844 cells, farthest point 21.8 um: PASS
    spare-check rxu_desc: 24 islands, 360 spares, 48 ties, 53.9 um2 with ties, 1.11 % of 32296 cells, farthest point 19.4 um: PASS
    spare-check rxu_top:  85 islands, 1275 spares, 170 ties, 190.9 um2 with ties, 2.83 % of 45115 cells, farthest point 21.4 um: PASS

(The lines are condensed from the check's reports.) The lanes and the descriptor partition take their count from the 1% rule and the top from the reach. ``make test-spare-check`` shows the check failing on 22 bad inputs, among them the lane placed without spares, an island removed, an input off its tie net, an output with a load, a missing ``dont_touch`` mark, used spares that are not listed, floating or driven twice, and a wrong transform of the top-frame list. Five cases pass, as they should. No metal-only change has been made, so the used-spares rules have been tried on those test cases only.

Decap
-----

``make decap-report`` counts the decap cells of each final DEF and takes their static leakage at TT (0.7 V, 25 C) from DC operating points of the kit's transistor netlists. The checker found no marker after fill at any level, so no decap cell gave its gap to filler.

=============== ============ ============== ============== ================ ================
Level           Decap cells  Decap area     Fill area      Decap share      Leakage at TT
=============== ============ ============== ============== ================ ================
``rxu_lane``    10,620       1,561.1 um2    1,808.3 um2    86.3%            74.6 nW
``rxu_desc``    17,290       2,669.0 um2    3,029.3 um2    88.1%            133.1 nW
``rxu_top``     79,651       21,238.7 um2   21,755.8 um2   97.6%            1,148.5 nW
=============== ============ ============== ============== ================ ================

The kit's Liberty files have no decap, fill or tap cells, so sign-off's power, drop and cell area leave them out. The hold-buffer and SLVT figures below also leave them out. Their leakage, 0.07 to 1.15 uW a level, is negligible against 34 to 190 mW. Power before and after, at TT on the testbench's workload:

=============== ====================== ====================== ==========================
Level           Release 1.3 (R16)      Release 1.4 (R17)      Of it, SRAMs and partitions
=============== ====================== ====================== ==========================
``rxu_lane``    33.58 mW               33.59 mW               22.70 mW
``rxu_desc``    48.04 mW               47.78 mW               40.10 mW
``rxu_top``     190.90 mW              190.39 mW              182.15 mW
=============== ====================== ====================== ==========================

The top's figure includes its partitions by their own runs' figures. Its first run of this build read 8.24 mW, because the partitions' runs had not yet been made in the new build and the top then counts them as nothing. Its ``levels`` check failed for the same reason. The run after the partitions' runs is the one recorded.

Layout
------

Every level was laid out by the usual stages. Global route ended with no overflow and detailed route with no violation at every level, and the checker found no marker after fill. The floorplan check at placement::

    rxu_lane utilization: PASS 54.0% against 54 +/- 2% (settings 54), core 66.312 x 187.920 um, cells 3692 um2, macros 5618 um2
    rxu_desc utilization: PASS 53.4% against 52 +/- 2% (settings 52), core 61.128 x 187.920 um, cells 4781 um2, macros 2528 um2
    rxu_top outline: PASS 392.040 x 244.080 um, 1.6062:1 against 1.6:1 within 1%
    rxu_top channels: PASS 4 channels between 5 partitions, widest 11.016 um, at most 12.0 um

The outlines are release 1.3's, all five partitions stand in one row, and the spares count in the utilization. The lane's setup ECO left three endpoints short of its 10 ps aim at SS in the flow (``accept_valid[1:3]``, 7.4 to 8.6 ps short) and ended at +5.2 ps, and sign-off read +11.2 ps.

The clock-pin budgets were written again from the routed partitions: 202.5 ps at SS and 127.6 ps at FF for a lane, and 202.9 ps and 126.4 ps for ``u_desc`` (release 1.3: 225.8 and 143.0, 185.0 and 109.3). A lane's mean register arrival rose from 149.2 to 172.5 ps at SS, and the descriptor partition's fell from 190.0 to 172.1 ps. The trunk tuned itself in two rounds::

    clock_trunk: u_lane1 trimmed with BUFx4f_ASAP7_75t_SL, 207.8 ps at SS and 126.2 ps at FF against 202.5 and 127.6
    clock_trunk: u_desc trimmed with BUFx2_ASAP7_75t_SL, 205.3 ps at SS and 123.6 ps at FF against 202.9 and 126.4
    clock_trunk: round 1 top registers 375.8 ps at SS and 243.1 ps at FF against the flat target 375.0 and 242.0, 4 delay stages, next 4

After routing the top's registers sit at a mean of 391.0 ps at SS and 255.9 ps at FF (``7_route.clock_pins``), and sign-off's reference edge of ``clk`` is 382.7 ps and 262.0 ps. At FF that is 20 ps past the flat target, where release 1.3's was 4.8 ps past it. The south branch was tuned on placement estimates to 243.1 ps at FF with four delay stages, and the routed tree under the tap came out later at FF than that estimate. The partition pins are judged against their own budgets and pass, and the integration notes give the measured edge, which the tile's tree should take as RXU's insertion delay. Flat timing (``make flat-timing``, ``runs/flat_timing.txt``)::

    PASS setup SS: worst 16.95 ps from rtr_cmsg_ready to u_cmsg.u_stage.out_data[13]$_DFFE_PP_/D, TNS 0.00 ps
    PASS hold FF: worst 8.92 ps from u_desc/u_post.message_data[14]$_DFFE_PP_/QN to u_desc/u_tags.g_open[214].open_count[2]$_SDFF_PP0_/SI, TNS 0.00 ps
    PASS insertion clk SS: latest 427.32 ps at u_desc/u_head0.u_ram/wclk (an SRAM pin, an estimate), at most 595
    PASS skew clk SS: 30.37 ps, from 396.95 ps at u_cmsg.u_stage.out_data[7]$_DFFE_PP_/CLK, at most 100
    PASS insertion clk FF: latest 284.92 ps at g_slice[1].u_slice.acc_valid[1]$_SDFF_PP0_/CLK, at most 595
    PASS skew clk FF: 31.77 ps, from 253.15 ps at u_desc/u_tags.g_open[44].open_count[5]$_SDFF_PP0_/CLK, at most 100
    flat-timing: 0 failed

=========================== =================== =================== ===========================
Clock pin                   SS, early to late   FF, early to late   Budget SS / FF
=========================== =================== =================== ===========================
``u_lane0``                 194.7 to 221.2 ps   122.7 to 138.4 ps   202.5 / 127.6 ps
``u_lane1``                 193.3 to 220.7 ps   120.7 to 136.5 ps   202.5 / 127.6 ps
``u_lane2``                 188.6 to 215.4 ps   117.9 to 133.3 ps   202.5 / 127.6 ps
``u_lane3``                 189.5 to 215.1 ps   119.9 to 135.2 ps   202.5 / 127.6 ps
``u_desc``                  186.9 to 214.3 ps   116.4 to 132.0 ps   202.9 / 126.4 ps
=========================== =================== =================== ===========================

Every pin lies within 25 ps of its budget, early and late. The farthest is ``u_lane0``'s late arrival at SS, 18.7 ps past its budget. The flat run counts 35,149 flops and 26 SRAM pins on ``clk``, the design's registers only, since the spare flops' clocks are tied low. On ``clk_ring`` the skew is 5.2 ps at SS and 5.3 ps at FF.

Partition views
---------------

Both partitions' timing views now carry the 20 fF output limit. The slow views give a minimum period of 864.8 ps for the lane and 855.0 ps for the descriptor partition, 24.1 and 33.9 ps inside the period. A lane view written from the same layout without the limit gave 864.8 ps too, so an internal path sets the lane's figure, not an output load.

Scan
----

``make scan-cover`` counts the registers in each level's final netlist and traces every chain from ``scan_in[k]`` to ``scan_out[k]``. It now finds the synchronizers by their connections: a pair of the kit's asynchronous set/reset flops on one clock, whose first stage takes a tie cell or another clock's register on ``D`` and drives only the second stage's ``D``. Release 1.3's check knew them by their kept module names, and the scan swap left those modules out by name. The swap now needs no list, since the asynchronous flop has no scan twin, and the final DEFs of all three levels are the same byte for byte with and without the change. Spare flops are listed apart, each with its island's tie cell.

=============== =========== =========== ============= ======== ======= ===================================
Level           Registers   On chains   Synchronizer  Spares   Missing Chains
=============== =========== =========== ============= ======== ======= ===================================
``rxu_lane``    5,446       5,408       0             38       0       16 of 338
``rxu_desc``    6,269       6,221       0             48       0       19 of 312, 1 of 293
``rxu_top``     7,730       7,544       16            170      0       22 of 318 and 1 of 296 on ``clk``, 1 of 252 on ``clk_ring``
=============== =========== =========== ============= ======== ======= ===================================

The 16 are the top's three reset synchronizers, whose first stage takes a tie-high cell, and its five crossing synchronizers, whose first stage takes a register of the other clock. ``make test-scan-cover`` runs 32 cases on copies of the placed lane's netlist. A synchronizer flattened into its parent with plain names is found and passes off the chains (``sync_flat``), and fails on a chain (``sync_flat_on_chain``). A pair whose first stage also drives other logic, or takes a port, logic or an open ``D``, or two clocks, fails. A spare flop that is tied off passes, and one with an input on a design net, another island's tie cell, a load on its output or no scan pins fails, unless ``flow/spares_used.txt`` lists it as used. A synchronizer of three stages, or one fed straight from a port, would fail the check. The design has none. A passing case for a crossing needs two clocks, which the lane does not have, so only the top's real netlist shows one pass. The shift simulation passes through every chain of the three levels.

Sign-off, whole runs
--------------------

Each level had a whole run with ``--record`` (``runs/signoff_NAME.txt``), the partitions before the top.

============== ======================================================================= ==================
Level          Verdict                                                                 Setup SS, hold FF
============== ======================================================================= ==================
``rxu_lane``   SIGNOFF PASS rxu_lane: 28 passed; N/A frozen, antenna, rebuilt, levels,  +11.2 ps, +2.6 ps
               faults, record
``rxu_desc``   SIGNOFF PASS rxu_desc: 28 passed; N/A frozen, antenna, rebuilt, levels,  +6.2 ps, +3.0 ps
               faults, record
``rxu_top``    SIGNOFF PASS rxu_top: 29 passed; N/A frozen, antenna, rebuilt, faults,  +30.7 ps, +8.9 ps
               record
============== ======================================================================= ==================

Worst paths
~~~~~~~~~~~

============== ===== ========= ============================================================ ==========================================================
Level          Check Slack     Path                                                         Cause
============== ===== ========= ============================================================ ==========================================================
``rxu_lane``   setup +11.2 ps  ``scan_in[15]`` to the first flop of chain 15                an input port through four hold buffers into its register;
                                                                                            the budget counts from a reference register clocked
                                                                                            28 ps after this one
``rxu_lane``   hold  +2.6 ps   ``xbar_acc_valid[3]`` to ``u_context.accept_valid[3]``       the same kind of port window, from the hold side
``rxu_desc``   setup +6.2 ps   ``done_tag[22]`` to ``done_tag_pin[22]``                     an input port through hold buffers into its pin register
``rxu_desc``   hold  +3.0 ps   ``done_tag[10]`` to ``done_tag_pin[10]``                     the same port window, from the hold side
``rxu_top``    setup +30.7 ps  ``rtr_cmsg_ready`` to ``u_cmsg.u_stage.out_data[4]``         the ready input fans out to the enables of the
                                                                                            credit-message output stage
``rxu_top``    hold  +8.9 ps   ``g_fifo[2]`` entry 3 to entry 1, scan input                 a scan shift path between neighbouring flops of one FIFO
============== ===== ========= ============================================================ ==========================================================

Cells, area and power
~~~~~~~~~~~~~~~~~~~~~

============== ============ ============ ============= ================ ============= ============ ===========
Level          Synthesized  Placed       Cell area     Outline          Utilization   Wire         Power
============== ============ ============ ============= ================ ============= ============ ===========
``rxu_lane``   20,724       25,844       3,916.7 um2   12,461.4 um2     54.0%         199,458 um   33.59 mW
``rxu_desc``   27,116       32,296       5,038.1 um2   11,487.2 um2     53.4%         221,449 um   47.78 mW
``rxu_top``    17,876 own   45,115 own   6,219.0 um2   95,689.1 um2     16.1% own     547,272 um   190.39 mW
============== ============ ============ ============= ================ ============= ============ ===========

Placed cells and cell area include the spares and their tie cells and leave out fill, decap and taps. Utilization is the floorplan check's at placement. Power is sign-off's at TT on the testbench's workload, and the top's includes its partitions.

Targets against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================================================== ======================================= =======================================
Target                                              Release 1.3 (R16)                       Release 1.4 (R17)
=================================================== ======================================= =======================================
setup at SS: lane, descriptor, top; flat            +4.7, +4.3, +34.6 ps; +26.1 ps          +11.2, +6.2, +30.7 ps; +17.0 ps
hold at FF: lane, descriptor, top; flat             +2.1, +3.0, +9.5 ps; +9.4 ps            +2.6, +3.0, +8.9 ps; +8.9 ps
insertion at SS and FF (at most 595 ps)             427.4 (an SRAM pin), 281.5 ps           427.3 (an SRAM pin), 284.9 ps
flat skew at SS and FF (at most 100 ps)             30.8, 30.5 ps                           30.4, 31.8 ps
lane budget at SS and FF                            225.8, 143.0 ps                         202.5, 127.6 ps (regenerated)
``u_desc`` budget at SS and FF                      185.0, 109.3 ps                         202.9, 126.4 ps (regenerated)
farthest clock pin from its budget (at most 25 ps)  18.3 ps                                 18.7 ps
lane utilization at placement (54% +/- 2%)          53.3% (run R12)                         54.0%
descriptor utilization at placement (52% +/- 2%)    52.7%                                   53.4%
outlines: lane, descriptor, top                     12,461.4, 11,487.2, 95,689.1 um2        the same
top aspect (1.6:1 within 1%), widest channel        1.6062:1, 11.016 um                     the same
spare islands: lane, descriptor, top                none                                    19, 24, 85
spares (at least 1% of placed cells)                none                                    1.10%, 1.11%, 2.83%
farthest point from an island (at most 25 um)       none                                    21.8, 19.4, 21.4 um
decap share of the fill                             0                                       86.3%, 88.1%, 97.6%
registers on no chain                               0                                       0, and the spare flops listed apart
hold buffers: lane, descriptor, top (under 10%)     4.9%, 4.6%, 6.5%                        5.4%, 3.7%, 7.2%
SLVT: lane, descriptor, top (at most 32%)           13.6%, 18.3%, 28.3%                     13.6%, 14.0%, 22.1%
IR drop: lane, descriptor, top                      0.44%, 0.44%, 0.51%                     0.38%, 0.44%, 0.51%
mutants, top draw                                   28 of 30, 17 of 20                      28 of 30, 17 of 20
mutants, descriptor draw                            29 of 30, 19 of 20                      29 of 30, 19 of 20
power of the top                                    190.90 mW                               190.39 mW
=================================================== ======================================= =======================================

The hold-buffer and SLVT shares are over the placed cells and their area, fill, decap and taps left out. The top's SLVT share fell from 28.3% to 22.1% and the descriptor partition's from 18.3% to 14.0%, since both met setup with fewer SLVT cells in this layout.

Release run from a fresh clone
------------------------------

Commit ``1074e3f`` was cloned afresh and built and signed off with the release bars, then packed for integration, with an empty home folder and nothing from an earlier build::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release
    make handoff THREADS=4

Both calls ended with exit 0. ``make signoff`` took 50 minutes (21:35 to 22:25 UTC) and ``make handoff`` about a minute. Every ``final.def`` and ``final.gds`` has the SHA-256 of the working build (lane ``77795d79...`` and ``c3dde569...``, descriptor ``a41eaa2b...`` and ``60724558...``, top ``23c55b21...`` and ``f010aa39...``).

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

Every release bar passed, the testbench lock was equal at every level, nothing was open, each level's ``record`` check matched its figures with ``runs/signoff.csv``, and the top's ``levels`` check passed. The same call passed the project's checks::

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
    spare-check rxu_lane: PASS
    spare-check rxu_desc: PASS
    spare-check rxu_top: PASS

and the GDS extent check passed on all four edges of every level, and the decap report gave the figures above. The hand-off wrote 94 files, 424 MB, and every check of it passed::

    spare-frame: 3145 of 3145 cells at their box and orientation in the GDS

Not checked, or open
--------------------

* No metal-only change has been made. The used-spares file and the checks' rules for used spares have been tried only on the test cases.
* The kit has no antenna rules, and the islands hold no diode, so the antenna effect of a metal-only change's wires will not be checked.
* At the top, 50 of the 85 islands have no register on ``clk`` within 25 um, so their flops need a long clock wire (plan, Spare flops).
* The decap cells' leakage comes from our own DC simulation of the kit's netlists, and the power and drop figures leave the decap cells out.
* No abutment check against the tile was run.
* Every figure at an SRAM rests on typical-only views and is an estimate.
