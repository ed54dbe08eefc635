Design review
=============

The plan was reviewed against the requirements before design work. Each finding below came with a failing case, and the plan was changed before the RTL was written. A second round, by reading the plan and the requirements alone, added the cases S1 to S6, which were settled in the specification and the RTL as the table says. The clock plan changed after the first routed top, from the tree builder's tree to a designed trunk with planned clock-pin budgets, and a review of that section in the same way added the cases C1 to C6. The compact outline of release 1.1 (plan, Floorplan, Compact outline) was reviewed the same way, from the requirements and the plan alone, and added the cases F1 to F4. The plan of release 1.2, the ``LAPPED`` rule and its functional ECO (plan, Lapped completions and Functional ECO), had one review of the same kind, which found no fault in the rule and added the cases G1 to G4 on the ECO. Release 1.3 took that change into ``rtl/`` and laid the block out anew, so the ECO's files that G1 to G4 name (``eco/``, ``signoff/rxu_desc_eco.toml``, ``signoff/rxu_top_eco.toml``) now exist only in release 1.2's commit, and the ECO stage of the plan (plan, ECO stage) keeps their rules for the next change. Release 1.4's section on spare cells (plan, Spare cells and metal-only ECOs) was reviewed the same way, from the requirements, the plan, the stage's and the checks' scripts and the layouts of run R17, with concrete changes tried against it, and added the cases H1 to H14. Case H0 was found before that review, from the cell positions of the first top of run R17. Case J0 came from a review of the lane's RTL against the interface specification, by reading alone, after release 1.4 had signed off. Release 1.5 fixed it in metal (run R18), and a review of that section by a reviewer with no part in it, with concrete cases worked through, a timing run on both routed lanes and a probe of the input stage in Verilator at ``IN_FLIGHT`` 16 and 48, added the cases J1 to J10. Case J11 was found while the bench's drop run was written. Cases K0 and K1 were seen in runs at the ports of ``rxu_top`` against the requirements' sustained rate after release 1.5, and release 1.6 fixes them and J11 in ``rtl/`` with a new layout of every level. Case K2 was seen in runs at the ports of ``rxu_top`` against the plan's Pipeline section after release 1.6, and release 1.7 fixes it in ``rtl/`` with a new layout of the lanes and the top. The same review found these to hold: the wrapped demand at both extremes (the read pointer 1 and 31 ahead, from ``O`` of 0 to 254, every wrapped value taken as room and no true demand from 0 to 512), two drops in a row, a drop with other packets in staging, a drop of a packet with its head alone written, a main reset in the middle of a drop, and the new path's timing. The last column names the testbench run (``+test=NAME``), the model or the layout run that covers each one. Where a run has not been made yet, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane 0 alone on bank 0, with a single registered transport register per lane and slice. The accept reaches the lane a cycle late and the register refills only every third cycle, so four lanes deliver 1.33 flits per cycle instead of 4.
     - high
     - Each lane sends into a FIFO of its own in the top, four entries deep, and holds credits for it. Every further boundary register on the path adds two entries.
     - ``workload`` (``bench_flits_per_cycle`` at least 4.0) and ``backpressure`` with random ``spm<j>_ready``
   * - 2
     - Stride 1, flits 0 to 3 on banks 0 to 3, ``spm0_ready`` low for ten cycles. Flit 3 is written first, the lane reports the packet complete, and the head advances and credits leave while flit 0 is unwritten.
     - high
     - Every word carries its context number and every port accept returns it. The lane completes a packet only when its count of accepts reaches the length.
     - ``backpressure``: one bank held not ready, the scoreboard fails on any head advance or credit before every word of the slot is written
   * - 3
     - Four lanes of four-flit packets, all on bank 0. Each lane drains a quarter flit per cycle and fills its 32 contexts after about 170 cycles while it still holds 384 link credits, so the 33rd head flit finds no context.
     - high
     - The outstanding link credits stay at or below the free staging slots and four times the free contexts, plus the flits still due for the packet in progress.
     - ``conflict`` at the chosen ``IN_FLIGHT`` and at 16 (``make bench-16``); both bounds checked at the ports in every cycle of every run, and ``retries`` with drops of up to 32 flits against a router with no credits in stock
   * - 4
     - Completions X, Y, X of two tags in consecutive cycles, with the write a cycle after the read data. The third operation reads the word that the first is still writing, the bit of X is lost, the head stops and the sender deadlocks once its credits are spent.
     - medium
     - The completion pipeline is specified cycle by cycle, and every update between its read and its write is forwarded by tag, for the bitmap and head copy 0.
     - pipeline model; ``ooo`` and ``review`` with X, X and X, Y, X patterns; placed timing of the bitmap loop
   * - 5
     - One allocation and one completion per cycle at full rate. The completion needs the sender node and the threshold, which sat only in the single-port static SRAMs that allocation reads every cycle, so one of the two stalls and the rate halves.
     - high
     - The static fields are split by reader: the low word (base, slots, pitch, stride) is read by allocation and the high word (node, threshold) by completion. A ring access takes one cycle of both.
     - ``workload`` at four-flit packets; ``ring`` with static writes in mid-traffic
   * - 6
     - After one ring access every toggle reads 1. A ring reset alone clears the request, the next write toggles it back to 1, the main side sees no change and the write is lost. A main reset alone does the reverse and repeats the last access, which can post a second 64 initial credits.
     - high
     - Four-phase level handshake. Each half is reset by both resets, synchronized into its own domain. An access starts only on a synchronized ready from the main side, and an access caught by a reset ends with an error response.
     - ``reset_main`` and ``reset_ring``, each in the middle of an access and with an access in the first cycle after the reset; sign-off's crossing check
   * - 7
     - Credit threshold 16, ``rtr_cmsg_ready`` low for 300 cycles, posting queue full. A tag whose sender has spent its 64 credits crosses the threshold while the queue is full, and no later completion of that tag ever comes to post it.
     - high
     - Credits due stay in the descriptor until a message carries them. With S2 a completion that finds the queue full marks the tag pending and a poller posts it once there is room.
     - message model; ``backpressure`` with ``rtr_cmsg_ready`` low for 300 cycles, all credits posted afterwards and the totals equal
   * - 8
     - Tag 9 at head 500 with packet 510 granted but held at a stalled port, then disabled and re-enabled at head 0. The old completion sets bit 62 of the new bitmap and the head later skips packet 62. Enables kept in SRAM are random after power-up and scan shift, and survive a main reset that clears the heads.
     - high
     - Enables and a generation bit per descriptor in flops that the main reset clears. Grants and completions carry the generation. A completion with a stale generation, an offset of 64 or more, or a bit already set changes nothing and is counted. Enables run through the completion pipeline, and software enables again after a main reset.
     - ``ring`` (re-enable with packets in flight), ``errors`` (duplicate after its original completed), ``reset_main``; four-state reset simulation
   * - 9
     - The descriptor partition at 50 x 140 um with 2,600 um2 of cells and 2,528 um2 of SRAM is at 58% utilization, not 52%.
     - medium
     - Sized at about 54 x 140 um. Utilization is defined as standard-cell area over the core less the macro footprints, measured by the project's own script.
     - floorplan check on the placed partition
   * - 10
     - The crossbar's 5,400 flops and multiplexers need about 2,300 um2 before repeaters and the clock tree, which does not fit the band below the descriptor partition and takes most of the top's 10,000-cell estimate.
     - medium
     - Crossbar of about 60 x 70 um in the centre column, outline re-estimated at about 345 x 216 um, and the top's cell count measured at the first synthesis.
     - first placement of the top: utilization, global-route overflow and cell count
   * - 11
     - A trunk that gives 160 ps at SS gives 90 to 100 ps at FF, since cell delays halve, so one latency budget per clock pin cannot hold within 25 ps at both corners.
     - medium
     - Every latency budget has an SS and an FF figure from the first trees. Each partition's timing views are written in a session per corner, and the flat run holds each corner to its own figure.
     - flat timing at SS and FF with extracted parasitics (not run yet: the top is not routed)
   * - S1
     - Tag 7, generation 0: sequence 5 is granted slot 5 on lane 0, and its words wait behind a busy bank. Software disables and enables the tag again with the same base. The new sequence 5 arrives on lane 1 and completes, and then lane 0 writes the old packet over slot 5. The generation check stops only the old completion. After two re-enables the one-bit generation is back at 0 and the old completion is accepted.
     - high
     - The descriptor partition counts open grants per tag. An enable disables the tag at once, waits until the tag's count is zero, and only then runs in the completion pipeline.
     - ``ring`` and ``review`` (re-enable twice with an old packet held at a busy bank), the final re-enable of every used tag in each run; message model
   * - S2
     - Tiles A and B stream to each other on many tags. A's credit output stalls because the mesh towards B is full of data, A's posting queue fills, completions stop, contexts fill and A returns no link credits. Data for A then fills the buffers that B's credit messages need, and both stop for good. 256 tags with 64 credits each allow 16,384 packets against 128 contexts, so sender credits don't prevent it.
     - high
     - A completion or enable that finds the posting queue full still takes effect. The credits stay due, a pending bit is set for the tag, and a poller posts the pending tags once there is room. Reception never waits for the credit output.
     - ``backpressure`` (reception continues while ``rtr_cmsg_ready`` is low), ``posts`` (a post pending on every tag); message and pipeline models
   * - S3
     - Software enables tag 5 with head 0. The request has crossed and waits in the descriptor partition when ``rst_ring_n`` pulses. The ring side loses the access, the main side still executes it and posts 64 credits, and software repeats the write. Sequences 0 to 9 have arrived meanwhile, the second enable clears the bitmap and posts 64 more credits, and the head stays at 0 for good. The first enable's late response can also answer a later access.
     - high
     - The main side keeps its access through a ring reset, answers nothing new until the descriptor partition has answered, and records the outcome in ``LAST_ACCESS``. An enable of an enabled descriptor is rejected.
     - ``reset_ring`` and ``review`` (ring reset during an enable)
   * - S4
     - The port budgets were given against ``clk`` with no stated reference edge. If it is the clock port, the scratchpad outputs must be valid 424 ps after the edge while their registers are clocked at 420 ps, and router inputs that change at 0 ps need about 400 ps of hold delay on 1,028 pins. Placement with ideal clocks shows none of it.
     - high
     - The reference edge is stated: every port budget counts from the mean clock arrival at the registers that the port meets, and the constraints apply it with ``at_mean_arrival`` once the tree is built.
     - constraints; sign-off's port-skew and slack checks on the routed top (not run yet)
   * - S5
     - The router has sent 10 flits of a 32-flit packet when ``rst_n`` pulses, keeps the 22 queued flits and sends flit 11 when credits return. The lane decodes payload as a header and can stay misaligned, since packet boundaries come only from the length field.
     - medium
     - The specification requires the router to discard the rest of any packet that a main reset cuts, and the first flit on each link after the reset to be a head flit.
     - ``reset_main`` (the bench's router follows that rule)
   * - S6
     - A lane with one free context and four outstanding link credits receives four one-flit packets. Illegal lengths were dropped only at allocation, so the first takes the last context and the next head finds none, and either overwrites a live context or is lost uncounted.
     - high
     - The header decoder drops and counts illegal lengths without taking a context or sending a request. A packet of length 1 to 63 occupies that many link flits and one of length 0 occupies one.
     - ``errors`` (one free context and four short illegal packets in a row)
   * - C1
     - A lane pin 25 ps early (191.1 ps at SS) launches into a top register clocked late by its own spread. The lane's data changes from 375.0 ps and a top register at the top's mean of 379.6 ps with a late derate on about 360 ps of unshared path captures until about 397.6 ps, 22.6 ps short before hold uncertainty. The budgets bound only the top's mean.
     - medium
     - The plan states that the budgets hold partition-to-partition boundaries only. The top side of each boundary is held by the top's hold repair against the partitions' timing views and by flat hold on every path, reported for each boundary group.
     - flat timing of run R10: hold at FF at least 58 ps on every boundary between two levels (``runs/flat_timing.txt``); sign-off of the top
   * - C2
     - A lane pin at its early limit facing a ``u_desc`` pin at its late limit leaves 0 ps of hold margin, and the partitions' spread from their pins in flat timing (lane 146.3 to 182.5 ps at SS) is wider than a 10 ps tree around the measured mean.
     - medium
     - The plan states the rule as a planning rule with no margin at its limits, gives the partitions' spread in flat timing, and makes flat hold the pass criterion.
     - flat timing of run R10: lane to ``u_desc`` hold at FF 77.3 ps, ``u_desc`` to lane 85.5 ps
   * - C3
     - With a west margin of 21.6 um and none on the east, the lane branches are 152.7 and 174.3 um (``u_lane0``, ``u_lane3``) and 75.4 and 97.0 um, a repeater apart, and ``u_desc``'s pin sits 10.8 um east of the root.
     - medium
     - The plan states the margins, 10.8 um at the west and east edges, so the row is centred on the clock pin: the branches are 163.5 and 86.2 um to either side and ``u_desc``'s pin lies below the root. Each branch is tuned and reported on its own.
     - ``7_route.clock_pins`` and flat timing of run R10, every pin reported separately
   * - C4
     - Read as a mean per port group, the reference edge puts link 0's and link 3's pin registers up to 50 ps apart while each passes its own budget, and the router, on one clock, loses up to 25 ps of a 360 ps budget outside any check.
     - medium
     - The plan states one reference edge per clock, the register nearest the mean over all of RXU's registers on it (``at_mean_arrival``), so a group off the mean shows as slack inside RXU's sign-off.
     - constraints; sign-off's port-skew and slack checks of the top
   * - C5
     - The derates spread a pin by 30.7 ps at SS (``u_desc``), not about 22 ps, which leaves about 10 ps of aim, and one trunk cannot centre both corners: at FF ``u_desc`` lands about 6 ps early.
     - low
     - The plan gives the measured spread, the aim left and the corner error.
     - flat timing of run R10: every pin within 25 ps, the closest 5.2 ps inside the window
   * - C6
     - Flat skew is not defined: mixing early and late arrivals gives 107.8 ps from the table's rows, over the 100 ps limit.
     - low
     - The plan defines flat skew as the spread of late arrivals over every flop and SRAM clock pin of one clock at one corner, as the flat check holds it, and adds the figures of ``clk_ring``.
     - flat timing of run R10: 58.7 ps (SS) and 35.4 ps (FF)
   * - F1
     - The descriptor partition is sized from 3,956 um2 of cells grown by 1.14, but it placed 4,580 um2 at release 1.0, a growth of 1.158. Over the new outline less its SRAMs that is 52.6%, or 52.9% over the rows that the inset leaves, against 52%. Reaching 52% exactly needs 1,124 sites and 11,406 um2, over the area goal of 11,253 um2.
     - medium
     - The plan keeps the area goal and holds utilization to 52% within the floorplan check's 2%, counted over the outline less the SRAMs. It does not widen the partition.
     - run R12: 52.8% placed (``scripts/check_floorplan.py``), 59.832 x 187.920 um = 11,244 um2
   * - F2
     - The 1,100 nets at the busiest cut of the band count only the FIFO heads. West of ``u_desc`` the configuration port from the ring node, the partitions' scan chains from the west test ports and the slices' accepts and pops cross as well, about 1,390 nets on 1,900 tracks (73%), over the plan's own 70%, and the area goal leaves no taller band.
     - high
     - The band is judged at global and detailed route, on the nets that cross each cut of the routed top. The smaller outline stays an estimate, not laid out.
     - run R12: no overflow at global route and no router violation; the routed wires under the partitions cross x = 195.4 um on 1,340 nets, 56% of the M4 tracks and 53% of the M6 tracks in the band
   * - F3
     - The credit-message output (395 flops and about 540 other cells) fills 40 to 65% of the 487 um2 of rows above ``u_desc``, where a 4.32 um margin overflowed with routing alone (run R06), beside the clock root and its delay stages.
     - medium
     - Placement puts the credit-message cells where their nets pull them, in the north margin and the channels beside ``u_desc``. The margin is judged at global route, and the credit-message paths by setup at SS.
     - run R12: global route without overflow, the tightest spot 112% of one 2.3 um gcell at the north end of the channel west of ``u_desc``; top setup at SS +36.6 ps in the flow
   * - F4
     - The partitions stand at y = 47.488 um, on the M6 pitch but 16 nm off the M4 pitch, so a partition pin on M4 would sit off the top's tracks. The inset also moves the core by 0.54 um, which would take the SRAMs off their tracks if their pitch counted from the core.
     - medium
     - No partition pin is on M4 (the pin map puts them on M5 and M6, whose pitches the partition pitch of 0.432 by 0.064 um keeps), and the SRAMs are placed from the outline's origin, not the core's. The plan says both.
     - run R12: the floorplan and routing checks of each level and the detailed route with no violation
   * - G1
     - The ECO kept the release 1.2 RTL in ``rtl/`` and rebuilt the base by taking the patch back out, where the frozen design's RTL and scripts must stay as they are and the change must be a patch in ``eco/`` that make applies to a copy.
     - high
     - ``rtl/``, the flow and the sign-off configurations are those of release 1.1 again. ``mk/eco.mk`` applies the patches in ``eco/`` to a copy in ``build/eco/src``, and the ECO builds and signs off in ``build/eco`` with ``signoff/rxu_desc_eco.toml`` and ``signoff/rxu_top_eco.toml``.
     - ``make eco-base-check``: the usual build repeats release 1.1's layouts byte for byte
   * - G2
     - The check that the top may keep its layout compared only the rebuilt base with release 1.1, never the ECO's own partition, so a new M6 wire in a corridor or a moved pin would pass it.
     - high
     - ``scripts/check_base.py`` compares the ECO partition's LEF with the base's: it fails on any change of the pins and lists every changed blockage. The M6 target check finds any shape of the partition in a corridor, and the top's ECO sign-off reads the new partition's views and the merged GDS.
     - ``make test-check-base`` fails on a moved pin; run R14: the pins are the base's, 14 M6 blockages are gone and 35 new, none in a corridor (``make eco-checks``, M6 check), and the top's ECO sign-off on the merged GDS
   * - G3
     - The plan called each join a pure addition to the old function of its pin, which is false for the high SRAM's write enable and cleared data bits, and for the masked read bits.
     - medium
     - The plan gives, for each join, the cycles in which the pin's function changes, and rests the ECO's correctness on sign-off's ``equiv`` and ``rtl`` checks, not on that argument.
     - run R14: ``equiv`` and ``rtl`` of ``signoff/rxu_desc_eco.toml`` in its whole run
   * - G4
     - The joins of ``r3_error_kind[1]`` and ``u_cfg.state[0]`` are right only for particular encodings, and the lag test needs the forwarded head, which the plan did not say how the ECO reads.
     - medium
     - The plan gives the encodings (``STATIC`` is 1, so a write's first cycle needs only bit 0; the kinds are 4 to 7, so ``LAPPED`` is ``WINDOW`` with bit 1 set) and the nets read: the D pin of ``r3_error_kind[0]``, and the registers ``r2_head``, ``r3_head`` and ``r2_match1``, from which the ECO builds its own copy of the forwarding multiplexer outside the one-cycle loop.
     - ``equiv`` as for G3
   * - H0
     - The top's spare area held only the band under the partitions and the four channels. In the first top of run R17, 9,188 of its 44,598 placed cells lay outside it, 6,704 in the band over the partitions (the credit-message unit, the main side of the ring node, the trunk) and 2,484 in the west margin (the ring side of the node, the reset synchronizers), up to 85 um from an island.
     - high
     - The stage and the check take at the top every row around the partitions: the bands under and over them, the west and east margins and the channels. The top now has 85 islands where it had 60.
     - run R17: ``make spare-check``, farthest point of the top 21.4 um
   * - H1
     - ``make scan-cover`` had no class for spare flops. On the final netlists it failed every level, with 38 spare flops of the lane, 48 of the descriptor partition and 170 of the top on no chain, and ``make signoff`` with it.
     - high
     - The check lists a flop named as a spare as such, with its reason, only if its ``CLK``, ``D``, ``SE`` and ``SI`` are on its own island's tie-low net and its ``QN`` is open. Any other register on no chain still fails.
     - ``make scan-cover`` passes at every level and lists 38, 48 and 170 spare flops (run R17); ``make test-scan-cover``: ``spare_listed`` and ``spare_used_listed`` pass, ``spare_untied``, ``spare_other_tie``, ``spare_loaded`` and ``spare_plain_flop`` fail
   * - H2
     - A change that uses a spare fails the spare check by construction (an input off its tie net, an output that drives a net), the share still counts the spare as free, and a used flop left off the chains has no way to be listed.
     - high
     - Used spares are listed with their reason in ``flow/spares_used.txt``, which both checks read. A listed spare leaves the tie and open-output rules but must have every input connected and keep its ``dont_touch`` mark. The share counts free spares only.
     - ``make test-spare-check``: ``used_listed`` passes, and ``used_unlisted``, ``used_floating``, ``used_undriven``, ``used_contention``, ``used_not_spare`` and ``used_tie_cell`` fail; ``make test-scan-cover``: ``spare_used_listed``. No metal-only change has been made
   * - H3
     - The plan's splice of a spare flop into a chain left ``SE`` tied low, so the flop would load ``D`` in shift mode and break the chain, and it ignored the inversion that the splice adds.
     - medium
     - ``SE`` goes to ``scan_en`` like the neighbours' pins, the chain list is written again from the new netlist, and ``make scan-shift`` must pass on it.
     - plan text only; no splice has been made
   * - H4
     - A new gated clock from the island's clock gate fed from a leaf net clocks its flops 37 to 62 ps late at SS and 20 to 32 ps late at FF (kit tables, 6 to 12 fF), where the partitions hold a few ps of hold margin at FF.
     - medium
     - The gate takes the input net of the leaf buffer that clocks the neighbours, and drives at most four flops.
     - plan text only; estimate from the kit's tables, not timed
   * - H5
     - Joining a spare flop to a leaf net (``clknet_leaf_5_clk``, 52 pins) reroutes the whole leaf, and every sink's arrival moves.
     - medium
     - The change reports every sink's arrival on each touched clock net before and after, and its sign-off includes ``make clock-budgets-check`` and ``make flat-timing``.
     - plan text only
   * - H6
     - The plan gave run R16's clock budgets and means and said the lanes keep release 1.1's layouts byte for byte, while the budgets had been written again from the partitions with spares.
     - medium
     - The plan gives run R17's means and budgets (lane 202.5 and 127.6 ps, ``u_desc`` 202.9 and 126.4 ps) and says the lanes are laid out anew.
     - run R17: ``make clock-budgets-check`` and ``make flat-timing``
   * - H7
     - A spare without its ``dont_touch`` mark was only a note of the spare check, and the ECO stage (``flow/eco_change.tcl``) cleared the mark from every base cell and net, the spares and tie nets included.
     - medium
     - A missing mark fails the check, and the ECO stage leaves the spares' and tie nets' marks as they are.
     - ``make test-spare-check``: ``mark_missing`` and ``net_mark_missing`` fail. A trial of the ECO stage on the descriptor partition with the small test change (``tests/cases/eco``) left every mark in place, where the old script lost all 456, and its layout was otherwise the same byte for byte. That trial is not a recorded run
   * - H8
     - A partition's metal-only change on M6 changes its abstract, whose routed M6 wires in the corridors the top was routed against, and any change inside a partition changes its timing views, while the plan named only the partition's own sign-off.
     - medium
     - A partition's change routes on M2 to M5 inside the abstract's M5 blockage, and the top's sign-off and flat timing run again on the new views.
     - plan text only
   * - H9
     - The plan did not say how large a fix the spares can take. A gate on each of a crossbar slice's 256 bits needs 256 cells, where two islands (4 AO22) lie within 25 um, and a new synchronizer needs a flop with an asynchronous reset, which no island has.
     - low
     - The plan states the capacity (one island within 25 um, two within about 40 um) and sends bus-wide changes and new synchronizers to the ECO stage.
     - plan text only
   * - H10
     - At the top, 50 of the 85 islands have no register on ``clk`` within 25 um, up to 160 um in the east margin, so their flops need a long clock wire.
     - low
     - The plan says so, and that such a flop needs a clock budget of its own.
     - plan text only
   * - H11
     - The hand-off list gives corners in the level's own frame without the cells' sizes, so a reader at the top would place the spares of the mirrored ``u_lane2`` and ``u_lane3`` wrongly (22.95 um off for a 1.35 um cell), and the integration notes did not say how to use the list.
     - low
     - The list gives each cell's size, ``make handoff`` adds a list of every spare of RXU in the top's frame, and the integration notes have a section on spare cells and metal-only changes.
     - ``make test-spare-check``: ``frame_list`` and ``frame_gds`` pass and ``frame_gds_wrong`` fails; ``make handoff`` finds all 3,145 spare and tie cells of the top-frame list in the merged GDS (run R17)
   * - H12
     - The kit has no antenna rules and the islands no diode, so the antenna effect of the wires of a metal-only change is neither checked nor repaired.
     - low
     - The plan says so. It stays unchecked.
     - not covered
   * - H13
     - The section cited run R17 before its record existed, and said the stage stops at 21 um while the lane's stage ended at 21.5 um.
     - low
     - Run R17 is recorded, and the plan states the stage's aim of 21 um, its stop and its failure beyond 24 um.
     - run R17
   * - H14
     - The plan's metal-only change worked "as in the ECO stage", which removes and refills the fill, and the fill step trades a decap cell for filler at a checker marker, both changes to the base layers.
     - low
     - The metal-only change keeps fill, decap and taps in place and fails on a checker marker.
     - plan text only
   * - J0
     - After a main reset every tag is disabled, and a router that sends each flit as soon as it holds a credit holds about three. The head of a 32-flit packet for tag 60 arrives on link 0 and is granted ``DISABLED`` in cycles 3 to 6. In cycle 8 the cursor adds 32 to the read pointer while about 7 flits are written, so the 10-bit staging difference reads 999, the staging demand stays above 512 and no credit is returned again. ``rtr0_credit`` stays low, the rest of the packet and every later packet on link 0 never arrive, and only a main reset clears it. Any ``DISABLED`` or ``BEHIND`` drop of a packet longer than the router's credits in hand does the same. The bench missed it because it drops only four-flit packets at allocation with the router streaming, and the longer drops of ``errors`` after a drain.
     - high
     - A wrapped staging demand (bit 10, or bits 9 and 8 together) counts as room, so that only the context bound decides the credit while a drop runs ahead of its flits (plan, Link credits). Release 1.5 wired it into release 1.4's lanes with three spares of island 06, and release 1.6 lays the lanes out with it.
     - ``retries`` (its second part, ``+test=drops`` alone): fails on release 1.4's RTL with every link's credits stopped and passes on release 1.5's RTL in both simulators and at ``IN_FLIGHT`` = 16, and on the changed lane's netlist in sign-off's ``gatesim`` (run R18)
   * - J1
     - The plan cited the bench's drop run, run R18 and case J0 before any of them existed, and the only sign-off of the new lane was a partial run without the bench, coverage, mutants or gate simulation.
     - high
     - The drop part of ``retries`` was written from the interface specification and shown failing on release 1.4's RTL before the fix went into ``rtl/``. Case J0 is recorded here, run R18 holds the failing run, and the lane, the descriptor partition and the top have whole and release runs.
     - run R18
   * - J2
     - The plan and the interface specification gave ``4 * IN_FLIGHT + 27`` as the most credits that the router can hold with legal packets. A 32-flit packet dropped at allocation after its head alone has arrived frees its context in cycle 10 with 31 flits still due, so with the fix the router can hold ``4 * IN_FLIGHT + 31`` (223 at ``IN_FLIGHT`` = 48, 95 at 16, in the review's probe). Both interface bounds still hold.
     - medium
     - Both documents give ``4 * IN_FLIGHT + 31`` and say where it comes from. The old figure held only because the fault stopped the credits in that case.
     - the review's probe at ``IN_FLIGHT`` 16 and 48 (0 bound violations); plan and specification text
   * - J3
     - The bench held the router's credits to ``min(512, 4 * IN_FLIGHT)``, below what the interface allows while a packet is in progress (release 1.4 reached 197 against 192 at ``IN_FLIGHT`` = 48), and it did not check the interface's two bounds themselves. A drop run with a paused sender would fail that check on a correct lane.
     - medium
     - The bench checks both bounds at the ports on every link in every cycle of every run: outstanding credits at or below the free staging slots, and at or below four times the free contexts plus the flits still due. Its own counts are described beside the check. The router-side ceiling is ``min(512, 4 * IN_FLIGHT + 62)``, and the drop part checks the peaks after a 63-flit and a 32-flit head (254 and 219 at 48, 126 and 91 at 16).
     - every bench run; ``make test-bench-checks``: ``drop_held``, ``drop_stock`` and ``peak_idle`` fail
   * - J4
     - The stage named the nets that new gates read by their synthesis names (``_04393_``) and checked only the nets that a moved pin leaves. A base rebuilt with other names would be wired to the wrong nets without a message, and the stage did not check that its base was release 1.4's.
     - medium
     - Every net of the base that a new gate reads is named in the change table with its driver's pin, and the stage refuses a net whose driver differs. The stage's make rule checks the base lane's DEF and GDS against release 1.4's SHA-256 before it starts.
     - ``make test-metal-eco``: ``bad_no_driver`` and ``bad_wrong_driver`` fail; the base check in ``make metal`` (run R18)
   * - J5
     - The stage fails on a changed net without wires but does not trace the wires to every pin of the net, so a net that the router left partly routed passes it.
     - low
     - The stage leaves that to sign-off, whose ``lvs`` check traces the GDS's metal to every pin. The plan says so.
     - ``lvs`` in the whole and release runs of ``rxu_lane_eco`` (run R18)
   * - J6
     - The stage required at least one load on every changed net, which would refuse a later, correct change that uses the last spares on one of an island's tie nets.
     - low
     - A tie net may end without loads. Every other changed net still needs one driver and a load.
     - stage text; no table uses an island's last spares, so it has not been tried
   * - J7
     - The plan's island figures did not say what they measured: island 15's nearest spare is 14.3 um from a cell of the credit logic and its centre 15.3 um, island 06's cells reach x = 33.75 um and y = 144.72 um, and the ``active`` flop lies south-east of the island.
     - low
     - The plan gives the island's extent with its cells, the distances with what they are measured to, and the place of the ``active`` flop.
     - plan text
   * - J8
     - The plan rejected the other fix (stop writing the dropped packet and move the read pointer to the write pointer) for a count of flits to skip, which the input stage already keeps (``due`` and ``dropping``). Its real cost is loading the 10-bit write pointer into the read pointer and its copy in the cursor. The plan also gave a bound on ``IN_FLIGHT`` beyond the sizes that the package allows.
     - low
     - The plan gives the real cost, and the bound for the sizes that the package allows (16 to 48).
     - plan text
   * - J9
     - The plan opened the fault with a router that holds only a few credits, where the condition is fewer credits than the dropped packet still owes when the drop reaches the cursor. A lane with 46 of its 48 contexts in use shows it with any router: release 1.4 took 14 of the 32 flits and its staging demand stayed at 1,006.
     - low
     - The plan states the condition, with the router that streams as the usual case and a nearly full context table as another.
     - the review's probe; plan text
   * - J10
     - After the change the lane has 282 free spares, 1.09% of its placed cells against the floor of 1%, so about 23 more used spares would fail ``make spare-check`` and block the next metal-only fix of the lane.
     - low
     - The plan states the margin. The floor stays as it is.
     - ``make spare-check``, run R18
   * - J11
     - Found while the drop run was written. Every flit of an illegal packet claims its staging bank for the address and the write pointer does not move, so a read on the same bank waits for the whole illegal packet. Ten 63-flit illegal packets on every link held the scratchpad writes at 332 from cycle 3068 to about 3668, so packets staged ahead of them waited, against the interface's rule that an illegal packet delays no other packet. A 32-flit packet followed by a 63-flit illegal packet had its last word written 104 cycles after its head flit, against 42 alone.
     - medium
     - Only head flits and the flits of a legal packet claim a bank (``dropping`` is a register, so the length decode stays off the address pins), in release 1.6 (plan, Staging).
     - ``rates`` (``+part=illegal``): 104 and 76 to 83 cycles behind illegal packets of 63 and 35 to 42 flits on release 1.5's RTL, 42 in every case on release 1.6's (run R19)
   * - K0
     - Seen at the ports of ``rxu_top``. A lane whose staging holds a backlog never drains it. Every flit took its bank in its own cycle and a read that met a write waited, so at one flit per cycle a read could never win back a cycle that it had lost, and each gap in the link, once the credit bounds withheld credits, came back as a gap in the lane's output. With a bank per lane and the scratchpad ready in 85% to 95% of cycles for 3000 cycles, the unit stayed at 3.56 to 3.78 flits per cycle after the scratchpad was always ready again. At stride 1 with four-flit packets the crossbar's first conflicts were enough (3.556, and 2.417 with one tag on all four links).
     - high
     - The input stage plans its writes around the read that it expects from registers, with a 256-bit hold register for a flit on the read's bank, so a backlog drains while the link keeps sending (plan, Staging). The interface specification gives the layouts at which four flits per cycle hold.
     - ``rates`` (``+part=backlog`` and ``+part=stride1``): 4.000 flits per cycle in every case on release 1.6's RTL, at ``IN_FLIGHT`` 48 and 16 in both simulators (run R19)
   * - K1
     - Seen at the ports of ``rxu_top``. With a threshold of 0 or 1, so that every head advance posts, the credit-message output passed 0.800 messages per cycle and the unit took 3.66 flits per cycle. The posting queue sent only while its count of the top's buffer credits was above 0, so a credit that came back when the count was 0 was spent a cycle later and four credits served a five-cycle loop.
     - medium
     - The posting queue also sends when a credit is at its pin register in that cycle (plan, Credit posting).
     - ``rates`` (``+part=cmsg``): 1.000 messages and 4.000 flits per cycle at thresholds 0 and 1 on release 1.6's RTL (run R19)
   * - K2
     - Seen at the ports of ``rxu_top`` with the scratchpad always ready and one tag enabled. A lone four-flit packet was written in cycles 12, 13, 15 and 16 after its head flit, and the second packet of a back-to-back pair behind a 7-flit packet had a gap after its flit 0, against the plan's Pipeline section. The input stage expected the read at the read pointer, but when the head flit comes from the held head register the first read is of flit 1 at ``read_next``, so a held flit gave way to a read that never issued, or was written on the bank of the read that did. With four links at once, a packet not yet granted made the same miss: the input stage planned around a read that did not go, and a packet was split when its grant came.
     - medium
     - The output cursor gives the input stage the read that is due in the cycle, with its bank: the grant, the word queue's room, the written slot and ``read_next`` when the fast path takes the held head flit (plan, Staging). No read waits for a write any more.
     - ``rates`` (``+part=spacing``): on release 1.6's RTL 24 of 508 single and paired packets and 143 to 150 of 1,200 random packets were not written in consecutive cycles; with the read planned from registers alone, without the grant, 0 and 66; on release 1.7's RTL none, at ``IN_FLIGHT`` 48 and 16 in both simulators (run R20)