# POCOSIN-RXU

RXU is the message receive unit of a compute tile. It takes one 256-bit flit per cycle from each of the mesh router's four links at 1.125 GHz, maps every packet by its tag and sequence number to a slot of a circular receive buffer, writes it to the scratchpad through a 4x4 crossbar, and returns credits to the sender as 64-bit credit messages. Software sets up the 256 receive descriptors over a daisy-chained configuration ring. The design is ASAP7 at two levels: four lane partitions (`rxu_lane`) and a descriptor partition (`rxu_desc`) inside a top (`rxu_top`) that holds the crossbar, the credit-message output and the ring node, with 22 SRAMs.

![Routed top](doc/layout_rxu_top_release_1_2.png)

The picture is the routed top of release 1.2 with the partitions' abstracts, supply nets hidden (`make eco-picture`). The top's layout is that of run R12, and the descriptor partition in its middle is the ECO of run R14. The crossbar sits in the band below the partitions, over the scratchpad pins in the middle of the south edge. The routed partitions are in `doc/layout_rxu_lane.png` and `doc/layout_rxu_desc_release_1_2.png`, and release 1.1's top and descriptor partition in `doc/layout_rxu_top.png` and `doc/layout_rxu_desc.png`.

## Targets and results

Each figure names the run that made it (records in `runs/`). The levels are those of release 1.2: the lanes and the top of run R12, laid out in release 1.1, and the descriptor partition of the ECO of run R14, all rebuilt from a fresh clone in run R15. Sign-off figures are from the whole runs whose excerpts are in `runs/signoff_NAME.txt`, and from the release runs in `runs/signoff_release_NAME.txt`. Release 1.1's figures are under Release 1.1. Every figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, four lanes | at least 4.0 flits per cycle | 4.000 | bench `workload`, sign-off | met |
| Head-flit latency, idle unit | at most 14 cycles | 12 | bench `latency`, sign-off | met |
| Setup at SS, 888.9 ps, 5% OCV, 25 ps uncertainty | slack at least 0 | lane +4.7 ps, descriptor +3.4 ps, top +29.9 ps; flat +12.1 ps | sign-off, R12 and R14; `make eco-checks`, R14 | met |
| Hold at FF, 8 ps uncertainty | slack at least 0 | lane +2.1 ps, descriptor +2.6 ps, top +3.5 ps; flat +4.7 ps | sign-off, R12 and R14; `make eco-checks`, R14 | met |
| Insertion delay to any flop or SRAM clock pin | at most 595 ps | 440.3 ps at SS (a `LAPPED` counter's flop), 278.8 ps at FF | `make eco-checks`, R14 | met |
| Flat skew | at most 100 ps | 52.4 ps at SS, 27.9 ps at FF | `make eco-checks`, R14 | met |
| Partition clock pins against their planned budgets | early and late within 25 ps at SS and FF | lanes 207.4 to 239.8 ps against 225.8 ps at SS and 129.4 to 149.6 ps against 143.0 ps at FF; `u_desc` 190.5 to 217.7 ps against 211.1 ps and 118.5 to 134.1 ps against 131.8 ps; the farthest 20.6 ps from its budget | `make eco-checks`, R14 | met |
| Hold buffers | under 10% of cell area | 4.9% lane, 3.8% descriptor, 7.3% top | `make check-targets`, R12 and R14 | met |
| SLVT share | at most 32% of cells | 13.6% lane, 13.7% descriptor, 21.4% top | `make check-targets`, R12 and R14 | met |
| Static IR drop, worse of VDD and VSS | 2% per partition, 1% top | lane 0.44%, descriptor 0.44%, top 0.76% | sign-off, R12 and R14 | met |
| Utilization | 54% lanes, 52% descriptor, within 2% | 53.3%, 52.8% at placement in release 1.1; about 54.1% for release 1.2's partition, an estimate, since the ECO has no placement | `scripts/check_floorplan.py`, R12; R14 | met in release 1.1; release 1.2 estimated only |
| Outline | lane 12,462, descriptor 11,253, top 96,000 um2; top 1.6:1 | 12,461, 11,244 and 95,373 um2; top 390.744 x 244.080 um (1.6009:1), 11.3% less than release 1.0 | sign-off's goals; `scripts/check_floorplan.py`, R12 | met |
| Every shape inside its outline | no GDS shape past the outline | every level's GDS inside its outline on all four edges | `make gds-extent`, R12 and R14 | met |
| Channels between partitions | at most 12 um | 11.016 um | `scripts/check_floorplan.py`, R12 | met |
| Top's share of M6 over the partitions | at least a third | 33.6% of the tracks in the lane and in the descriptor partition, and no M6 shape of the ECO in a corridor | `make check-targets`, R12 and R14 | met |
| Pin sides | router north, scratchpad south, ring west | every pin on its map's side, at every level and in the hand-off's top LEF | `scripts/check_floorplan.py`, `make handoff`, R15 | met |
| Scan chains | at most 400 flops, one clock each | longest 338 lane, 305 descriptor, 318 top; the shift simulation passes through all 108; the 133 registers of the ECO are on no chain | `make scan-shift`, R12; `make eco-checks`, R14 | met, with the ECO's registers left out |
| Cells against the planned size | at most 1.1 times 20,700 lane, 26,400 descriptor, 17,900 top (plan, Sizes) | 20,724, 27,116 and 17,876: 1.001, 1.027 and 0.999 times | synthesis; `make check-targets`, R12 and R14 | met |
| Coverage | 90% of lines and branches | passes | sign-off at every level, R12 and R14 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | top 93.3% (28 of 30) and 85% (17 of 20); the lane's own draw 90% and 70%, the descriptor partition's 96.7% (29 of 30) and 75% (19 of 20) | sign-off, R12, R14 and R15; `runs/mutants.rst` | met |
| Sign-off verdict | SIGNOFF PASS at every level, in a whole run and at the release bars | whole runs: SIGNOFF PASS at every level (R12, R14); release runs: SIGNOFF PASS at every level from a fresh clone (R15) | `signoff run signoff/NAME.toml` (`--release`) | met |

## Release 1.2

Release 1.2 is commit `aa94b98`. It counts, under the new error kind 7 `LAPPED`, each completion behind the head whose slot's next lap had entered the window, so that a resent copy that overwrote the packet of the next lap (protocol models, case 8) is no longer hidden in the `WINDOW` count. The reason is the weakness of case 8 that the README and the design review listed since release 1.0.

The rule is worked out in the plan (Lapped completions). Take a completion of the current generation whose offset `(seq - head) mod 2^16` is 64 or more, and let `d = (head - seq) mod 2^16`. It counts under `LAPPED` when `d + 63 >= 2^slots_log2` and under `WINDOW` otherwise, so with `slots_log2` = 6 every completion behind the head is `LAPPED`. `STALE` is judged first, then `LAPPED` or `WINDOW`, then `DUPLICATE`, and the descriptor never changes. The rule is exact while the head has moved at most `2^16 - 64` past the sequence number. The completion pipeline reads `slots_log2` from a copy in bits 51:48 of the high static word. Every static write now takes two cycles and writes the copy in the second, and a `DESC_HIGH` read returns the copy's bits as 0.

It is built as a functional ECO of the release 1.1 layout (plan, Functional ECO). `rtl/`, `tb/`, the flow and the sign-off configurations of release 1.1 stay as they are, so the usual build repeats release 1.1's layouts byte for byte (`make eco-base-check` against `eco/base.sha256`). The RTL change and the testbench change are patches in `eco/`, which `make eco` applies to a copy in `build/eco/src`. The change logic is synthesized on its own and joined to the routed partition by a scripted ECO stage, with every cell of the base in place. `signoff/rxu_desc_eco.toml`, with a `[frozen]` table against release 1.1, and `signoff/rxu_top_eco.toml` sign it off, and `make eco-checks` runs the project's own checks on it. The lanes and the top keep their layouts, and the top's GDS takes the new partition at a merge of its own.

One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of `aa94b98` (run R15, `runs/R15_release_1_2.rst`) rebuilt release 1.1's layouts byte for byte and the ECO, and gave SIGNOFF PASS at the release bars at every level of both releases (`rxu_lane` 29 checks, `rxu_desc_eco` 30 with `[frozen]` against release 1.1, `rxu_top_eco` 30, and release 1.1's `rxu_desc` 29 and `rxu_top` 30). It passed flat timing at SS and FF with every clock pin within 25 ps of its budget, the scan shift, the reset simulation, the target checks, the extent check and the check against release 1.1's hashes, and packed release 1.2's hand-off. It took 85 minutes on 8 threads and 12 sign-off cores. The commits after `aa94b98` change documents and records only.

![ECO of the descriptor partition](doc/layout_rxu_desc_eco.png)

The picture shows the descriptor partition of release 1.2 with the ECO's cells in red (`make eco-picture`, run R14). The same call draws the partition and the top as in the other pictures (`doc/layout_rxu_desc_release_1_2.png`, `doc/layout_rxu_top_release_1_2.png`).

| Figure | Release 1.1 (R12, R13) | Release 1.2 (R14, R15) |
|---|---|---|
| `rxu_desc` sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks at the release bars (`rxu_desc_eco`, R15), `[frozen]` against release 1.1 |
| `rxu_top` sign-off | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks at the release bars (`rxu_top_eco`, R15), on the new partition |
| `rxu_lane` sign-off | SIGNOFF PASS, 29 checks | unchanged layout, SIGNOFF PASS, 29 checks (R15) |
| Cells added, removed, resized, moved | | 1,066, 5, 4, 0 |
| Nets rerouted | | 1,416 |
| Partition's synthesized cells, cell area | 26,410, 4,859.7 um2 | 27,116, 4,983.2 um2 |
| Setup at SS, hold at FF: lane, partition, top | +4.7, +4.7, +29.9 ps; +2.1, +2.7, +3.5 ps | +4.7, +3.4, +29.9 ps; +2.1, +2.6, +3.5 ps |
| Flat setup at SS, hold at FF | +24.9, +4.7 ps | +12.1, +4.7 ps |
| Flat insertion and skew at SS | 421.1, 33.2 ps | 440.3, 52.4 ps |
| `u_desc` clock pin at SS and FF, budget 211.1 and 131.8 ps | 190.5 to 217.7 ps, 118.5 to 134.1 ps | the same, trunk as released; farthest 20.6 ps from the budget |
| `u_desc/clk` minimum period at SS | 888.896 ps (0.004 ps of slack) | 877.042 ps (11.9 ps of slack) |
| Power: partition, top | 47.67, 190.41 mW | 47.71, 190.41 mW |
| Mutants of the partition's draw, all and control | 28 of 30, 16 of 20 | 29 of 30, 19 of 20 |

Closed:

- the `LAPPED` count, with the rule in the specification, the protocol model that counts both kinds and fails with a bound one lag late, the reference model and its unit tests, and the testbench: `LAPPED` on every lane at 64 slots, where every completion behind the head is `LAPPED`, both outcomes on every lane at 128 slots and at 256 and 4,096 slots on both sides of the bound (the `errors` run), the protocol models' case 8 now counted under `LAPPED` (also `errors`), static writes in mid-traffic (`ring`) and a main reset with the counter non-zero (`reset_main`);
- one review of the plan of the change and of the ECO, from the requirements and the plan alone, whose cases G1 to G4 are in the design review with the test or run that covers each;
- the ECO's `[frozen]` check against release 1.1, with the five removed cells under `except` and their reasons, and the usual build's layouts equal to release 1.1's at every level;
- every level's sign-off at the release bars, flat timing at SS and FF with every clock pin within 25 ps of its budget on the trunk as released, the scan shift, the reset simulation on release 1.2's RTL and netlists, the target checks and the extent check;
- the minimum-period figure of the partition's view, whose cause was the view's load limit (see State);
- four survivors of the partition's mutant draw, answered by new checks in the `review`, `posts`, `ooo` and `retries` runs, each failing on its planted bad expectation (`runs/mutants.rst`). The two survivors left cannot be caught at the ports.

Open:

- the 133 new registers are not on a scan chain, so stuck-at faults in the `LAPPED` counters and the static copy are not covered by scan;
- the floorplan check's utilization is defined at placement, where the ECO has no stage, and release 1.2's figure there is only estimated at about 54.1% against 52% within 2% (run R14);
- the partition's abstract keeps its pins, but 13 of its M6 blockages are gone and 26 are new, all outside the corridors (R15). The top's sign-off on the merged GDS judges them, and the top was not laid out again on the new abstract.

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

Closed: every target in the table above, with the top under 96,000 um2, every sign-off check at the release bars, and the shapes past the outline. Open: nothing in `signoff/pending`. The smaller outline of about 88,800 um2 that the plan works out from the band's busiest cut was not laid out. The weaknesses listed under State stand, and no check of the hand-off views in a tile's own flow and no abutment check against the tile were run.

## Release 1.0

Release 1.0 is commit `8a58224`. One call of `make signoff SIGNOFF_ARGS=--release` and one of `make handoff` on a fresh clone of it (run R11, `runs/R11_release.rst`) rebuilt all three layouts byte for byte, gave SIGNOFF PASS at the release bars at every level (`rxu_lane` 29 checks, `rxu_desc` 29, `rxu_top` 30), passed the clock-budget check, flat timing, the scan shift and reset simulations and the target checks, and packed the hand-off. It took 51 minutes on 8 threads. Every figure of release 1.0 was repeated (`runs/R11_release.rst`), and the commits after `8a58224` up to `9591576` change documents and records only. Its top was 414.936 x 259.200 um (107,551 um2), and its descriptor partition 84.024 x 133.920 um.

Closed: every target in the table, every sign-off check at the release bars, and the two protocol-model cases that were open. Open: nothing in `signoff/pending`. The weaknesses listed under State stand as written, and no check of the hand-off views in a tile's own flow was run.

## State

`make signoff` rebuilds every level to GDS, the release 1.1 layouts and then the ECO of release 1.2, and runs sign-off at every level of both (`SIGNOFF_ARGS=--release` applies the release bars). It also runs the check of the clock-pin budgets against the routed partitions, flat timing, the scan shift and reset simulations, the target checks and the GDS extent check on both builds, and checks the usual build against release 1.1's hashes. `make handoff` then packs release 1.2's views for integration.

| Level | Whole run | Release run | Setup SS / FF | Hold SS / FF | Outline |
|---|---|---|---|---|---|
| `rxu_lane` | SIGNOFF PASS, 29 checks (R12) | SIGNOFF PASS, 29 checks (R15) | +4.7 / +85.2 ps | +30.7 / +2.1 ps | 66.312 x 187.920 um |
| `rxu_desc_eco` (release 1.2) | SIGNOFF PASS, 29 checks (R14) | SIGNOFF PASS, 30 checks (R15) | +3.4 / +82.4 ps | +26.5 / +2.6 ps | 59.832 x 187.920 um |
| `rxu_top_eco` (release 1.2) | SIGNOFF PASS, 29 checks (R14, R15) | SIGNOFF PASS, 30 checks (R15) | +29.9 / +195.8 ps | +30.5 / +3.5 ps | 390.744 x 244.080 um |
| `rxu_desc` (release 1.1) | SIGNOFF PASS, 29 checks (R12) | SIGNOFF PASS, 29 checks (R15) | +4.7 / +83.3 ps | +26.5 / +2.7 ps | 59.832 x 187.920 um |
| `rxu_top` (release 1.1) | SIGNOFF PASS, 30 checks (R12) | SIGNOFF PASS, 30 checks (R15) | +29.9 / +195.8 ps | +30.5 / +3.5 ps | 390.744 x 244.080 um |

The release 1.1 levels read the testbench of `tb/`, with the protocol-model cases 5 and 8, and the release 1.2 levels read it with release 1.2's patch. The whole runs of release 1.2 (R14, R15) read that patch before its last four checks (`runs/mutants.rst`), and the release runs of R15 read it as committed.

The top's clock is a designed trunk (plan, Clock distribution and budgets; runs R10 and R12). Each partition clock pin has a budget planned from one flat target for the mean register arrival (375 ps at SS, 242 ps at FF) less the partition's own mean arrival on its routed tree, kept in `constraints/clock_budgets.txt` with its generator, and a branch of delay stages and repeaters from the root buffer at the clock pin, tuned to that budget. A south branch feeds the tap from which the tree builder builds the top's own leaves, set so that the top's registers meet the same target.

Closed, with the check that shows it:

- the twelve testbench runs pass in Verilator and in the four-state simulator (`make bench`, `make sim-bench`), and sign-off's `bench`, `coverage`, `gatesim` and `mutants` checks pass at every level of both releases;
- the protocol models' counterexamples 5 (an allocation at the early enable) and 8 (a resent copy in flight over the next lap) are cases of the `ring` and `errors` runs, and the bench's own checks fail on planted bad expectations (`make test-bench-checks`);
- the reference model's expectations match at the end of every case that uses a traffic file, and both protocol models pass, with each broken rule failing with its counterexample (`make model`);
- early sign-off passes at every level in CI, the placed lane netlist is proved equal to the RTL in CI and each routed level by sign-off;
- the scan shift simulation passes through every chain of every routed level, and the four-state reset simulation leaves no control output unknown in the RTL and in the three routed netlists together (36 of 36), on the layouts of both releases;
- flat timing passes at SS and FF with every partition clock pin within 25 ps of its planned budget, in both releases;
- the floorplan check and the target checks pass at every level, with each level's cells within 1.1 times its planned size;
- every level's GDS lies inside its outline (`make gds-extent`), and the check fails on a rail 0.009 um past the edge (`make test-gds-extent`).

Open or weak, with what stands in for a check:

- in release 1.1, a resent copy that overwrites the next lap (protocol models, case 8) is visible at the ports only as a `WINDOW` count on its lane; release 1.2 counts it under `LAPPED`;
- in release 1.2, the 133 new registers are not on a scan chain, and the partition's utilization at placement, where the floorplan check holds it to 52% within 2%, is only estimated (about 54.1%);
- no abutment check of the GDS against the tile was run; the extent check shows only that no shape of RXU crosses its outline;
- the descriptor partition's worst setup path at SS (`done_valid[1]`, +4.7 ps in release 1.1's sign-off and +3.4 ps in release 1.2's) has a logic gate in its input path, which the setup ECO does not walk through;
- release 1.1's timing views of the descriptor partition state a minimum period of 888.896 ps at SS, which the top's sign-off read 0.004 ps inside the period. Without a limit on the design, the view writer works out that figure with every output loaded to its driver's own limit (92 fF on `scan_out[0]`, whose net also feeds the tag unit's idle logic), where that path does not fit in the period. Release 1.2's views carry a limit of 20 fF on the partition's outputs (`constraints/rxu_desc_eco_views.sdc`) and state 877.042 ps, 11.9 ps inside the period, and the top's capacitance check holds every load on those pins under the limit (13.5 fF at the most, run R15). Release 1.1's views keep the old figure, since its top was signed off on them;
- static timing has only the SRAMs' typical views, which the kit provides, so every path and clock figure at an SRAM is an estimate.


## Hand-off

`make handoff` builds release 1.2's hand-off in `build/handoff/` from the routed levels of the ECO's build folder, after `make signoff`: the lanes and the top of release 1.1 and the descriptor partition of the ECO, with the top's GDS merged with it. `make handoff-1.1` packs release 1.1's from the usual build into `build/handoff-1.1/`. Neither starts the layout flow, and each fails if an input is missing.

| Path | Contents |
|---|---|
| `rxu_lane/`, `rxu_desc/` | GDS, LEF abstract, gate-level netlist, Liberty at SS, TT and FF (each written in a session of its own from constraints without driving cells), SPEF, the SDC of each mode (`func`, `shift`) as sign-off reads it, and the partition's budget SDC |
| `rxu_top/` | the GDS merged with the partitions', the top's own LEF abstract and Liberty at SS, TT and FF for the tile, netlist, SPEF, the SDC of each mode, `budgets.txt` (every partition's port budgets) and `clock_budgets.txt` (each partition clock pin's budget at SS and FF) |
| `rxu_top/flat/` | the flat timing and clock reports of both corners: the flat check, the worst path of each boundary group, every partition clock pin against its budget, and each level's earliest and latest flop and SRAM clock pin, SRAM figures marked as estimates |
| `run/` | the logs of each step, the top LEF's read-back in the layout tool with every pin on its pin map's side, and the checks of the SDC copies |
| `README.txt`, `MANIFEST.txt` | what each file is; every file's size, SHA-256 and the commit that built it (`scripts/handoff_manifest.py`) |

The flow has one set of extraction rules, so one SPEF per level serves every corner. The integration notes for the tile are in `doc/integration.rst`, and the record of a hand-off build is `runs/handoff.rst`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every CI step below, ending with a pass/fail count |
| `make bench`, `make sim-bench` | every testbench run in Verilator, and in the four-state simulator |
| `make bench-16` | the context-exhaustion run at `IN_FLIGHT` = 16 |
| `make model-test`, `make cases` | the reference model's unit tests; regenerate the traffic cases and expectations |
| `make model` | the two protocol models (outside CI, a few minutes) |
| `make place-rxu_lane` (and `rxu_desc`, `rxu_top`) | synthesis, floorplan, power grid, scan swap, placement, stitching and the placement checks of a level |
| `make test-flow` | the flow's checks and the floorplan check, each on a planted fault |
| `make equiv-rxu_lane` | equivalence of the placed lane netlist with the RTL |
| `make early-rxu_lane` (and the others) | sign-off's early constraint check of a level |
| `make signoff-bench`, `make signoff-mutants` | sign-off's bench and mutant checks at the top |
| `make gds-rxu_lane`, `make views-rxu_lane` (and `rxu_desc`) | clock tree, routing, the setup ECO (`make eco-rxu_lane`), fill, GDS and the views of a partition for the top |
| `make signoff` | every level to GDS, partitions first, then sign-off at each level, the clock-budget check, flat timing, the scan shift and reset simulations, the target checks and the GDS extent check (`SIGNOFF_ARGS=--release` for the release bars) |
| `make clock-budgets`, `make clock-budgets-check` | measure the routed partitions' mean clock arrival and write, or check, `constraints/clock_budgets.txt` |
| `make flat-timing`, `make test-flat-timing` | flat timing of both levels at SS and FF, and the checker's failure on bad reports |
| `make handoff`, `make handoff-1.1`, `make test-handoff` | the hand-off views of every level of release 1.2 (or 1.1), and its checks' failure on bad inputs |
| `make pictures` | the pictures of the three routed levels of the usual build (release 1.1) in `doc/` |
| `make scan-shift`, `make reset-sim`, `make reset-sim-netlist` | the scan shift simulation of every level, and the four-state reset simulation of the RTL and of the three layout netlists together |
| `make gds-extent`, `make test-gds-extent` | every level's GDS against its outline, and the check's failure on bad inputs |
| `make check-targets`, `make test-check-targets` | the hold-buffer, SLVT, cell-count and M6-share checks, and their failure on bad inputs |
| `make eco`, `make eco-signoff`, `make eco-checks`, `make eco-picture`, `make eco-handoff` | release 1.2: the patched sources, the ECO of the descriptor partition on its release 1.1 layout, the top's GDS with it, their sign-off, the project's own checks on them, the pictures of the ECO's cells and of the release 1.2 partition and top, and the ECO followed by the hand-off |
| `make eco-base-check`, `make test-check-base`, `make test-eco-edit` | the usual build against release 1.1's hashes and the ECO's abstract against the base's; the check's and the ECO edit generator's failure on bad inputs |

CI (`.ci/run`) runs `make ci`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), whose verdict is the only sign-off. Synthesis, placement and routing, simulation and equivalence checking use the team's tools; `tools/` holds everything that names them, with their versions and which tool runs each step (`tools/README.rst`). Verilator runs the testbench, rumur (from Debian's packages) the protocol models, OpenROAD draws the layout pictures, KLayout merges the GDS, and Python 3 runs the glue and the reference model.

## RTL freeze

The RTL is frozen, and a later RTL change needs a reason from a report, a review or a failing test. Release 1.1 changed the floorplan only. Release 1.2 changes the descriptor partition's RTL for the `LAPPED` count, whose reason is the weakness of case 8 that the README and the design review listed since release 1.0, as a patch in `eco/` built as a functional ECO. `rtl/` stays frozen as release 1.1. Each level's limits hold an area goal: the partitions' measured at the freeze, and the top's of at most 96,000 um2 since release 1.1.

| Level | Freeze (release 1.0) | Release 1.1 | Release 1.2 |
|---|---|---|---|
| `rxu_top` | 414.936 x 259.200 um (1.6008:1), 107,551 um2 | 390.744 x 244.080 um (1.6009:1), 95,373 um2 | unchanged |
| `rxu_lane` | 66.312 x 187.920 um, 12,461 um2 | unchanged | unchanged |
| `rxu_desc` | 84.024 x 133.920 um, 11,252 um2 | 59.832 x 187.920 um, 11,244 um2 | unchanged |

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
| `eco/` | release 1.2's ECO: the RTL and testbench patches, the change logic at the base's boundary, its map of joins, and the SHA-256 of release 1.1's layouts |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | the plan (the specification), the interface, the protocol models, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, the recorded sign-off figures, excerpts of the sign-off runs, of flat timing and of the clock reports |
