# POCOSIN-RXU

RXU is the message receive unit of a compute tile. It takes one 256-bit flit per cycle from each of the mesh router's four links at 1.125 GHz, maps every packet by its tag and sequence number to a slot of a circular receive buffer, writes it to the scratchpad through a 4x4 crossbar, and returns credits to the sender as 64-bit credit messages. Software sets up the 256 receive descriptors over a daisy-chained configuration ring. The design is ASAP7 at two levels: four lane partitions (`rxu_lane`) and a descriptor partition (`rxu_desc`) inside a top (`rxu_top`) that holds the crossbar, the credit-message output and the ring node, with 22 SRAMs.

![Routed top](doc/layout_rxu_top.png)

The picture is the routed top of release 1.4, which release 1.5 keeps, with the partitions' abstracts, supply nets hidden (`make pictures`, run R17). The crossbar sits in the band below the partitions, over the scratchpad pins in the middle of the south edge. The routed partitions are in `doc/layout_rxu_lane.png` and `doc/layout_rxu_desc.png`, and each level's spare islands with their 25 um reach in `doc/spares_rxu_lane.png`, `doc/spares_rxu_desc.png` and `doc/spares_rxu_top.png` (`make spare-pictures`, run R17). Release 1.5's metal-only change of the lane is in `doc/metal_eco_rxu_lane.png` and, nearer, `doc/metal_eco_rxu_lane_zoom.png`: the three used spares in red and the changed nets' wires by layer (`make metal-pictures`, run R18).

## Targets and results

Each figure names the run that made it (records in `runs/`). The levels are those of release 1.5 (run R18): release 1.4's layouts (run R17), with the lanes' link credit fix wired in metal into three spare cells of each lane. Figures that the change could move name run R18, and the rest, measured on the same layouts, name run R17. Sign-off figures are from the whole runs whose excerpts are in `runs/signoff_NAME.txt`, and from the release runs in `runs/signoff_release_NAME.txt`. Figures of earlier releases are under their own sections. Every figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, four lanes | at least 4.0 flits per cycle | 4.000 | bench `workload`, sign-off | met |
| Head-flit latency, idle unit | at most 14 cycles | 12 | bench `latency`, sign-off | met |
| Setup at SS, 888.9 ps, 5% OCV, 25 ps uncertainty | slack at least 0 | lane +11.2 ps, descriptor +6.2 ps, top +30.7 ps; flat +16.12 ps | sign-off and `make flat-timing`, R18 | met |
| Hold at FF, 8 ps uncertainty | slack at least 0 | lane +2.6 ps, descriptor +3.0 ps, top +8.9 ps; flat +8.9 ps | sign-off and `make flat-timing`, R18 | met |
| Insertion delay to any flop or SRAM clock pin | at most 595 ps | 427.3 ps at SS (an SRAM pin, an estimate), 284.9 ps at FF | `make flat-timing`, R18 | met |
| Flat skew | at most 100 ps | 30.4 ps at SS, 31.8 ps at FF | `make flat-timing`, R18 | met |
| Partition clock pins against their regenerated budgets | early and late within 25 ps at SS and FF | lanes 188.6 to 221.2 ps against 202.5 ps at SS and 117.9 to 138.4 ps against 127.6 ps at FF; `u_desc` 186.9 to 214.3 ps against 202.9 ps and 116.4 to 132.0 ps against 126.4 ps; the farthest 18.7 ps from its budget | `make flat-timing`, `make clock-budgets-check`, R18 | met |
| Spare cells | islands of the plan's table in every level, every free input tied, every free output open, free spares at least 1% of placed cells, every point of the standard-cell area within 25 um of an island | lane 19 islands, 285 spares of which 3 used (1.09% free), farthest point 21.8 um; descriptor 24, 360 (1.11%), 19.4 um; top 85, 1,275 (2.83%), 21.4 um | `make spare-check`, R18 | met |
| Release 1.5's fix in metal alone | no cell added, removed, resized or moved; no base layer changed; the lane's pins, outline and clock tree kept | 0, 0, 0 and 0 cells, 11 nets rerouted; V1 to V4 and M2 to M5 changed, M1 and below and M6 up unchanged; `[frozen]` passes | sign-off of `rxu_lane_eco`, `make metal-layers`, R18 | met |
| Link credits after an allocation drop | the rest of a dropped packet and every later packet arrive; both credit bounds every cycle | the drop part of `retries` passes (fails on release 1.4's RTL) | bench, sign-off `gatesim` on the changed lane, R18 | met |
| Decap fill | decap cells in every row gap before plain filler, no waiver | lane 86.3%, descriptor 88.1%, top 97.6% of the fill area; no checker marker after fill | `make decap-report`, R17 | met |
| Hold buffers | under 10% of cell area | 5.4% lane, 3.7% descriptor, 7.2% top (fill, decap and taps left out) | `make check-targets`, R17 | met |
| SLVT share | at most 32% of cells | 13.6% lane, 14.0% descriptor, 22.1% top | `make check-targets`, R17 | met |
| Static IR drop, worse of VDD and VSS | 2% per partition, 1% top | lane 0.38%, descriptor 0.44%, top 0.51% (decap, fill and taps not counted) | sign-off, R17 | met |
| Utilization at placement, spares counted | 54% lanes, 52% descriptor, within 2% | 54.0% lane, 53.4% descriptor | `scripts/check_floorplan.py`, R17 | met |
| Outline | lane 12,462, descriptor 11,600, top 96,000 um2; top 1.6:1 | 12,461, 11,487 and 95,689 um2; descriptor 61.128 x 187.920 um; top 392.040 x 244.080 um (1.6062:1) | sign-off's goals; `scripts/check_floorplan.py`, R17 | met |
| Every shape inside its outline | no GDS shape past the outline | every level's GDS inside its outline on all four edges | `make gds-extent`, R17 | met |
| Channels between partitions | at most 12 um | 11.016 um | `scripts/check_floorplan.py`, R17 | met |
| Top's share of M6 over the partitions | at least a third | 33.6% of the tracks in the lane and in the descriptor partition | `make check-targets`, R17 | met |
| Pin sides | router north, scratchpad south, ring west | every pin on its map's side, at every level and in the hand-off's top LEF | `scripts/check_floorplan.py`, `make handoff`, R17 | met |
| Scan chains | at most 400 flops, one clock each, every register on a chain but the synchronizers' and the spares | longest 338 lane, 312 descriptor, 318 top; every other register on a chain (5,408 lane, 6,221 descriptor, 7,544 top); the top's 16 synchronizer flops found by their connections, and 38, 48 and 170 spare flops listed; the shift simulation passes through every chain | `make scan-cover`, `make scan-shift`, R17 | met |
| Cells against the planned size | at most 1.1 times 20,700 lane, 26,400 descriptor, 17,900 top (plan, Sizes) | 20,724, 27,116 and 17,876: 1.001, 1.027 and 0.999 times | synthesis; `make check-targets`, R17 | met |
| Coverage | 90% of lines and branches | passes | sign-off at every level, R17 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | top 93.3% (28 of 30) and 85% (17 of 20); the descriptor partition's own draw 96.7% (29 of 30) and 95% (19 of 20); the lane's own draw 93.3% (28 of 30) and 70% (14 of 20) | sign-off, R17; `runs/mutants.rst` | met |
| Sign-off verdict | SIGNOFF PASS at every level, in a whole run and at the release bars | whole runs: SIGNOFF PASS at `rxu_lane_eco`, `rxu_desc` and `rxu_top` (R18); release runs: SIGNOFF PASS at every level from a fresh clone (R18) | `signoff run signoff/NAME.toml` (`--release`) | met |

## Release 1.5

Release 1.5 is commit `cd2662c`. It fixes a fault in the lanes' link credits in metal alone, on release 1.4's base layers (plan, Metal-only ECO of release 1.5; run R18, `runs/R18_release_1_5.rst`).

The fault (design review, case J0): when a drop at allocation reaches a lane's output cursor while the router holds fewer credits than the dropped packet still owes, the cursor moves the read pointer past flits that have not arrived. The 10-bit staging count then wraps to 993 or more, release 1.4 took that as a full staging memory and returned no credit again, and the link stopped until the next main reset. A router that sends each flit as soon as it holds a credit meets it with any `DISABLED` or `BEHIND` drop of a long packet.

The fix: a wrapped staging count (bit 10, or bits 9 and 8 together, which no true count of at most 512 has) counts as room, so only the context bound decides the credit while a drop runs ahead of its flits. The plan shows that the context bound then keeps the outstanding credits at or below `4 * IN_FLIGHT + 62`, inside staging's 512.

- The testbench's `retries` run has a second part (`+test=drops`) with allocation drops of every kind and length against a router with no stock of credits, after a main reset and in mid-traffic, and every run now checks the interface's two credit bounds in every cycle. On release 1.4's RTL every link's credits stop (link 0 at cycle 1304, with 18 flits unsent) and the drain times out. With the fix every run passes in both simulators, at `IN_FLIGHT` 48 and 16, and on the changed lane's netlist in sign-off's `gatesim`. The reference model covers the case, and the protocol models say why they leave it out.
- The usual build lays every level out as release 1.4, the lanes from release 1.4's copy of `rxu_lane_input.sv` (`eco/release_1_4/`), and `make metal-base-check` finds all six layouts with run R17's SHA-256. `rtl/` holds the fixed design.
- `flow/eco_metal.tcl` reads the change table `eco/rxu_lane_1_5.change`, moves three spares of island 06 (OA21, NOR2, AO21) from their tie nets onto the named nets, holds every other routed net as fixed shapes and routes the 11 changed nets on M2 to M5. It fails on a moved, added, removed or resized cell, a shape outside V1 and M2 to M5, and a bad table; `make test-metal-eco` shows 15 such failures. The new path has +78.4 ps of setup at SS and +69.9 ps of hold at FF in the stage's timing.
- `signoff/rxu_lane_eco.toml` signs the lane off with a `[frozen]` table against release 1.4's routed lane (`base_layers`, `clock_tree`, `pins`, `pin_order`, `outline`, M6): 0 cells added, removed, resized or moved and 11 nets rerouted. The top is signed off on the changed lanes' views and merged GDS, with `[frozen]` against its release 1.4 netlist.
- `make metal-layers` compares each level's GDS with release 1.4's layer by layer: V1 to V4 and M2 to M5 changed in the lane and, through it, at the top; no base layer changed, M1 included; the descriptor partition is unchanged. `make test-metal-layers` shows it failing on a moved gate, a moved cell, M1 past a pin, an M6 wire and an unnamed layer. The hand-off carries the list as `layers_changed.txt`.
- The used spares are in `flow/spares_used.txt`, and the lane keeps 282 free spares (1.09%). The clock trees are untouched, so release 1.4's clock-pin budgets hold (`make clock-budgets-check`), and flat timing passes with every partition clock pin within 18.7 ps of its budget.
- A review of the new plan section by concrete cases (the wrapped count at its extremes, `IN_FLIGHT` 16 and 48, a reset in the middle of a drop, the new path's timing, an unreachable spare) found the faults J1 to J10, each fixed in the plan, the stage or the bench. Among them, the most credits that a router can hold with legal packets is now `4 * IN_FLIGHT + 31`, and every net that a new gate reads is named in the change table with its driver.

One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of `cd2662c`, with an empty home folder (run R18), rebuilt release 1.4's layouts with run R17's SHA-256 and the changed lane with the working build's, gave SIGNOFF PASS at the release bars at every level (`rxu_lane_eco` 30 checks with `frozen`, `rxu_desc` 29, `rxu_top` 31 with `frozen` and `levels`), passed the base check, the layer comparison, the clock-budget check, flat timing, scan, the reset simulations, the target checks, the GDS extent check, the spare check and the decap report, and packed the hand-off (95 files, all 3,145 spare and tie cells of the top-frame list found in the merged GDS, 12 of them used). The commits after `cd2662c` change records and documents only.

| Figure | Release 1.4 (R17) | Release 1.5 (R18) |
|---|---|---|
| Setup at SS: lane, descriptor, top; flat | +11.2, +6.2, +30.7 ps; +16.95 ps | +11.2, +6.2, +30.7 ps; +16.12 ps |
| Hold at FF: lane, descriptor, top; flat | +2.6, +3.0, +8.9 ps; +8.9 ps | +2.6, +3.0, +8.9 ps; +8.9 ps |
| Cells added, removed, resized, moved; nets rerouted | (new layout) | 0, 0, 0, 0; 11 |
| Masks changed | all | V1 to V4 and M2 to M5 of the lanes |
| Free spares in a lane | 285 (1.10%) | 282 (1.09%) |
| Clock-pin budgets, farthest pin | 202.5 / 127.6 and 202.9 / 126.4 ps; 18.7 ps | unchanged; 18.7 ps |

Closed: the open item of release 1.4 that no metal-only change had been made. Open: nothing in `signoff/pending`. An illegal packet holds its lane's staging reads for its whole length, which delays packets staged ahead of it on the same link (design review, case J11); it is not fixed in this release and no check fails on it. The flat port paths moved by 0.8 ps at SS against the same run on release 1.4's layouts, and the cause was not separated. The antenna effect of the new wires cannot be checked, since the kit has no antenna rules. Release 1.4 stays buildable from its commit `1074e3f`, like the earlier releases.

## Release 1.4

Release 1.4 is commit `1074e3f`. It adds spare cells and decap fill to every level, so that the block is ready for a metal-only change once its base layers are made, and lays every level out anew by the usual stages. It adds no function: `rtl/` and `tb/` are release 1.3's, and sign-off's `equiv` and `rtl` checks prove each new netlist against them (run R17, `runs/R17_release_1_4.rst`).

What changed from release 1.3, and why:

- Every level holds islands of 15 spare cells and two tie cells (plan, Spare cells and metal-only ECOs): inverters, a buffer, NAND2, NOR2, AO21, OA21, XOR2, AO22 as the 2:1 select, two scan flops of the design's kind and a clock gate of the wrapper's kind. Every spare input is on its island's tie cells, every output is open, and the spares are `dont_touch`. The lane has 19 islands, the descriptor partition 24 and the top 85, so that every point of the standard-cell area is within 21.8 um of an island and the spares are 1.10%, 1.11% and 2.83% of the placed cells. The spare flops' clocks are tied low, so they are no clock sinks and on no scan chain.
- `make spare-check` in `make signoff` reads each level's final database and netlist and fails on a short island, a spare input off its tie cells, a loaded output, a missing `dont_touch` mark, a point beyond 25 um or a share under 1%. A later metal-only change lists the spares that it uses in `flow/spares_used.txt`, which this check and the scan check read. CI shows the check failing on 22 bad inputs, release 1.3's placed lane without spares among them.
- Every row gap is filled with the kit's decap cells, widest first, before plain filler: 86.3% of the fill area in the lane, 88.1% in the descriptor partition and 97.6% at the top, with no checker marker after fill, so no decap gave way to filler. `make decap-report` gives their area and leakage at TT (74.6 nW, 133.1 nW and 1.15 uW). The kit's Liberty has no decap cells, so the power, drop and cell-area figures leave them out.
- The lanes' timing views carry the 20 fF output limit of the descriptor partition's views (minimum period 864.8 ps), and the lanes take the setup ECO's walk through reset gates.
- The scan check finds the synchronizers by their connections, not by module names, so a flattened synchronizer is found. CI shows it on a flattened pair, off the chains and on one.
- The clock-pin budgets were written again from the routed partitions (lanes 202.5 / 127.6 ps, `u_desc` 202.9 / 126.4 ps at SS / FF), and flat timing shows every partition clock pin within 18.7 ps of its budget.
- The hand-off adds each level's spare-cell list and a list of every spare of RXU in the top's frame, checked cell by cell against the merged GDS, and the integration notes say how a metal-only change uses them.
- A review of the plan's spare-cell section with concrete changes (a flop in the middle of a lane, a fix in the crossbar band, a change in the clock-gated domain) found the faults H0 to H14 of the design review, each fixed in the plan or the checks.

One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of `1074e3f`, with an empty home folder (run R17), rebuilt every layout with the SHA-256 of the working build, gave SIGNOFF PASS at the release bars at every level (`rxu_lane` 29 checks, `rxu_desc` 29, `rxu_top` 30) with the testbench lock equal, passed the clock-budget check, flat timing, the scan shift and scan coverage checks, the reset simulations, the target checks, the GDS extent check, the spare-cell check at every level and the decap report, and packed the hand-off (94 files, with all 3,145 spare and tie cells of the top-frame list found in the merged GDS). It took 50 minutes on 8 threads and 12 sign-off cores. The commits after `1074e3f` change documents and records only.

| Figure | Release 1.3 (R16) | Release 1.4 (R17) |
|---|---|---|
| Setup at SS: lane, descriptor, top; flat | +4.7, +4.3, +34.6 ps; +26.1 ps | +11.2, +6.2, +30.7 ps; +16.95 ps |
| Hold at FF: lane, descriptor, top; flat | +2.1, +3.0, +9.5 ps; +9.4 ps | +2.6, +3.0, +8.9 ps; +8.9 ps |
| Clock-pin budgets at SS and FF: lanes; `u_desc`; farthest pin | 225.8, 143.0; 185.0, 109.3 ps; 18.3 ps | 202.5, 127.6; 202.9, 126.4 ps; 18.7 ps |
| Utilization at placement: lane, descriptor | 53.3% (R12), 52.7% | 54.0%, 53.4% |
| Spare islands, spares: lane, descriptor, top | none | 19, 285; 24, 360; 85, 1,275 |
| Decap share of the fill: lane, descriptor, top | 0 | 86.3%, 88.1%, 97.6% |
| Power: lane, descriptor, top | 33.58, 48.04, 190.90 mW | 33.59, 47.78, 190.39 mW |

Closed: the two open items of release 1.3 that went with this pass (the lanes' views without a load limit, and the scan check's module names). Open: nothing in `signoff/pending`. No metal-only change has been made, so the used-spares rules have been tried on the checks' test cases only, and the antenna effect of a metal-only change's wires cannot be checked, since the kit has no antenna rules. The other weaknesses listed under State stand.

## Release 1.3

Release 1.3 is commit `6dbd663`. It lays the block out anew from release 1.2's function, with every register on a scan chain, and adds no function. Release 1.2 was built as a late ECO, which left its RTL and testbench as patches, its 133 new registers off the scan chains, its utilization at placement estimated only, and a top not laid out on the new partition. A block that takes such a change gets a full implementation before it is the next baseline, and release 1.3 is that pass (run R16, `runs/R16_release_1_3.rst`).

What changed from release 1.2:

- `rtl/`, `tb/` and `tests/` hold release 1.2's patched sources, applied in one commit and compared equal to release 1.2's patched copy. Sign-off's `equiv` and `rtl` checks prove each new netlist against them. Release 1.2's own inputs (patches, change module, map, base hashes and the `rxu_*_eco` configurations) left the tree, and the ECO stage stays for the next late change (plan, ECO stage), with its test on bad maps in CI against a small committed change.
- The descriptor partition was synthesized, floorplanned, scanned, placed, clocked, routed and ECO'd by the usual stages. The floorplan rules widened it to 61.128 x 187.920 um (11,487 um2, under its new goal of 11,600 um2), and it placed at 52.7%. The top moved its east lanes 1.296 um east and became 392.040 x 244.080 um (95,689 um2, 1.6062:1). The lanes' layouts are run R12's byte for byte.
- Every register of every level is on a scan chain but the top's 16 synchronizer flops, which the specification keeps off them. A new check in `make signoff` (`make scan-cover`) fails on a register off the chains. It fails on release 1.2's ECO netlist with its 133 registers, and on ten bad inputs in CI.
- The clock-pin budgets were regenerated from the routed partitions (`u_desc` 185.0 / 109.3 ps at SS / FF, since its tree is now one level deeper), and the trunk retuned itself to them. Flat timing shows every partition clock pin within 18.3 ps of its budget.
- The setup ECO now walks through the gate ahead of a port register with a synchronous reset, and through inverter pairs, and aims the descriptor partition at 10 ps. The partition's first sign-off missed setup by 3.7 ps on such a path (`length_error_pin[1]`, the class of release 1.1's `done_valid[1]`), and after the fix it met it by 4.3 ps.
- The descriptor partition's timing views keep release 1.2's 20 fF output limit (`constraints/rxu_desc_views.sdc`).

One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of `6dbd663`, with an empty home folder (run R16), rebuilt every layout with the SHA-256 of the working build (the lanes' also equal to run R12's), gave SIGNOFF PASS at the release bars at every level (`rxu_lane` 29 checks, `rxu_desc` 29, `rxu_top` 30), passed the clock-budget check, flat timing, the scan shift and scan coverage checks, the reset simulations, the target checks and the GDS extent check, and packed the hand-off (83 files). It took 41 minutes on 8 threads and 12 sign-off cores. The two commits after `6dbd663`, up to `01215b4`, change documents and records only.

| Figure | Release 1.2 (R14, R15) | Release 1.3 (R16) |
|---|---|---|
| Setup at SS: lane, descriptor, top; flat | +4.7, +3.4, +29.9 ps; +12.1 ps | +4.7, +4.3, +34.6 ps; +26.1 ps |
| Hold at FF: lane, descriptor, top; flat | +2.1, +2.6, +3.5 ps; +4.7 ps | +2.1, +3.0, +9.5 ps; +9.4 ps |
| Flat insertion and skew at SS | 440.3, 52.4 ps | 427.4 ps (an SRAM pin), 30.8 ps |
| `u_desc` clock-pin budget at SS and FF, farthest pin | 211.1, 131.8 ps (release 1.1's); 20.6 ps | 185.0, 109.3 ps (regenerated); 18.3 ps |
| Descriptor partition's outline, utilization at placement | 59.832 x 187.920 um; about 54.1%, estimated | 61.128 x 187.920 um; 52.7% |
| Top's outline | 390.744 x 244.080 um, 95,373 um2 | 392.040 x 244.080 um, 95,689 um2 |
| Registers on no scan chain | 133 | 0 |
| Power: partition, top | 47.71, 190.41 mW | 48.04, 190.90 mW |

Closed: every open item of release 1.2 (the registers off the chains, the estimated utilization, the top not laid out on the new partition, the budgets of release 1.1), and the worst path through a gate that the setup ECO did not walk. Open: nothing in `signoff/pending`. The weaknesses listed under State stand.


## Release 1.2

Release 1.2 is commit `aa94b98`. It counts, under the new error kind 7 `LAPPED`, each completion behind the head whose slot's next lap had entered the window, so that a resent copy that overwrote the packet of the next lap (protocol models, case 8) is no longer hidden in the `WINDOW` count. The reason is the weakness of case 8 that the README and the design review listed since release 1.0.

The rule is worked out in the plan (Lapped completions). Take a completion of the current generation whose offset `(seq - head) mod 2^16` is 64 or more, and let `d = (head - seq) mod 2^16`. It counts under `LAPPED` when `d + 63 >= 2^slots_log2` and under `WINDOW` otherwise, so with `slots_log2` = 6 every completion behind the head is `LAPPED`. `STALE` is judged first, then `LAPPED` or `WINDOW`, then `DUPLICATE`, and the descriptor never changes. The rule is exact while the head has moved at most `2^16 - 64` past the sequence number. The completion pipeline reads `slots_log2` from a copy in bits 51:48 of the high static word. Every static write now takes two cycles and writes the copy in the second, and a `DESC_HIGH` read returns the copy's bits as 0.

It was built as a functional ECO of the release 1.1 layout (plan, ECO stage). In its commit, `rtl/`, `tb/`, the flow and the sign-off configurations are release 1.1's, the RTL and testbench changes are patches in `eco/` that `make eco` applies to a copy in `build/eco/src`, and the change logic is joined to the routed partition by the ECO stage with every cell of the base in place. `signoff/rxu_desc_eco.toml`, with a `[frozen]` table against release 1.1, and `signoff/rxu_top_eco.toml` sign it off. Those files left the tree in release 1.3, which holds the same function in `rtl/` and `tb/`. Release 1.2 is rebuilt from its commit: `git checkout aa94b98`, then `make signoff SIGNOFF_ARGS=--release` (which builds release 1.1 and the ECO and signs off both) and `make handoff`. Releases 1.1 and 1.0 are rebuilt the same way from their commits.

One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of `aa94b98` (run R15, `runs/R15_release_1_2.rst`) rebuilt release 1.1's layouts byte for byte and the ECO, and gave SIGNOFF PASS at the release bars at every level of both releases (`rxu_lane` 29 checks, `rxu_desc_eco` 30 with `[frozen]` against release 1.1, `rxu_top_eco` 30, and release 1.1's `rxu_desc` 29 and `rxu_top` 30). The commits after `aa94b98` up to `8a06f56` change documents and records only.

| Figure | Release 1.1 (R12, R13) | Release 1.2 (R14, R15) |
|---|---|---|
| Cells added, removed, resized, moved by the ECO | | 1,066, 5, 4, 0 |
| Nets rerouted | | 1,416 |
| Partition's synthesized cells, cell area | 26,410, 4,859.7 um2 | 27,116, 4,983.2 um2 |
| Setup at SS, hold at FF: lane, partition, top | +4.7, +4.7, +29.9 ps; +2.1, +2.7, +3.5 ps | +4.7, +3.4, +29.9 ps; +2.1, +2.6, +3.5 ps |
| Flat setup at SS, hold at FF | +24.9, +4.7 ps | +12.1, +4.7 ps |
| Flat insertion and skew at SS | 421.1, 33.2 ps | 440.3, 52.4 ps |
| `u_desc` clock pin at SS and FF, budget 211.1 and 131.8 ps | 190.5 to 217.7 ps, 118.5 to 134.1 ps | the same, trunk as released; farthest 20.6 ps from the budget |
| `u_desc/clk` minimum period at SS | 888.896 ps (0.004 ps of slack) | 877.042 ps (11.9 ps of slack) |
| Power: partition, top | 47.67, 190.41 mW | 47.71, 190.41 mW |

Release 1.2 left open the 133 ECO registers on no scan chain, a utilization at placement that was only estimated (about 54.1%), and a top not laid out on the new partition's abstract. Release 1.3 closes all three.

## Release 1.1

Release 1.1 is commit `02afaa4`. It changes the floorplan only, and the RTL and the testbench are those of release 1.0. One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of it (run R13, `runs/R13_release_1_1.rst`) rebuilt all three layouts byte for byte as in run R12, gave SIGNOFF PASS at the release bars at every level (`rxu_lane` 29 checks, `rxu_desc` 29, `rxu_top` 30), passed the clock-budget check, flat timing, the scan shift and reset simulations, the target checks and the GDS extent check, and packed the hand-off. It took 58 minutes on 8 threads. The commits after `02afaa4` change documents and records only.

What changed from release 1.0 (run R12, `runs/R12_compact_outline.rst`):

| | Release 1.0 | Release 1.1 |
|---|---|---|
| Top outline | 414.936 x 259.200 um, 107,551 um2 | 390.744 x 244.080 um, 95,373 um2 (11.3% less) |
| Descriptor partition | 84.024 x 133.920 um | 59.832 x 187.920 um, at the lanes' height |
| Band below the lanes | 62.6 um | 47.5 um |
| Top's own cells in the area outside the partitions | 11.9% | 16.7% |
| Top wire length, power (sign-off) | 604,838 um, 190.8 mW | 547,609 um, 190.4 mW |
| Worst setup at SS (sign-off; flat) | lane +6.0, descriptor +3.0, top +17.0 ps; flat +11.3 ps | lane +4.7, descriptor +4.7, top +29.9 ps; flat +24.9 ps |
| Worst hold at FF (sign-off; flat) | lane +2.0, descriptor +2.2, top +10.2 ps; flat +9.9 ps | lane +2.1, descriptor +2.7, top +3.5 ps; flat +4.7 ps |
| Global route overflow, router violations | 0, 0 | 0, 0 |
| Partition clock pins, farthest from budget | 19.8 ps | 20.6 ps |
| GDS past the outline | 0.023 um at the top's north and south edges | none at any level |

- The descriptor partition stands at the lanes' height, and all five partitions stand in one row at y = 47.488 um (plan, Floorplan, Compact outline). The plan's section had one review from the requirements and the plan alone, whose cases F1 to F4 are in the design review with the run that covers each.
- Every level's rows, rails and straps stop 0.54 um short of its north and south edges, and the pin generator keeps the east and west pins clear of the supply straps where the grid puts them. `make gds-extent` checks every GDS against its outline in `make signoff` and `make handoff`, and fails on bad inputs in CI.
- A setup ECO stage on the routed database (`flow/eco.tcl`) swaps the buffers of port paths whose window is a few ps wide. It took the descriptor partition from -2.9 to +0.9 ps at SS in the flow's own timing.
- The clock-pin budgets were regenerated from the new partitions (lane 225.8 / 143.0 ps, descriptor 211.1 / 131.8 ps at SS / FF), and the trunk retuned itself to them.

Closed: every target of release 1.1, with the top under 96,000 um2, every sign-off check at the release bars, and the shapes past the outline. Open: nothing in `signoff/pending`. The smaller outline of about 88,800 um2 that the plan works out from the band's busiest cut was not laid out. The weaknesses listed under State stand, and no check of the hand-off views in a tile's own flow and no abutment check against the tile were run.

## Release 1.0

Release 1.0 is commit `8a58224`. One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of it (run R11, `runs/R11_release.rst`) rebuilt all three layouts byte for byte, gave SIGNOFF PASS at the release bars at every level (`rxu_lane` 29 checks, `rxu_desc` 29, `rxu_top` 30), passed the clock-budget check, flat timing, the scan shift and reset simulations and the target checks, and packed the hand-off. It took 51 minutes on 8 threads. Every figure of release 1.0 was repeated (`runs/R11_release.rst`), and the commits after `8a58224` up to `9591576` change documents and records only. Its top was 414.936 x 259.200 um (107,551 um2), and its descriptor partition 84.024 x 133.920 um.

Closed: every target in the table, every sign-off check at the release bars, and the two protocol-model cases that were open. Open: nothing in `signoff/pending`. The weaknesses listed under State stand as written, and no check of the hand-off views in a tile's own flow was run.

## State

`make signoff` rebuilds every level to GDS as release 1.4, partitions first, makes release 1.5's metal-only change of the lane in `build/metal` (`make metal`), and runs sign-off of `rxu_lane_eco`, `rxu_desc` and `rxu_top` there (`SIGNOFF_ARGS=--release` applies the release bars). On `build/metal` it also runs the base check against release 1.4's hashes, the GDS layer comparison, the check of the clock-pin budgets against the routed partitions, flat timing, the scan shift simulation and the scan coverage check, the reset simulations, the target checks, the GDS extent check, the spare-cell check and the decap report. `make handoff` then packs the views for integration.

| Level | Whole run | Release run | Setup SS / FF | Hold SS / FF | Outline |
|---|---|---|---|---|---|
| `rxu_lane_eco` | SIGNOFF PASS, 29 checks (R18) | SIGNOFF PASS, 30 checks (R18) | +11.2 / +88.9 ps | +32.2 / +2.6 ps | 66.312 x 187.920 um |
| `rxu_desc` | SIGNOFF PASS, 28 checks (R18) | SIGNOFF PASS, 29 checks (R18) | +6.2 / +85.2 ps | +26.3 / +3.0 ps | 61.128 x 187.920 um |
| `rxu_top` | SIGNOFF PASS, 30 checks (R18) | SIGNOFF PASS, 31 checks (R18) | +30.7 / +198.1 ps | +38.5 / +8.9 ps | 392.040 x 244.080 um |

The whole runs of `make signoff` were made with `--record`, so `record` was not judged; the lane's run counts `frozen` too. The release runs judge it against `runs/signoff.csv`.

The top's clock is a designed trunk (plan, Clock distribution and budgets; runs R10, R12, R16 and R17). Each partition clock pin has a budget planned from one flat target for the mean register arrival (375 ps at SS, 242 ps at FF) less the partition's own mean arrival on its routed tree, kept in `constraints/clock_budgets.txt` with its generator, and a branch of delay stages and repeaters from the root buffer at the clock pin, tuned to that budget. A south branch feeds the tap from which the tree builder builds the top's own leaves, set so that the top's registers meet the same target.

Closed, with the check that shows it:

- the testbench runs pass in Verilator and in the four-state simulator (`make bench`, `make sim-bench`), and sign-off's `bench`, `coverage`, `gatesim` and `mutants` checks pass at every level;
- the protocol models' counterexamples 5 (an allocation at the early enable) and 8 (a resent copy in flight over the next lap, now counted under `LAPPED`) are cases of the `ring` and `errors` runs, and the bench's own checks fail on planted bad expectations (`make test-bench-checks`);
- the reference model's expectations match at the end of every case that uses a traffic file, and both protocol models pass, with each broken rule failing with its counterexample (`make model`);
- early sign-off passes at every level in CI, the placed lane netlist is proved equal to the RTL in CI and each routed level by sign-off;
- every register of every level is on a scan chain but the synchronizer flops that the specification keeps off them and the tied-off spare flops (`make scan-cover`, which finds the synchronizers by their connections, flattened or not, and fails on 26 bad inputs in CI), the scan shift simulation passes through every chain, and the four-state reset simulation leaves no control output unknown in the RTL and in the three routed netlists together;
- flat timing passes at SS and FF with every partition clock pin within 25 ps of its regenerated budget;
- the floorplan check and the target checks pass at every level, with each level's cells within 1.1 times its planned size and the lane at 54.0% and the descriptor partition at 53.4% at placement, spares counted;
- every level holds its spare islands with every input tied and every output open, within 25 um of every point of its standard-cell area (`make spare-check`, which fails on 22 bad inputs in CI), and its rows are filled with decap cells before plain filler (`make decap-report`);
- every level's GDS lies inside its outline (`make gds-extent`), and the check fails on a rail 0.009 um past the edge (`make test-gds-extent`).

Open or weak, with what stands in for a check:

- no abutment check of the GDS against the tile was run; the extent check shows only that no shape of RXU crosses its outline;
- the worst setup paths of the partitions are input ports into their pin registers, a few ps wide between setup and hold, and sign-off read them up to 6 ps slower at SS than the flow's one set of extraction rules in R16 (in R17 the lane's flow ended at +5.2 ps and sign-off read +11.2 ps);
- release 1.5's metal-only change used gates only, so the plan's steps for a spare flop or clock gate (clock tap, chain splice) are untried on a layout; the kit has no antenna rules, so the change's new wires were not checked for them; the stage does not trace a changed net to every pin, which sign-off's `lvs` does;
- an illegal packet holds its lane's staging reads for its whole length, against the interface's rule that it delays no other packet (design review, case J11), and no check fails on it; at the top, 50 of the 85 islands have no register on `clk` within 25 um, so their flops need a long clock wire (plan, Spare flops);
- the scan check takes only two-stage synchronizers of the kit's asynchronous flop that are not fed straight from a port; any other would fail it;
- static timing has only the SRAMs' typical views, which the kit provides, so every path and clock figure at an SRAM is an estimate.

## Hand-off

`make handoff` builds the hand-off of release 1.5 in `build/handoff/` from its build folder `build/metal`, after `make signoff`, with `layers_changed.txt`, each level's GDS layers that differ from release 1.4's. It starts no layout step, and fails if an input is missing. The hand-offs of earlier releases are packed from their own commits.

| Path | Contents |
|---|---|
| `rxu_lane/`, `rxu_desc/` | GDS, LEF abstract, gate-level netlist, Liberty at SS, TT and FF (each written in a session of its own from constraints without driving cells), SPEF, the SDC of each mode (`func`, `shift`) as sign-off reads it, and the partition's budget SDC |
| `rxu_top/` | the GDS merged with the partitions', the top's own LEF abstract and Liberty at SS, TT and FF for the tile, netlist, SPEF, the SDC of each mode, `budgets.txt` (every partition's port budgets) and `clock_budgets.txt` (each partition clock pin's budget at SS and FF) |
| `rxu_top/flat/` | the flat timing and clock reports of both corners: the flat check, the worst path of each boundary group, every partition clock pin against its budget, and each level's earliest and latest flop and SRAM clock pin, SRAM figures marked as estimates |
| `run/` | the logs of each step, the top LEF's read-back in the layout tool with every pin on its pin map's side, and the checks of the SDC copies |
| `LEVEL/LEVEL_spares.txt`, `rxu_top/rxu_top_spares_all.txt` | each level's spare and tie cells with their places, sizes, orientations, islands and used marks in the level's own frame, and every spare of RXU in the top's frame, checked against the merged GDS |
| `README.txt`, `MANIFEST.txt` | what each file is; every file's size, SHA-256 and the commit that built it (`scripts/handoff_manifest.py`) |

The flow has one set of extraction rules, so one SPEF per level serves every corner. The integration notes for the tile are in `doc/integration.rst`, and the record of a hand-off build is `runs/handoff.rst`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every CI step below, ending with a pass/fail count |
| `make bench`, `make sim-bench` | every testbench run in Verilator, and in the four-state simulator |
| `make bench-16` | the context-exhaustion and allocation-drop runs at `IN_FLIGHT` = 16 |
| `make model-test`, `make cases` | the reference model's unit tests; regenerate the traffic cases and expectations |
| `make model` | the two protocol models (outside CI, a few minutes) |
| `make place-rxu_lane` (and `rxu_desc`, `rxu_top`) | synthesis, floorplan, power grid, scan swap, placement, stitching and the placement checks of a level |
| `make test-flow` | the flow's checks and the floorplan check, each on a planted fault |
| `make equiv-rxu_lane` | equivalence of the placed lane netlist with the RTL |
| `make early-rxu_lane` (and the others) | sign-off's early constraint check of a level |
| `make signoff-bench`, `make signoff-mutants` | sign-off's bench and coverage checks, and its mutants, at the top (both in CI) |
| `make gds-rxu_lane`, `make views-rxu_lane` (and `rxu_desc`) | clock tree, routing, the setup ECO (`make eco-rxu_lane`), fill, GDS and the views of a partition for the top |
| `make metal`, `make metal-base-check`, `make metal-layers`, `make metal-pictures` | release 1.5's metal-only change of the routed lane in `build/metal`, with its views, the top's merged GDS and the changed RTL synthesized whole; the base against release 1.4's SHA-256; each level's GDS against release 1.4's, layer by layer; the pictures of the change |
| `make test-metal-eco`, `make test-metal-layers` | the metal-only stage on bad change tables and planted faults, and the layer comparison on bad inputs |
| `make signoff` | every level to GDS, partitions first, release 1.5's change, then sign-off of `rxu_lane_eco`, `rxu_desc` and `rxu_top`, the clock-budget check, flat timing, the scan shift simulation and scan coverage check, the reset simulations, the target checks, the GDS extent check, the spare-cell check and the decap report (`SIGNOFF_ARGS=--release` for the release bars) |
| `make clock-budgets`, `make clock-budgets-check` | measure the routed partitions' mean clock arrival and write, or check, `constraints/clock_budgets.txt` |
| `make flat-timing`, `make test-flat-timing` | flat timing of both levels at SS and FF, and the checker's failure on bad reports |
| `make handoff`, `make test-handoff` | the hand-off views of every level, and its checks' failure on bad inputs |
| `make pictures` | the pictures of the three routed levels in `doc/` |
| `make scan-shift`, `make scan-cover`, `make test-scan-cover` | the scan shift simulation of every level; every register of each level's final netlist against its chains, with the synchronizers found by their connections and the spare flops listed, and that check's failure on bad inputs |
| `make reset-sim`, `make reset-sim-netlist` | the four-state reset simulation of the RTL and of the three layout netlists together |
| `make gds-extent`, `make test-gds-extent` | every level's GDS against its outline, and the check's failure on bad inputs |
| `make spare-check`, `make spare-check-rxu_lane` (and the others), `make test-spare-check` | the spare islands of each level's final database and netlist (table, tie-offs and open outputs of the free spares, the used spares of `flow/spares_used.txt`, `dont_touch` marks, 25 um reach, 1% share of free spares, netlist against database), and the check's failure on bad copies of the placed lane and bad used-spares files, with the top-frame list's cases on hand-written placements |
| `make spare-list-rxu_lane` (and the others), `make spare-list-all` | the spare cells of a level's final database, with their lower-left corners, sizes, orientations, islands and used marks, in `build/spares/LEVEL_spares.txt`; `spare-list-all` adds every spare of the top and its partition instances in the top's frame (`build/spares/rxu_top_spares_all.txt`), checked against the merged GDS of the top |
| `make decap-report`, `make test-decap-report` | each level's decap cells, their area, their share of the fill and their static leakage at TT from the kit's transistor netlists (ngspice), from the final DEF, in `build/decap/LEVEL.rpt`, and the report's failure on bad inputs |
| `make check-targets`, `make test-check-targets` | the hold-buffer, SLVT, cell-count and M6-share checks, and their failure on bad inputs |
| `make test-eco-edit`, `make test-check-base` | the ECO stage's edit generator on a small committed change and its bad maps, and the base check on bad inputs (plan, ECO stage); `make eco` runs the stage when `ECO_CHANGE`, `ECO_MAP` and `ECO_CHANGE_SDC` are given |

CI (`.ci/run`) runs `make ci`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), whose verdict is the only sign-off. Synthesis, placement and routing, simulation and equivalence checking use the team's tools; `tools/` holds everything that names them, with their versions and which tool runs each step (`tools/README.rst`). Verilator runs the testbench, rumur (from Debian's packages) the protocol models, OpenROAD draws the layout pictures, KLayout merges the GDS and draws the spare-island pictures, ngspice works out the decap cells' leakage from the kit's transistor netlists, and Python 3 runs the glue and the reference model.

## RTL freeze

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. Release 1.1 changed the floorplan only. Release 1.2 changed the descriptor partition's RTL for the `LAPPED` count, whose reason is the weakness of case 8 that the README and the design review listed since release 1.0, as a patch built as a functional ECO, and release 1.3 holds that RTL in `rtl/`. Release 1.4 changed no RTL. Release 1.5 changed the lane's link credit rule (`rxu_lane_input.sv`), whose reason is the failing drop run of design review case J0, and wired it into release 1.4's layout in metal, so no outline changed. Each level's limits hold an area goal: the lanes' measured at the freeze, the top's of at most 96,000 um2 since release 1.1, and the descriptor partition's of at most 11,600 um2 since release 1.3.

| Level | Freeze (release 1.0) | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 |
|---|---|---|---|---|---|---|
| `rxu_top` | 414.936 x 259.200 um (1.6008:1), 107,551 um2 | 390.744 x 244.080 um (1.6009:1), 95,373 um2 | unchanged | 392.040 x 244.080 um (1.6062:1), 95,689 um2 | unchanged | unchanged |
| `rxu_lane` | 66.312 x 187.920 um, 12,461 um2 | unchanged | unchanged | unchanged | unchanged | unchanged |
| `rxu_desc` | 84.024 x 133.920 um, 11,252 um2 | 59.832 x 187.920 um, 11,244 um2 | unchanged | 61.128 x 187.920 um, 11,487 um2 | unchanged | unchanged |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, its run list and the memory models |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | traffic cases and expectations, and the bad inputs that show the project's checks failing |
| `constraints/` | constraints by level and mode, and the partition clock-pin budgets |
| `flow/` | the layout scripts and their settings, the pin map |
| `tools/` | tool commands, the synthesis script, the equivalence job |
| `eco/` | release 1.5's change table for the lane, and release 1.4's copy of the one RTL file that it changed, with release 1.4's layout hashes |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | the plan (the specification), the interface, the protocol models, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures, excerpts of the sign-off runs, of flat timing and of the clock reports |
