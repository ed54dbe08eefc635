# POCOSIN-RXU

RXU is the message receive unit of a compute tile. It takes one 256-bit flit per cycle from each of the mesh router's four links at 1.125 GHz, maps every packet by its tag and sequence number to a slot of a circular receive buffer, writes it to the scratchpad through a 4x4 crossbar, and returns credits to the sender as 64-bit credit messages. Software sets up the 256 receive descriptors over a daisy-chained configuration ring. The design is ASAP7 at two levels: four lane partitions (`rxu_lane`) and a descriptor partition (`rxu_desc`) inside a top (`rxu_top`) that holds the crossbar, the credit-message output and the ring node, with 22 SRAMs.

![Routed top](doc/layout_rxu_top.png)

The picture is the routed top of release 1.7 with the partitions' abstracts, supply nets hidden (`make pictures`, run R20). The crossbar sits in the band below the partitions, over the scratchpad pins in the middle of the south edge. The routed partitions are in `doc/layout_rxu_lane.png` and `doc/layout_rxu_desc.png`, and each level's spare islands with their 25 um reach in `doc/spares_rxu_lane.png`, `doc/spares_rxu_desc.png` and `doc/spares_rxu_top.png` (`make spare-pictures`, run R20). Release 1.5's metal-only change of the lane is in `doc/metal_eco_rxu_lane.png` and `doc/metal_eco_rxu_lane_zoom.png` (run R18).

## Targets and results

Each figure names the run that made it (records in `runs/`). The levels are those of release 1.7: the lanes and the top laid out anew, the descriptor partition with release 1.6's layout (run R20). Sign-off figures are from the whole runs whose excerpts are in `runs/signoff_NAME.txt`, and from the release runs in `runs/signoff_release_NAME.txt`. Figures of earlier releases are under their own sections. Every figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, four lanes | at least 4.0 flits per cycle, for packets of four flits or more, at `IN_FLIGHT` 16 to 48 | 4.000 on the `workload` case (a bank per link, stride 4, random lengths of 4 to 32 flits, thresholds 0 and 1); 4.000 in every part of `rates`: a bank per link with four-flit packets after 3,000 cycles of a scratchpad ready in 85% to 95% of cycles, stride 1 across the banks with 4-, 8- and 32-flit packets, a tag per link and one tag on all links, and a credit message at every head advance; at `IN_FLIGHT` 48 and 16 | bench `workload` and `rates`, `make bench-16`, sign-off, R20 | met |
| Head-flit latency, idle unit | at most 14 cycles | 12 | bench `latency`, sign-off | met |
| Packet spacing, scratchpad always ready (plan, Pipeline) | flit `k` of a packet written `k` cycles after its flit 0 when the flits came on time | every packet's words in consecutive cycles: single packets of 4 to 32 flits and pairs of 4 to 8, 12 and 32 flits back to back on every link (508 packets), and 1,200 random packets on four links at once; at `IN_FLIGHT` 48 and 16 | bench `rates` (`+part=spacing`), `make bench-16`, R20 | met |
| Setup at SS, 888.9 ps, 5% OCV, 25 ps uncertainty | slack at least 0 | lane +2.3 ps, descriptor +5.7 ps, top +30.4 ps; flat +17.73 ps | sign-off and `make flat-timing`, R20 | met |
| Hold at FF, 8 ps uncertainty | slack at least 0 | lane +4.5 ps, descriptor +1.7 ps, top +8.8 ps; flat +9.41 ps | sign-off and `make flat-timing`, R20 | met |
| Insertion delay to any flop or SRAM clock pin | at most 595 ps | 421.6 ps at SS (an SRAM pin, an estimate), 276.8 ps at FF | `make flat-timing`, R20 | met |
| Flat skew | at most 100 ps | 28.1 ps at SS, 22.7 ps at FF | `make flat-timing`, R20 | met |
| Partition clock pins against their regenerated budgets | early and late within 25 ps at SS and FF | lanes 179.3 to 213.1 ps against 196.7 ps at SS and 112.3 to 133.6 ps against 120.8 ps at FF; `u_desc` 173.5 to 198.8 ps against 189.1 ps and 108.1 to 122.5 ps against 112.9 ps; the farthest 17.4 ps from its budget | `make flat-timing`, `make clock-budgets-check`, R20 | met |
| Spare cells | islands of the plan's table in every level, every free input tied, every free output open, free spares at least 1% of placed cells, every point of the standard-cell area within 25 um of an island | lane 20 islands, 300 spares (1.09%), farthest point 22.0 um; descriptor 24, 360 (1.12%), 19.3 um; top 85, 1,275 (2.99%), 21.4 um; none used | `make spare-check`, R20 | met |
| Link credits after an allocation drop | the rest of a dropped packet and every later packet arrive; both credit bounds every cycle | the drop part of `retries` passes | bench, sign-off `gatesim`, R20 | met |
| Illegal packets | discarded as they arrive, delaying no other packet | a 32-flit packet's last word 42 cycles after its head, alone and behind illegal packets of 35 to 42 and 63 flits | bench `rates` (`+part=illegal`), R20 | met |
| Decap fill | decap cells in every row gap before plain filler, no waiver | lane 84.6%, descriptor 88.9%, top 97.8% of the fill area; no checker marker after fill | `make decap-report`, R20 | met |
| Hold buffers | under 10% of cell area | 6.6% lane, 3.7% descriptor, 6.6% top (fill, decap and taps left out) | `make check-targets`, R20 | met |
| SLVT share | at most 32% of cells | 15.4% lane, 13.4% descriptor, 23.3% top | `make check-targets`, R20 | met |
| Static IR drop, worse of VDD and VSS | 2% per partition, 1% top | lane 0.57%, descriptor 0.64%, top 0.51% (decap, fill and taps not counted) | sign-off, R20 | met |
| Utilization at placement, spares counted | 54% lanes, 52% descriptor, within 2% | 55.9% lane, 53.2% descriptor | `scripts/check_floorplan.py`, R20 | met |
| Outline | lane 12,462, descriptor 11,600, top 96,000 um2; top 1.6:1 | 12,461, 11,487 and 95,689 um2; lane 66.312 x 187.920 um, descriptor 61.128 x 187.920 um; top 392.040 x 244.080 um (1.6062:1) | sign-off's goals; `scripts/check_floorplan.py`, R20 | met |
| Every shape inside its outline | no GDS shape past the outline | every level's GDS inside its outline on all four edges | `make gds-extent`, R20 | met |
| Channels between partitions | at most 12 um | 11.016 um | `scripts/check_floorplan.py`, R20 | met |
| Top's share of M6 over the partitions | at least a third | 33.6% of the tracks in the lane and in the descriptor partition | `make check-targets`, R20 | met |
| Pin sides | router north, scratchpad south, ring west | every pin on its map's side, at every level and in the hand-off's top LEF | `scripts/check_floorplan.py`, `make handoff`, R20 | met |
| Scan chains | at most 400 flops, one clock each, every register on a chain but the synchronizers' and the spares | longest 355 lane, 312 descriptor, 318 top; every other register on a chain (5,675 lane, 6,221 descriptor, 7,544 top); the top's 16 synchronizer flops found by their connections, and 40, 48 and 170 spare flops listed; the shift simulation passes through every chain | `make scan-cover`, `make scan-shift`, R20 | met |
| Cells against the planned size | at most 1.1 times 20,700 lane, 26,400 descriptor, 17,900 top (plan, Sizes) | 21,835, 27,008 and 17,876: 1.055, 1.023 and 0.999 times | synthesis; `make check-targets`, R20 | met |
| Coverage | 90% of lines and branches | lines 99.8% and branches 98.8% at the top (1,092 of 1,094 and 485 of 491); lane 100% and 100%; descriptor 99.6% and 97.7% | sign-off at every level and in CI (top), R20 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | top 93.3% (28 of 30) and 85% (17 of 20); the descriptor partition's own draw 96.7% (29 of 30) and 95% (19 of 20); the lane's own draw 93.3% (28 of 30) and 70% (14 of 20) | sign-off, R20; `runs/mutants.rst` | met |
| Sign-off verdict | SIGNOFF PASS at every level, in a whole run and at the release bars | whole runs: SIGNOFF PASS at `rxu_lane`, `rxu_desc` and `rxu_top` (R20); release runs: SIGNOFF PASS at every level from a fresh clone (R20) | `signoff run signoff/NAME.toml` (`--release`) | met |

## Release 1.7

Release 1.7 is commit `17a0cf2`. It mends the lanes' staging write planning, which left a one-cycle gap inside some packets against the plan's Pipeline section (design review, case K2), lays the lanes out anew and the top on them, and signs off every level again (run R20, `runs/R20_release_1_7.rst`). The descriptor partition's RTL is unchanged, and its layout came out with release 1.6's SHA-256.

- Release 1.6's input stage expected a read at the read pointer. When the output cursor takes a packet's head flit from the held head register, the first read is of flit 1 at `read_next`, and while a packet waits for its grant no read goes at all, so a held flit could give way to a read that never issued, or be written on the bank of the read that did. A lone four-flit packet was written in cycles 12, 13, 15 and 16 after its head flit, the second packet of some back-to-back pairs had a gap after its flit 0, and with four links at once 150 of 1,200 random packets were split. No data was lost.
- The output cursor now tells the input stage which read is due in the cycle and on which bank: the grant, the word queue's room, the written slot, and `read_next` when the fast path takes the held head flit (plan, Staging). No read waits for a write any more. The grant from the context table now reaches the write data select and the SRAM address pins.
- The testbench's `rates` run has a fifth part, `spacing`, written from the plan's Pipeline section: single packets of 4 to 32 flits and pairs of 4 to 8, 12 and 32 flits back to back on every link into an idle unit, and random packets on every link at once, each packet's words in consecutive cycles. It fails on release 1.6's RTL (24 of 508 single and paired packets, 143 to 150 of 1,200 random ones) and on a trial that plans the read without the grant (0 and 58 to 66), and passes on release 1.7 in both simulators at `IN_FLIGHT` 48 and 16, in the `backpressure` run and with `make bench-16`.
- The lane synthesizes to 21,835 cells (1.055 of the plan) and places at 55.9% in the outline of RTL freeze. The clock-pin budgets were written again from the new lanes (196.7 / 120.8 ps at SS / FF).
- The first top on the new lanes failed `make spare-check`: placement repair had left four synchronizer module ports, which nothing inside reads, on spare island 01's tie net in the netlist. The finish stage now takes such ports off spare tie nets before it writes the netlist; every DEF, GDS, view and SPEF kept its SHA-256.

A fresh clone of `17a0cf2` with an empty home folder (run R20, 23:28 to 00:27 UTC, alongside a CI run on another clone) ran the steps of `make signoff SIGNOFF_ARGS=--release` one by one (`make layout THREADS=8 -j2`, sign-off with `--release` of the partitions side by side and of the top after them, the project's checks) and `make handoff`. Every step ended with exit 0. The DEF, GDS and netlist of every level, the partitions' views and the SPEFs came out with the working build's SHA-256. SIGNOFF PASS at the release bars at every level (`rxu_lane` 28 checks, `rxu_desc` 28, `rxu_top` 29 with `levels`, `record` judged against `runs/signoff.csv`; `runs/signoff_release_NAME.txt`), with the slacks of the whole runs. The clone lies outside the folder that holds the project's lock, so `lock` had nothing to compare there (N/A); the whole runs in the working tree passed it. The hand-off holds 94 files (425 MB), and all 3,213 spare and tie cells of the top-frame list were found at their places in the merged GDS. CI passed on a fresh clone of `17a0cf2` (28 steps passed, 0 failed, 35 minutes). The commits after `17a0cf2` change documents and records only.

| Figure | Release 1.6 (R19) | Release 1.7 (R20) |
|---|---|---|
| Packets split, scratchpad always ready: single and paired; random on four links | 24 of 508; 150 of 1,200 | 0; 0 |
| Head-flit latency, idle unit | 12 cycles | 12 cycles |
| Setup at SS: lane, descriptor, top; flat | +10.0, +5.7, +34.0 ps; +15.00 ps | +2.3, +5.7, +30.4 ps; +17.73 ps |
| Hold at FF: lane, descriptor, top; flat | +4.3, +1.7, +7.5 ps; +8.33 ps | +4.5, +1.7, +8.8 ps; +9.41 ps |
| Lane cells, synthesized; utilization at placement | 21,755; 55.9% | 21,835; 55.9% |
| Clock-pin budgets at SS / FF: lanes; `u_desc`; farthest pin | 196.9 / 124.4; 189.1 / 112.9 ps; 15.8 ps | 196.7 / 120.8; 189.1 / 112.9 ps; 17.4 ps |
| Power at TT: lane, descriptor, top | 33.74, 47.81, 191.02 mW | 33.86, 47.81, 191.45 mW |

Closed: case K2. Open: nothing in `signoff/pending`. The lane's utilization lies 0.1% inside the floorplan check's band. Release 1.6 stays buildable from its commit `b93a01c`, like the earlier releases.

## Release 1.6

Release 1.6 is commit `b93a01c`. It mends three faults of the RTL that runs at the ports of `rxu_top` showed against the requirements' sustained rate and the interface's rule for illegal packets (design review, cases K0, K1 and J11), and lays every level out anew by the usual stages (run R19, `runs/R19_release_1_6.rst`).

- A lane whose staging held a backlog could never drain it (K0). Every flit took its staging bank in its own cycle and a read that met it waited, so at one flit per cycle the read could not win back a cycle that it had lost, and each gap in the link came back as a gap in the lane's output. With a bank per lane the unit stayed at 3.56 to 3.78 flits per cycle after 3,000 cycles of a slow scratchpad, and at stride 1 the crossbar's first conflicts were enough (3.556, and 2.417 with one tag on all links). The lane's input stage now plans its writes around the read that it expects from registers and puts a flit that meets it into a 256-bit hold register, so that at most one write takes place per cycle and the read keeps every cycle that it gains (plan, Staging).
- The credit-message output passed four messages in five cycles (K1), because the posting queue spent a returned credit a cycle after its pin register had it. It now spends it at once (plan, Credit posting), and one message per cycle passes.
- An illegal packet held its lane's staging reads for its whole length (J11): a 32-flit packet's last word came 104 cycles after its head behind a 63-flit illegal packet, against 42 alone. Only head flits and the flits of a legal packet claim a bank now.
- The testbench's `rates` run, written from the interface specification, checks each case and fails on release 1.5's RTL. Its four parts run in the `backpressure` run (sign-off allows twelve runs), alone with `+test=rates`, and at `IN_FLIGHT` 16 with `make bench-16`. On release 1.6 every part passes in both simulators at `IN_FLIGHT` 48 and 16.
- The interface specification states the layouts at which four flits per cycle hold (Scratchpad port): a bank per link, or stride 1 across the banks with slots and lengths in multiples of four.
- The lane's hold register and its scheduling add 957 cells to release 1.5's RTL (21,755, 1.051 times the planned size). The lane keeps the outline of RTL freeze, which its area goal holds, so it places at 55.9%. The routed ECO gained a hold walk, which swaps buffers on paths under the routed hold margin where hold repair found no room, and the descriptor partition takes the lane's routed hold margin of 5 ps, since sign-off read its `cfg_req_write` path 2.3 ps below the flow at FF. The clock-pin budgets were written again from the new partitions and the trunk retuned itself to them. No spare cell is used.
- Release 1.5's metal-only stage and the functional ECO stage left the build and CI, with their inputs kept in `eco/` (see Release 1.5).
- CI runs sign-off's `coverage` check at the top in its bench step.

A fresh clone of `b93a01c` with an empty home folder (run R19, 19:08 to 20:00 UTC, alongside a CI run on another clone) ran `make layout THREADS=8 -j2`, then sign-off with `--release` of `rxu_lane` and `rxu_desc` side by side and of `rxu_top` after them, the project's checks (`make -k clock-budgets-check flat-timing scan-shift scan-cover reset-sim reset-sim-netlist check-targets gds-extent spare-check decap-report`) and `make handoff`; these are the steps of `make signoff SIGNOFF_ARGS=--release`, run one by one so that each sign-off run had a console of its own. Every step ended with exit 0. The six `final.def` and `final.gds` files came out with the working build's SHA-256. SIGNOFF PASS at the release bars at every level (`rxu_lane` 28 checks, `rxu_desc` 28, `rxu_top` 29 with `levels`, `record` judged against `runs/signoff.csv`; `runs/signoff_release_NAME.txt`), with the slacks of the whole runs. The clone lies outside the folder that holds the project's lock, so `lock` had nothing to compare there (N/A); the whole runs in the working tree passed it. The hand-off holds 94 files (430 MB), and all 3,213 spare and tie cells of the top-frame list were found at their places in the merged GDS. CI passed on a fresh clone of `36be8c5` (28 steps passed, 0 failed, 32 minutes).

| Figure | Release 1.5 (R18) | Release 1.6 (R19) |
|---|---|---|
| Sustained rate after a slow scratchpad, bank per link; at stride 1, tag per link / one tag | 3.556; 3.556 / 2.417 | 4.000; 4.000 / 4.000 |
| Credit messages per cycle at threshold 0 | 0.800 | 1.000 |
| 32-flit packet behind a 63-flit illegal packet | 104 cycles (42 alone) | 42 cycles |
| Setup at SS: lane, descriptor, top; flat | +11.2, +6.2, +30.7 ps; +16.12 ps | +10.0, +5.7, +34.0 ps; +15.00 ps |
| Hold at FF: lane, descriptor, top; flat | +2.6, +3.0, +8.9 ps; +8.92 ps | +4.3, +1.7, +7.5 ps; +8.33 ps |
| Lane cells, synthesized; utilization at placement | 20,798; 54.0% (R17's layout) | 21,755; 55.9% |
| Clock-pin budgets at SS / FF: lanes; `u_desc`; farthest pin | 202.5 / 127.6; 202.9 / 126.4 ps; 18.7 ps | 196.9 / 124.4; 189.1 / 112.9 ps; 15.8 ps |
| Power at TT: lane, descriptor, top | 33.59, 47.78, 190.39 mW | 33.74, 47.81, 191.02 mW |
| Spares used | 3 per lane | none |

Closed: case J11, the last open case of release 1.5, and K0 and K1. Open: nothing in `signoff/pending`. The lane's utilization lies 0.1% inside the floorplan check's band. Release 1.5 stays buildable from its commit `cd2662c`, like the earlier releases.

## Release 1.5

Release 1.5 is commit `cd2662c`. It fixed a fault in the lanes' link credits in metal alone, on release 1.4's base layers (run R18, `runs/R18_release_1_5.rst`). Release 1.6 keeps the fix in `rtl/` and lays the lanes out anew. Release 1.5 is rebuilt from its commit: `git checkout cd2662c`, then `make signoff SIGNOFF_ARGS=--release` and `make handoff`. Its metal-only stage, change table, base and sign-off configuration are kept in `eco/`, outside the build and CI, and run at commit `61d499e`, where `mk/metal.mk` drives them; the functional ECO stage of releases 1.2 and 1.3 (`eco/functional.mk`) runs there too, as `mk/eco.mk`.

The fault (design review, case J0): when a drop at allocation reaches a lane's output cursor while the router holds fewer credits than the dropped packet still owes, the cursor moves the read pointer past flits that have not arrived. The 10-bit staging count then wraps to 993 or more, release 1.4 took that as a full staging memory and returned no credit again, and the link stopped until the next main reset. A router that sends each flit as soon as it holds a credit meets it with any `DISABLED` or `BEHIND` drop of a long packet.

The fix: a wrapped staging count (bit 10, or bits 9 and 8 together, which no true count of at most 512 has) counts as room, so only the context bound decides the credit while a drop runs ahead of its flits. The plan (Link credits) shows that the context bound then keeps the outstanding credits at or below `4 * IN_FLIGHT + 62`, inside staging's 512.

- The testbench's `retries` run has a second part (`+test=drops`) with allocation drops of every kind and length against a router with no stock of credits, after a main reset and in mid-traffic, and every run now checks the interface's two credit bounds in every cycle. On release 1.4's RTL every link's credits stop (link 0 at cycle 1304, with 18 flits unsent) and the drain times out. With the fix every run passes in both simulators, at `IN_FLIGHT` 48 and 16, and on the changed lane's netlist in sign-off's `gatesim`. The reference model covers the case, and the protocol models say why they leave it out.
- At its commit the usual build lays every level out as release 1.4, the lanes from release 1.4's copy of `rxu_lane_input.sv` (`eco/release_1_4/`), and `make metal-base-check` finds all six layouts with run R17's SHA-256. `rtl/` holds the fixed design.
- `flow/eco_metal.tcl` reads the change table `eco/rxu_lane_1_5.change`, moves three spares of island 06 (OA21, NOR2, AO21) from their tie nets onto the named nets, holds every other routed net as fixed shapes and routes the 11 changed nets on M2 to M5. It fails on a moved, added, removed or resized cell, a shape outside V1 and M2 to M5, and a bad table; `make test-metal-eco` shows 15 such failures. The new path has +78.4 ps of setup at SS and +69.9 ps of hold at FF in the stage's timing.
- `signoff/rxu_lane_eco.toml` (now `eco/rxu_lane_eco.toml`) signs the lane off with a `[frozen]` table against release 1.4's routed lane (`base_layers`, `clock_tree`, `pins`, `pin_order`, `outline`, M6): 0 cells added, removed, resized or moved and 11 nets rerouted. The top is signed off on the changed lanes' views and merged GDS, with `[frozen]` against its release 1.4 netlist.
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

Closed: the open item of release 1.4 that no metal-only change had been made. Open: nothing in `signoff/pending`. An illegal packet held its lane's staging reads for its whole length, which delayed packets staged ahead of it on the same link (design review, case J11), and release 1.6 fixes it. The flat port paths moved by 0.8 ps at SS against the same run on release 1.4's layouts, and the cause was not separated. The antenna effect of the new wires cannot be checked, since the kit has no antenna rules. Release 1.4 stays buildable from its commit `1074e3f`, like the earlier releases.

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

`make signoff` rebuilds every level to GDS, partitions first, and runs sign-off of `rxu_lane`, `rxu_desc` and `rxu_top` (`SIGNOFF_ARGS=--release` applies the release bars). It then runs the check of the clock-pin budgets against the routed partitions, flat timing, the scan shift simulation and the scan coverage check, the reset simulations, the target checks, the GDS extent check, the spare-cell check and the decap report. `make handoff` then packs the views for integration.

| Level | Whole run | Release run | Setup SS / FF | Hold SS / FF | Outline |
|---|---|---|---|---|---|
| `rxu_lane` | SIGNOFF PASS, 28 checks (R20) | SIGNOFF PASS, 28 checks (R20) | +2.3 / +86.5 ps | +26.9 / +4.5 ps | 66.312 x 187.920 um |
| `rxu_desc` | SIGNOFF PASS, 28 checks (R20) | SIGNOFF PASS, 28 checks (R20) | +5.7 / +84.0 ps | +26.8 / +1.7 ps | 61.128 x 187.920 um |
| `rxu_top` | SIGNOFF PASS, 29 checks (R20) | SIGNOFF PASS, 29 checks (R20) | +30.4 / +200.4 ps | +29.3 / +8.8 ps | 392.040 x 244.080 um |

The whole runs were made with `--record`, so `record` was not judged. The release runs judge it against `runs/signoff.csv`.

The top's clock is a designed trunk (plan, Clock distribution and budgets; runs R10, R12, R16 and R17). Each partition clock pin has a budget planned from one flat target for the mean register arrival (375 ps at SS, 242 ps at FF) less the partition's own mean arrival on its routed tree, kept in `constraints/clock_budgets.txt` with its generator, and a branch of delay stages and repeaters from the root buffer at the clock pin, tuned to that budget. A south branch feeds the tap from which the tree builder builds the top's own leaves, set so that the top's registers meet the same target.

Closed, with the check that shows it:

- the testbench runs pass in Verilator and in the four-state simulator (`make bench`, `make sim-bench`, and the context-exhaustion, drop and rate runs at `IN_FLIGHT` 16), and sign-off's `bench`, `coverage`, `gatesim` and `mutants` checks pass at every level, with `bench` and `coverage` at the top in CI too;
- the sustained rate of four flits per cycle holds after a backlog, at stride 1 across the banks and with a credit message at every head advance, and an illegal packet delays no other packet (`rates`, which fails on release 1.5's RTL);
- with the scratchpad ready, every packet's words are written in consecutive cycles, alone, back to back and on four links at once (`rates` part `spacing`, which fails on release 1.6's RTL);
- the protocol models' counterexamples 5 (an allocation at the early enable) and 8 (a resent copy in flight over the next lap, now counted under `LAPPED`) are cases of the `ring` and `errors` runs, and the bench's own checks fail on planted bad expectations (`make test-bench-checks`);
- the reference model's expectations match at the end of every case that uses a traffic file, and both protocol models pass, with each broken rule failing with its counterexample (`make model`);
- early sign-off passes at every level in CI, the placed lane netlist is proved equal to the RTL in CI and each routed level by sign-off;
- every register of every level is on a scan chain but the synchronizer flops that the specification keeps off them and the tied-off spare flops (`make scan-cover`, which finds the synchronizers by their connections, flattened or not, and fails on 26 bad inputs in CI), the scan shift simulation passes through every chain, and the four-state reset simulation leaves no control output unknown in the RTL and in the three routed netlists together;
- flat timing passes at SS and FF with every partition clock pin within 25 ps of its regenerated budget;
- the floorplan check and the target checks pass at every level, with each level's cells within 1.1 times its planned size and the lane at 55.9% and the descriptor partition at 53.2% at placement, spares counted;
- every level holds its spare islands with every input tied and every output open, within 25 um of every point of its standard-cell area (`make spare-check`, which fails on 22 bad inputs in CI), and its rows are filled with decap cells before plain filler (`make decap-report`);
- every level's GDS lies inside its outline (`make gds-extent`), and the check fails on a rail 0.009 um past the edge (`make test-gds-extent`).

Open or weak, with what stands in for a check:

- no abutment check of the GDS against the tile was run; the extent check shows only that no shape of RXU crosses its outline;
- the worst setup and hold paths of the partitions are input ports into their pin registers, a few ps wide between setup and hold, and sign-off reads them differently from the flow's one set of extraction rules: up to 6 ps slower at SS in R16, and 2.3 ps less hold at FF on the descriptor partition's `cfg_req_write` in R19, which the routed ECO's hold walk now covers with a 5 ps margin; the lane's setup slack is +2.3 ps in R20, on `xbar_acc_valid[3]` into its pin register;
- the lane sits at 55.9% at placement, 0.1% inside the floorplan check's band, because its outline is held at the freeze's and the hold register and the write planning added 4.0% of cells since release 1.5; a further increase of the lane's cells fails the check;
- release 1.5's metal-only change used gates only, so the plan's steps for a spare flop or clock gate (clock tap, chain splice) are untried on a layout, and its stage and the functional ECO stage are outside the build and CI since release 1.6 (they run at `61d499e`); the kit has no antenna rules;
- at the top, 50 of the 85 islands have no register on `clk` within 25 um (R20), so their flops need a long clock wire (plan, Spare flops);
- the `rates` run's stride-1 part starts every link in the same cycle; with random start phases release 1.5's RTL reached 4.000 on some seeds, so those phases are not part of the check, and the illegal-packet part sweeps lengths 35 to 42 and 63 on one link and one layout only;
- the `spacing` part's single and paired packets use one descriptor layout and one link at a time, and its random packets a bank per lane, so packets split by crossbar conflicts are not in it; the plan's argument that no read waits for a write is read, not proved by a tool, and sign-off's mutant draws put only the guard's bank test in the new planning (two faults planted by hand stand in);
- the scan check takes only two-stage synchronizers of the kit's asynchronous flop that are not fed straight from a port; any other would fail it;
- static timing has only the SRAMs' typical views, which the kit provides, so every path and clock figure at an SRAM is an estimate.

## Hand-off

`make handoff` builds the hand-off in `build/handoff/` after `make signoff`. It starts no layout step, and fails if an input is missing. The hand-offs of earlier releases are packed from their own commits.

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
| `make bench-16` | the context-exhaustion and allocation-drop runs and each part of `rates` at `IN_FLIGHT` = 16 |
| `make model-test`, `make cases` | the reference model's unit tests; regenerate the traffic cases and expectations |
| `make model` | the two protocol models (outside CI, a few minutes) |
| `make place-rxu_lane` (and `rxu_desc`, `rxu_top`) | synthesis, floorplan, power grid, scan swap, placement, stitching and the placement checks of a level |
| `make test-flow` | the flow's checks and the floorplan check, each on a planted fault |
| `make equiv-rxu_lane` | equivalence of the placed lane netlist with the RTL |
| `make early-rxu_lane` (and the others) | sign-off's early constraint check of a level |
| `make signoff-bench`, `make signoff-mutants` | sign-off's bench and coverage checks, and its mutants, at the top (both in CI) |
| `make gds-rxu_lane`, `make views-rxu_lane` (and `rxu_desc`) | clock tree, routing, the setup ECO (`make eco-rxu_lane`), fill, GDS and the views of a partition for the top |
| `make signoff` | every level to GDS, partitions first, then sign-off of `rxu_lane`, `rxu_desc` and `rxu_top`, the clock-budget check, flat timing, the scan shift simulation and scan coverage check, the reset simulations, the target checks, the GDS extent check, the spare-cell check and the decap report (`SIGNOFF_ARGS=--release` for the release bars) |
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

CI (`.ci/run`) runs `make ci`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), whose verdict is the only sign-off. Synthesis, placement and routing, simulation and equivalence checking use the team's tools; `tools/` holds everything that names them, with their versions and which tool runs each step (`tools/README.rst`). Verilator runs the testbench, rumur (from Debian's packages) the protocol models, OpenROAD draws the layout pictures, KLayout merges the GDS and draws the spare-island pictures, ngspice works out the decap cells' leakage from the kit's transistor netlists, and Python 3 runs the glue and the reference model.

## RTL freeze

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. Release 1.1 changed the floorplan only. Release 1.2 changed the descriptor partition's RTL for the `LAPPED` count, whose reason is the weakness of case 8 that the README and the design review listed since release 1.0, as a patch built as a functional ECO, and release 1.3 holds that RTL in `rtl/`. Release 1.4 changed no RTL. Release 1.5 changed the lane's link credit rule (`rxu_lane_input.sv`), whose reason is the failing drop run of design review case J0, and wired it into release 1.4's layout in metal, so no outline changed. Release 1.6 changed the lane's staging write scheduling and bank claim (`rxu_lane.sv`, `rxu_lane_input.sv`, `rxu_lane_output.sv`) and the descriptor partition's posting queue (`rxu_desc_post.sv`), whose reasons are the failing parts of the `rates` run (design review, cases K0, K1 and J11), and laid every level out anew in the same outlines, the lane's held at the freeze's width. Release 1.7 changed the lane's staging write planning (`rxu_lane.sv`, `rxu_lane_input.sv`, `rxu_lane_output.sv`), whose reason is the failing `spacing` part of the `rates` run (design review, case K2), and laid the lanes and the top out anew in the same outlines. Each level's limits hold an area goal: the lanes' measured at the freeze, the top's of at most 96,000 um2 since release 1.1, and the descriptor partition's of at most 11,600 um2 since release 1.3.

| Level | Freeze (release 1.0) | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 | Release 1.6 | Release 1.7 |
|---|---|---|---|---|---|---|---|---|
| `rxu_top` | 414.936 x 259.200 um (1.6008:1), 107,551 um2 | 390.744 x 244.080 um (1.6009:1), 95,373 um2 | unchanged | 392.040 x 244.080 um (1.6062:1), 95,689 um2 | unchanged | unchanged | unchanged | unchanged |
| `rxu_lane` | 66.312 x 187.920 um, 12,461 um2 | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged | unchanged |
| `rxu_desc` | 84.024 x 133.920 um, 11,252 um2 | 59.832 x 187.920 um, 11,244 um2 | unchanged | 61.128 x 187.920 um, 11,487 um2 | unchanged | unchanged | unchanged | unchanged |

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
| `eco/` | the make files of the functional ECO stage and of release 1.5's metal-only change, with that change's table, release 1.4's copy of the RTL file that it changed, release 1.4's layout hashes and release 1.5's lane sign-off configuration; outside the build and CI, they run at commit `61d499e` |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | the plan (the specification), the interface, the protocol models, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures, excerpts of the sign-off runs, of flat timing and of the clock reports |
