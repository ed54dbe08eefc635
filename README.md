# POCOSIN-RXU

RXU is the message receive unit of a compute tile. It takes one 256-bit flit per cycle from each of the mesh router's four links at 1.125 GHz, maps every packet by its tag and sequence number to a slot of a circular receive buffer, writes it to the scratchpad through a 4x4 crossbar, and returns credits to the sender as 64-bit credit messages. Software sets up the 256 receive descriptors over a daisy-chained configuration ring. The design is ASAP7 at two levels: four lane partitions (`rxu_lane`) and a descriptor partition (`rxu_desc`) inside a top (`rxu_top`) that holds the crossbar, the credit-message output and the ring node, with 22 SRAMs.

![Placed top](doc/layout.png)

The picture is the top after global placement with the partitions' abstracts (`make doc/layout.png`).

## Targets and results

Figures are from commit 7e00cee and the runs named in the last column (records in `runs/`). Every figure that rests on the SRAMs' typical-only views is an estimate.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sustained rate, four lanes | at least 4.0 flits per cycle | 4.000 | bench `workload` | met |
| Head-flit latency, idle unit | at most 14 cycles | 12 | bench `latency` | met |
| Setup at SS, 888.9 ps, 5% OCV, 25 ps uncertainty | slack at least 0 | lane +0.3 ps (signed off); descriptor -8.2 ps; top +70.7 ps placed with ideal clocks | sign-off on the routed partitions, run R03 | lane met, descriptor and top open |
| Hold at FF, 8 ps uncertainty | slack at least 0 | lane +2.8 ps (signed off); descriptor +3.6 ps | sign-off on the routed partitions | partitions met, top open |
| Insertion delay to any flop or SRAM clock pin | at most 595 ps | from the partitions' pins at SS: 147 to 181 ps (lane), 138 to 220 ps (descriptor); flat figure not measured | runs R04, R07 | open: the top has no tree |
| Flat skew | at most 100 ps | not measured; the lane alone 8.8 ps | sign-off on the lane | open |
| Partition clock pins against their budgets | within 25 ps at SS and FF | not measured | | open |
| Hold buffers | under 10% of cell area | 4.6% lane, 3.6% descriptor; top not routed | `scripts/check_targets.py` | partitions met |
| SLVT share | at most 32% of cells | 12.0% lane, 11.4% descriptor (routed), 7.2% top (synthesis) | `scripts/check_targets.py` | met |
| Static IR drop | 2% per partition, 1% top | the lane within its 2% | sign-off on the lane | lane met, others open |
| Utilization | 54% lanes, 52% descriptor | 53.3%, 52.5% | run R02, `scripts/check_floorplan.py` | met at placement |
| Channels between partitions | at most 12 um | 11.0 um | run R03 | met |
| Outline | 1.6:1 | 414.504 x 259.200 um (1.599:1) | run R03 | met at placement |
| Top's share of M6 over the partitions | at least a third | lane 32.7%, descriptor 34.4% of the tracks left to the top | `scripts/check_targets.py` | lane missed |
| Pin sides | router north, scratchpad south, ring west | every pin on its map's side | runs R02, R03 | met |
| Scan chains | at most 400 flops, one clock each | longest 338 lane, 302 descriptor, 318 top; the shift simulation passes through all | runs R02, R03, `make scan-shift` | met |
| Cells (estimate) | 22,000 lane, 20,000 descriptor, 10,000 top, 118,000 in all | 20,724 lane (`IN_FLIGHT` 48), 26,158 descriptor, 18,686 top, 127,740 in all | run R02 | measured |
| Coverage | 90% of lines and branches | passes | sign-off at the top | met |
| Mutants | 85% of 30, 70% of 20 in control logic | top 93.3% and 85%; the descriptor partition's own draw 93.3% and 80% | sign-off, `runs/mutants.rst` | met |
| Sign-off verdict | SIGNOFF PASS at every level | `rxu_lane` SIGNOFF PASS; `rxu_desc` FAIL (setup 8.2 ps short); `rxu_top` not routed | `signoff run signoff/NAME.toml` | lane signed off |

## State

The RTL, the testbench, the reference and protocol models, the constraints and the flow are in place, and every level is placed on its designed floorplan at full size. The lane partition is routed and **signed off**: its whole sign-off run gives SIGNOFF PASS (27 checks, setup +0.3 ps at SS, hold +2.8 ps at FF, 33.7 mW), and its figures are recorded in `runs/signoff.csv`. The descriptor partition is routed to GDS, and its whole run passes everything but setup (8.2 ps short on the completion pins). The top stops at global route with overflow in the band north of the lanes (run R06), so it has no GDS, no whole run and no flat timing yet. **RXU as a whole is not signed off.** Every miss stands in `signoff/pending` with its figure.

Closed, with the check that shows it:

- the twelve testbench runs pass in Verilator (the first ten also in the four-state simulator), and sign-off's `bench`, `coverage` and `mutants` checks pass at the top (28 of 30 and 17 of 20 mutants caught);
- the reference model's expectations match at the end of every case that uses a traffic file;
- both protocol models pass, and each broken rule fails with its counterexample (`make model`, `doc/models.rst`);
- early sign-off (constraints, exceptions, taps) passes at every level;
- the placed lane netlist is proved equal to the RTL in CI, and the routed lane by sign-off;
- the scan shift simulation passes through every chain of every level, and the four-state reset simulation leaves no control output unknown;
- the floorplan check passes at every level (utilization, keep-outs, pin sides, macro orientation, chains, layers).

Open:

- the descriptor partition's setup on the completion pins;
- the lane's M6 corridors leave the top 32.7% of the tracks, short of a third, because the lane's height is not a whole number of corridor pitches;
- the top's own cells are 1.76 times their estimate;
- the top's routing, its GDS, the partitions' views at the top, and every check that needs them;
- flat timing across both levels, insertion delay and skew across the hierarchy, and the partition clock-pin budgets at SS and FF, which need the top's tree;
- the RTL is not frozen yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every CI step below, ending with a pass/fail count |
| `make bench` | every testbench run in Verilator |
| `make bench-16` | the context-exhaustion run at `IN_FLIGHT` = 16 |
| `make model-test`, `make cases` | the reference model's unit tests; regenerate the traffic cases and expectations |
| `make model` | the two protocol models (outside CI, a few minutes) |
| `make place-rxu_lane` (and `rxu_desc`, `rxu_top`) | synthesis, floorplan, power grid, scan swap, placement, stitching and the placement checks of a level |
| `make test-flow` | the flow's checks and the floorplan check, each on a planted fault |
| `make eqcheck-rxu_lane` | equivalence of the placed lane netlist with the RTL |
| `make early-rxu_lane` (and the others) | sign-off's early constraint check of a level |
| `make signoff-bench`, `make signoff-mutants` | sign-off's bench and mutant checks at the top |
| `make gds-rxu_lane`, `make views-rxu_lane` (and `rxu_desc`) | clock tree, routing, fill, GDS and the hand-off views of a partition |
| `make signoff` | every level to GDS, partitions first, then sign-off at each level |
| `make scan-shift`, `make reset-sim` | the scan shift simulation of every level and the four-state reset simulation |
| `make check-targets`, `make test-check-targets` | the hold-buffer, SLVT, cell-count and M6-share checks, and their failure on bad inputs |

CI (`.ci/run`) runs `make ci`.

## Tools

The project needs the installed sign-off command `signoff` (version 1.6d), whose verdict is the only sign-off. Synthesis, placement and routing, simulation and equivalence checking use the team's tools; `tools/` holds everything that names them, with their versions and which tool runs each step (`tools/README.rst`). Verilator runs the testbench, rumur (from Debian's packages) the protocol models, OpenROAD draws the layout picture, and Python 3 runs the glue and the reference model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench, its run list, the memory models and `tb/pending` |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | traffic cases and expectations, and the bad inputs that show the project's checks failing |
| `constraints/` | constraints by level and mode |
| `flow/` | the layout scripts and their settings, the pin map |
| `tools/` | tool commands, the synthesis script, the equivalence job |
| `signoff/` | sign-off configurations, locked limits and `signoff/pending` |
| `doc/` | the plan (the specification), the interface, the protocol models and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
