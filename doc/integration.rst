RXU integration notes
=====================

RXU is the message receive unit of the compute tile, a hard block of 392.040 x 244.080 um in ASAP7 that the tile places between its mesh router and its scratchpad. It takes one 256-bit flit per cycle from each of the router's four links at 1.125 GHz, writes every packet into a slot of a receive buffer in the scratchpad's four banks and returns credits to the sender as credit messages. Software sets it up over the configuration ring. Inside, four lane partitions and the descriptor partition stand in one row between the router pins on the north edge and the scratchpad pins on the south edge, and the top holds the crossbar, the credit-message output and the ring node. The design is specified in the RXU plan, and its ports and registers in the RXU interface document.

These notes are for release 1.7. It mends the lanes' staging write planning, lays the lanes out anew and the top on them, and keeps release 1.6's descriptor partition, whose layout came out byte for byte the same. At the ports the mend shows as follows. With the scratchpad ready, every packet's words reach the scratchpad in consecutive cycles when its flits came on time: release 1.6 split a lone four-flit packet and some packets that followed a 7-flit packet, with a one-cycle gap after flit 1 or flit 0, and with four links at once about one packet in eight. No data was lost then, and the head-flit latency of an idle unit is 12 cycles, as before. Release 1.6's fixes stand: a lane drains a backlog while its link keeps sending, so RXU comes back to four flits per cycle once the scratchpad is ready again (the RXU interface document, section Scratchpad port), the credit-message output passes one message per cycle, and an illegal packet delays no other packet. No spare cell is used. The outlines, the places of the partitions and the pins are those of release 1.5 (see Outline and pins).

The figures below come from the routed databases of run R20, from their sign-off runs and from flat timing of both levels (``make flat-timing``) on them. Release 1.6 (run R19) laid every level out anew with the lanes' hold register and the descriptor partition's posting fix. Release 1.5 (run R18) kept release 1.4's layouts and wired the lanes' link credit fix into three spare cells of each lane in metal alone (the RXU design review, case J0). Release 1.4 (run R17) added islands of spare cells and decap fill to every level, and gave the lanes' timing views the 20 fF output limit that the descriptor partition's views already had. Release 1.3 (run R16) laid the block out anew from release 1.2's RTL (the ``LAPPED`` error counters, error kind 7) with every register on a scan chain, in the outline that releases 1.4 to 1.7 keep (the RXU plan, section Floorplan, Release 1.3 outline). Release 1.0 had a top of 414.936 x 259.200 um, and releases 1.1 and 1.2 one of 390.744 x 244.080 um. Each figure names its run. A figure that rests on the abstract SRAMs is an estimate (see SRAM abstracts).

The hand-off is built by ``make handoff`` (``mk/handoff.mk``) into ``build/handoff/``, a folder per level with a README and a manifest. It packs release 1.7 from the usual build folder (``build/``). The hand-offs of releases 1.0 to 1.6 are rebuilt from their commits (``8a58224``, ``02afaa4``, ``aa94b98``, ``6dbd663``, ``1074e3f``, ``cd2662c`` and ``b93a01c``). For each level it holds the GDS (the top's merged with the partitions'), the LEF abstract, the routed netlist with its fill, decap and tap cells, Liberty views at SS, TT and FF, the SPEF, the constraints of each mode (func and shift) as sign-off reads them, and the level's spare cells (``LEVEL_spares.txt``). The top's folder adds the partitions' port budgets and clock-pin budgets (``budgets.txt``, ``clock_budgets.txt``), every spare of the top and of its five partition instances in the top's frame (``rxu_top_spares_all.txt``), and the flat timing and clock reports. The two kinds of spare list are described under Spare cells and metal-only changes.

The partitions' Liberty views limit every output to 20 fF, twice the load that the partitions' own constraints put on it (the RXU plan, section Partition timing views). The descriptor partition's views have had the limit since release 1.2, and the lanes' take it in release 1.4. At the top the limit is checked as the capacitance on each partition pin, and the largest load in run R20 is 15.25 fF, on ``u_lane2/scan_out[15]`` at FF. With the limit, the slow views give a minimum period of 845.3 ps for a lane and 871.2 ps for the descriptor partition (run R20), against the period of 888.9 ps.

The hand-off starts no layout step. It takes the routed databases and the flat run's reports as they are, and writes only the top's abstract, its three Liberty views and the spare lists. Its own checks are these. The top's LEF, read back in the layout tool after the kit's LEFs, must give no error or warning, every pin must be read, every signal pin must lie on the edge, and within the span, that the pin map gives it, and the pins must match the netlist's ports one for one. Each level's GDS must lie inside the outline of its own LEF. Each SDC copy, read in the other mode, must resolve at SS to the same constraints as the committed SDC read in its own mode. The budgets file must place every partition port in a group and give each clock pin a budget at SS and FF. Every cell of the top-frame spare list must be found at its box and with its orientation in the top's merged GDS. The manifest gives the size, SHA-256 and commit of every file and the layout databases that the views were written from. ``make test-handoff`` shows the checks failing on bad inputs: a LEF with ``spm0_valid`` moved to the north edge, a LEF that can't be read, two SDCs whose mode can't be fixed, budget files with an unread row or without a corner, and a build without the layout. ``make test-spare-check`` does the same for the spare lists, with a top-frame list that places ``u_lane2``'s cells without the mirror and a top-frame list asked for without the descriptor partition's list. The hand-off checks only that its inputs are there and not empty, not that they are current, and it packs the flat reports without judging them.

The record of the hand-off (Hand-off: the views of all three levels, with a manifest, section Checks of the call) is of release 1.0's call. Release 1.1's hand-off is recorded with run R13 (R13: release 1.1, section Hand-off) and release 1.2's with run R15 (R15: release 1.2, section Hand-off). Release 1.3's is recorded with run R16 (R16: release 1.3, section Release run from a fresh clone): a call from a fresh clone of commit ``6dbd663``, which wrote 83 files. Every check passed, each level's GDS lies inside the outline of its own LEF, and the flat check that it packed has no failure. Release 1.4's is recorded with run R17 (R17: release 1.4, section Release run from a fresh clone): a call from a fresh clone of commit ``1074e3f``, which wrote 94 files. Every check of it passed, all 3,145 cells of the top-frame spare list were found at their places in the merged GDS, and the flat check that it packed has no failure. The count of 3,145 is the spare and tie cells of the top and its five partition instances in the spare reports of run R17 (4 x 323 + 408 + 1,445). Release 1.5's is recorded with run R18 (R18: release 1.5, section Release run from a fresh clone): a call from a fresh clone of commit ``cd2662c``, which wrote 95 files, release 1.4's and the list of changed layers. Every check passed, all 3,145 cells of the top-frame list were found in the merged GDS, and the 12 used spares of the four lane instances are marked. Release 1.6's is recorded with run R19 (R19: release 1.6, section Release run from a fresh clone): a call from a fresh clone of commit ``b93a01c``, which wrote 94 files. Every check passed, and all 3,213 spare and tie cells of the top-frame list (4 x 340 + 408 + 1,445) were found at their places in the merged GDS. Release 1.7's is recorded with run R20 (R20: release 1.7, section Release run from a fresh clone): a call from a fresh clone of commit ``17a0cf2``, which wrote 94 files. Every check passed, and all 3,213 spare and tie cells of the top-frame list were found at their places in the merged GDS. The abstract was checked against the pin map only. It was not tried in a tile's placement or routing, and no view of the hand-off went through sign-off's checks.

Outline and pins
----------------

Releases 1.4 to 1.7 keep the outline of release 1.3 (the RXU plan, section Release 1.3 outline). Release 1.3 made the descriptor partition 1.296 um wider than in releases 1.1 and 1.2, so the top is 1.296 um wider (95,689.1 um2, 1.6062:1) and ``u_lane2`` and ``u_lane3`` stand 1.296 um further east. The lane's outline is held at the 66.312 um width of RTL freeze, so the larger lane of releases 1.6 and 1.7 (the hold register and the write planning) shows as a higher utilization and not as a wider lane. In run R20 the lanes were placed at 55.9% utilization and the descriptor partition at 53.2%, spare islands included, against targets of 54% and 52% within 2% (floorplan check). The channels between the partitions are 11.016 um wide. Coordinates are from the lower left corner of the die, as placed in run R20, and they are those of release 1.5.

=============== ==================== ===================== ===========
Instance        Size (um)            Lower left (um)       Orientation
=============== ==================== ===================== ===========
``rxu_top``     392.040 x 244.080    0, 0                  N
``u_lane0``     66.312 x 187.920     10.800, 47.488        N
``u_lane1``     66.312 x 187.920     88.128, 47.488        N
``u_desc``      61.128 x 187.920     165.456, 47.488       N
``u_lane2``     66.312 x 187.920     237.600, 47.488       FN (MY)
``u_lane3``     66.312 x 187.920     314.928, 47.488       FN (MY)
=============== ==================== ===================== ===========

Each router link's pins lie over the lane that serves it, and the credit-message pins over the descriptor partition, so the router's link ``i`` meets RXU at the north edge above ``u_lane<i>``. The clock enters at the middle of the north edge. The scratchpad banks are on the south edge, bank 0 to the west and bank 3 to the east. The west edge carries the ring, its clock and reset, the main reset, the test controls and the scan ports. The east edge has no pins.

Pin map
~~~~~~~

Pins of both levels are placed from one pin map (``flow/pins.map``). The tables below are generated by ``scripts/pin_map_table.py`` from that map and the routed DEF of run R20, so they show where the pins landed, not only where the map asked for them. They are regenerated, not edited. Centres run west to east on the north and south edges and south to north on the west edge. The pitch is the smallest distance between two pin centres of a row. The second table gives the supply straps that form RXU's supply pins (see Power).

.. Generated by scripts/pin_map_table.py --level rxu_top from the pin map and the routed DEF.

==== ====================================================================================================================== ===== ===== ================ ================== ============= ==========
Edge Pins                                                                                                                   Count Layer Map              Centres (um)       Pin (um)      Pitch (um)
==== ====================================================================================================================== ===== ===== ================ ================== ============= ==========
N    ``clk``                                                                                                                1     M5    0.50             195.996            0.024 x 0.240 -
N    ``rtr0_valid``, ``rtr0_flit[255:0]``, ``rtr0_credit``                                                                  258   M5    over ``u_lane0`` 10.812 to 77.100   0.024 x 0.240 0.192
N    ``rtr1_valid``, ``rtr1_flit[255:0]``, ``rtr1_credit``                                                                  258   M5    over ``u_lane1`` 88.140 to 154.428  0.024 x 0.240 0.192
N    ``rtr2_valid``, ``rtr2_flit[255:0]``, ``rtr2_credit``                                                                  258   M5    over ``u_lane2`` 237.612 to 303.900 0.024 x 0.240 0.192
N    ``rtr3_valid``, ``rtr3_flit[255:0]``, ``rtr3_credit``                                                                  258   M5    over ``u_lane3`` 314.940 to 381.228 0.024 x 0.240 0.192
N    ``rtr_cmsg_data[63:0]``, ``rtr_cmsg_ready``, ``rtr_cmsg_valid``                                                        66    M5    over ``u_desc``  165.468 to 226.572 0.024 x 0.240 0.816
S    ``spm0_addr[11:0]``, ``spm0_data[255:0]``, ``spm0_ready``, ``spm0_valid``                                              270   M5    0.22 to 0.78     86.268 to 141.420  0.024 x 0.240 0.144
S    ``spm1_addr[11:0]``, ``spm1_data[255:0]``, ``spm1_ready``, ``spm1_valid``                                              270   M5    0.22 to 0.78     141.564 to 196.188 0.024 x 0.240 0.144
S    ``spm2_addr[11:0]``, ``spm2_data[255:0]``, ``spm2_ready``, ``spm2_valid``                                              270   M5    0.22 to 0.78     196.380 to 251.004 0.024 x 0.240 0.144
S    ``spm3_addr[11:0]``, ``spm3_data[255:0]``, ``spm3_ready``, ``spm3_valid``                                              270   M5    0.22 to 0.78     251.148 to 305.772 0.024 x 0.240 0.144
W    ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_frame[95:0]``, ``ring_out_valid``, ``ring_out_frame[95:0]`` 196   M6    0.70 to 0.95     170.896 to 231.824 0.240 x 0.032 0.256
W    ``rst_n``, ``scan_en``, ``test_mode``                                                                                  3     M6    0.60 to 0.68     147.088 to 165.968 0.240 x 0.032 8.960
W    ``scan_in[107:0]``, ``scan_out[107:0]``                                                                                216   M6    0.05 to 0.58     12.240 to 141.520  0.240 x 0.032 0.448
==== ====================================================================================================================== ===== ===== ================ ================== ============= ==========

======= ===== ======== ===== ========== ================ ========== ================
Net     Layer Straps   Count Width (um) Centres (um)     Pitch (um) Extent (um)
======= ===== ======== ===== ========== ================ ========== ================
``VDD`` M7    vertical 36    0.544      7.408 to 385.408 10.800     0.531 to 243.549
``VSS`` M7    vertical 36    0.544      6.672 to 384.672 10.800     0.531 to 243.549
======= ===== ======== ===== ========== ================ ========== ================

Other supply pin shapes, each shorter than the die: 1802 on M1, 1802 on M2, 168 on M6.

Pins on the north and south edges are on M5 and those on the west edge on M6, each 0.240 um deep from the edge. In run R20 ``clk`` sits at 195.996 um on the north edge, ``clk_ring`` at 170.896 um and ``rst_n`` at 147.088 um on the west edge. The small supply shapes on M1, M2 and M6 are the ends of RXU's own rails and straps where they meet the west and east edges of the die. They are not connection points. Every level's rows, rails and straps stop 0.54 um short of its north and south edges, as the DEFs of run R20 show, so that no shape of RXU's GDS lies past its outline, and ``make gds-extent`` finds every level's GDS inside its outline on all four edges (run R20).

The tables are the same as those generated from the routed DEF of run R17, which release 1.5 kept, so the top's pins are where release 1.5 has them. The partitions' pins are placed from the same pin map and generator as in releases 1.4 and 1.5, which are unchanged, and every signal pin of the lane's and the descriptor partition's abstracts of run R20 (699 and 653 pins) lies at the place and with the size that the map gives it. The partitions' abstracts of release 1.5 were not compared shape by shape, because no build of them was at hand.

Layers and routing over RXU
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ============== ===================== ==================================================================
Level           Routing        Supply pins           Notes
=============== ============== ===================== ==================================================================
``rxu_lane``    M2 to M6       M6 straps             M6 corridors of 3.84 um every 11.52 um are left to the top (986 of the lane's 2,936 M6 tracks or 33.6%, run R20)
``rxu_desc``    M2 to M6       M6 straps             the same corridors (33.6% of its M6 tracks, since the share depends on the height alone)
``rxu_top``     M2 to M7       M7 straps             24.5 mm of signal wire on M7 and none above it (sign-off of run R20)
=============== ============== ===================== ==================================================================

RXU uses every layer up to M7 over its whole outline, so the tile places nothing inside it and routes over it on M8 and M9 only. The top's DEF holds no placement or routing blockage. The partitions' abstracts block M1 to M4, M5 but for the pin edges, and M6 but for the top's corridors and their own supply straps (the RXU plan, section Floorplan). RXU's parasitics were extracted with nothing above M7, so tile wires over RXU add coupling that the sign-off figures do not contain.

Power
-----

RXU has one supply domain, ``VDD`` and ``VSS``, with no power switch. Its grid is built by ``flow/pdn.tcl`` from the settings below. The partitions carry their own grid up to M6, and the top joins their M6 straps from its M7 straps with vias alone.

=============== ======== ============ ============= =============== =====================================================
Level           Layer    Width (um)   Spacing (um)  Pitch (um)      Use
=============== ======== ============ ============= =============== =====================================================
every level     M1, M2   0.018                      0.54            rails on the cell rows
every level     M5       0.120        0.072         5.4             VDD and VSS pairs
partitions      M5       0.120        0.072         2.7             pairs over the SRAMs, down to their M4 supply pins
every level     M6       0.288        0.096         two per 11.52   VDD and VSS pairs at the partitions' heights, clear of the corridors
``rxu_top``     M7       0.544        0.192         10.8            36 VSS and VDD pairs from 0.54 um above the south edge to 0.54 um below the north edge, RXU's supply pins
=============== ======== ============ ============= =============== =====================================================

The tile's grid connects to RXU on the M7 straps only, from M8 down. In run R20 the VSS straps are centred at 6.672 um plus multiples of 10.8 um and the VDD straps 0.736 um east of them, and every pair stands at least 2.904 um clear of the partitions' edges (at the east edge of ``u_desc``). Sign-off's drop analysis feeds each net over all 36 of its M7 straps as ideal supplies, so the tile must connect every strap, and the drop along the straps up to the tile's vias is the tile's.

The specification's limit is 3% static drop per rail. RXU shares it out as 2% inside each partition and 1% in the top, because the drops of the two levels add.

=============== ======= ============== ============== ==========================
Level           Limit   VDD            VSS            Run
=============== ======= ============== ============== ==========================
``rxu_lane``    2%      0.50%          0.57%          sign-off of run R20
``rxu_desc``    2%      0.44%          0.64%          sign-off of run R20
``rxu_top``     1%      0.51%          0.51%          sign-off of run R20
RXU, worst sum  3%      1.01%          1.15%          R20, top plus the worse partition
=============== ======= ============== ============== ==========================

The allotment gives RXU's two levels the whole 3% per rail, so by budget nothing of it is left for the tile's grid, whose drop up to the M7 straps comes on top of these figures. As measured in run R20, RXU uses at most 1.15% (VSS), which leaves 1.99% of the 3% on VDD and 1.85% on VSS. That margin can go to the tile only if the chip's power budget counts it there. It rests on the estimated SRAM power, and it is not an allotment.

The whole of RXU draws 191.4 mW at the typical corner on the testbench's sustained workload (sign-off of run R20), about 0.27 A at 0.70 V. The SRAMs account for about 131.0 mW of it (22.7 mW in each lane and 40.1 mW in the descriptor partition, sign-off of run R20, figures that rest on the SRAMs' views and not on the layout), so the figure is an estimate.

The rows' gaps are filled with the kit's decap cells first, the widest that fits (``DECAPx10`` down to ``DECAPx1``), and with plain filler only where no decap cell fits or beside a marker of the router's checker (the RXU plan, section Fill and decoupling). The decap reports of run R20 count them in each level's final DEF, the top's own cells apart from its partitions'.

=============== =========== ============ ================== ==============
Level           Decap cells Area (um2)   Share of fill area Leakage at TT
=============== =========== ============ ================== ==============
``rxu_lane``    9,763       1,368.2      84.6%              65.5 nW
``rxu_desc``    16,742      2,692.6      88.9%              135.1 nW
``rxu_top``     79,872      21,344.1     97.8%              1,139.1 nW
=============== =========== ============ ================== ==============

The power and drop figures above count no decap, fill or tap cell. They are worked out from Liberty, and the kit's Liberty has no decap cells. The leakage in the table comes instead from DC operating points of the kit's transistor netlists at 0.7 V and 25 C. For the whole of RXU it is about 1.5 uW, which is small beside the 191.4 mW above.

Clocks
------

=============== ============ ================================== ==================================================
Clock           Period       Pin (run R20)                      Tree
=============== ============ ================================== ==================================================
``clk``         888.9 ps     north edge, 195.996 um, M5         a designed trunk from the root buffer ``clktrunk_root`` (BUFx12f_ASAP7_75t_SL) at the pin: a branch to each of the five partition clock pins, each partition with a tree of its own, and a south branch to a tap under which the tree builder built the leaves of the top's 7,296 registers
``clk_ring``    4 ns         west edge, 170.896 um, M6          the ring node's 264 flops
=============== ============ ================================== ==================================================

The two clocks are asynchronous to each other. In shift mode both carry the tester's 100 MHz clock (see Scan and test mode).

The top's ``clk`` tree is a designed trunk (the RXU plan, section Clock distribution and budgets), built by ``flow/clock_trunk.tcl`` before the tree builder runs. The root buffer ``clktrunk_root`` (BUFx12f_ASAP7_75t_SL) stands at the ``clk`` pin in the middle of the north edge. Each partition clock pin has a branch of its own from the root: delay stages packed beside the root, whose number and last cell set the pin's latency, then repeaters along the north band to a lane's pin, or straight down the centre column to the pin of ``u_desc``. The south branch runs from the root over ``u_desc`` to a buffer below it and on to a tap among the top's registers (``clktrunk_tap``, BUFx12f_ASAP7_75t_SL). Under the tap the tree builder built the leaves of the top's registers on ``clk``, with the partition pins kept out of its balancing. Every trunk net has a non-default rule of twice the spacing, and the trunk's cells and nets, and the net from the pin to the root, are ``dont_touch``. The routed DEF of run R20 holds the trunk below, every cell of it SLVT. The spare flops have their clock pins tied low and are sinks of no tree.

=========== ================================== ====================== ===================================
Branch      Delay stages beside the root       Then                   Route stage, SS / FF (ps)
=========== ================================== ====================== ===================================
``u_lane0`` 4, three BUFx4f and a BUFx4 last   4 BUFx8 repeaters      203.7 / 125.5, budget 196.7 / 120.8
``u_lane1`` 8, seven BUFx4f and a BUFx5 last   2 BUFx8 repeaters      199.8 / 121.7, budget 196.7 / 120.8
``u_lane2`` 8, seven BUFx4f and a BUFx5 last   2 BUFx8 repeaters      195.4 / 118.9, budget 196.7 / 120.8
``u_lane3`` 5 BUFx4f                           4 BUFx8 repeaters      202.7 / 124.5, budget 196.7 / 120.8
``u_desc``  10 BUFx4f                          1 BUFx8 repeater       190.5 / 114.9, budget 189.1 / 112.9
south       4 BUFx4f                           2 BUFx12f and the tap  383.4 / 245.8, target 375 / 242
=========== ================================== ====================== ===================================

The last column is the route stage's report on extracted wires (``7_route.clock_pins``, run R20): for a partition pin the middle of its early and late arrival, for the south branch the mean over the top's 7,296 registers on ``clk``. The targets are judged on flat timing, in the table further below.

Every port budget of RXU counts from the reference edge, one per clock: the mean clock arrival at RXU's registers on that clock, not the clock pin (the RXU plan, section Port budgets and the reference edge). The router and the scratchpad therefore see RXU's outputs launched, and its inputs captured, at that edge, and the latency of RXU's own tree stays out of their budgets. On ``clk`` that edge is the flat target, 375 ps at SS and 242 ps at FF, on which the top's registers and, through their pins' budgets, the partitions' registers are set. Sign-off's measure of it at the top's registers is in the table below. In run R20 it lies 2.4 ps after the target at SS and 10.3 ps after it at FF. To align RXU with the router and the scratchpad, the tile's tree builder should treat RXU's ``clk`` pin as a sink with an insertion delay equal to the reference edge, 375 ps at SS and 242 ps at FF, the way the top's trunk was built to its partitions' clock-pin budgets. The two corners differ by 133 ps, so a tile tree whose own delay to the router's registers scales differently will leave part of that difference as skew between RXU and the router, which the port budgets must absorb.

All times are from the rising edge at the clock pin, with the 5% derates, late arrival unless stated otherwise.

============================================================ =================== =================== ==========================
Point                                                        SS                  FF                  Run
============================================================ =================== =================== ==========================
reference edge of ``clk``, mean over the top's registers     377.4 ps            252.3 ps            sign-off of run R20
port registers off the mean (limit 44.4 ps)                  13.9 ps at most     10.1 ps at most     sign-off of run R20
every flop and SRAM clock pin on ``clk``                     393.5 to 421.6 ps   254.2 to 276.8 ps   flat timing, run R20
earliest early arrival at a flop or SRAM clock pin           340.1 ps            222.6 ps            flat timing, run R20
flat skew on ``clk`` (limit 100 ps)                          28.1 ps             22.7 ps             flat timing, run R20
lane clock pins, early to late                               179.3 to 213.1 ps   112.3 to 133.6 ps   flat timing, run R20
lane budget, and the farthest arrival from it (limit 25 ps)  196.7 ps, 17.4 ps   120.8 ps, 12.8 ps   flat timing, run R20
``u_desc`` clock pin, early to late                          173.5 to 198.8 ps   108.1 to 122.5 ps   flat timing, run R20
``u_desc`` budget, and the farthest arrival from it          189.1 ps, 15.6 ps   112.9 ps, 9.6 ps    flat timing, run R20
reference edge of ``clk_ring``                               83.6 ps             50.1 ps             sign-off of run R20
every flop on ``clk_ring``                                   89.5 to 92.3 ps     52.4 to 55.5 ps     flat timing, run R20
skew on ``clk_ring``                                         2.8 ps              3.0 ps              flat timing, run R20
============================================================ =================== =================== ==========================

The latest arrival at SS is at an SRAM clock pin (``u_desc/u_head1.u_ram/rclk``), so 421.6 ps is an estimate, and at FF at a flop of the top (``u_cmsg.u_buffer.g_entry[0].data[9]``, 276.8 ps). Every sink is under the specification's insertion limit of 595 ps. Flat skew is the spread of the late arrivals over every flop and SRAM clock pin of one clock at one corner. Sign-off takes the mean over the top's registers, with the partitions as timing views, and the flat run places its reference register by the same rule over every flop of both levels but does not print the mean. Every partition clock pin lies within 25 ps of its budget at both corners, early and late arrival alike. The farthest is ``u_lane2`` at SS, whose early arrival is 17.4 ps before its budget. For ``u_desc`` the early arrival at SS is 15.6 ps before its budget, and at FF its late arrival is 9.6 ps past it. Flat timing of run R20 meets setup at SS by 17.73 ps, on a path inside the descriptor partition (``u_desc/u_cpl.r3_bitmap[54]`` to ``u_desc/u_cpl.r3_advance[5]``), and hold at FF by 9.41 ps, on a scan path from the top's FIFO for ``u_lane0`` into crossbar slice 0.

Port budgets
------------

The budgets are the specification's, held in the top's constraints and its locked limits. An input budget is the time after the reference edge at which the input is stable at RXU's pin, and the input may change from the reference edge on. An output budget is the time before the next reference edge that the receiver needs, and RXU holds each output until the reference edge. Every input is timed as driven by a BUFx4_ASAP7_75t_R and every output as loaded with 10 fF, so a weaker driver or a heavier load in the tile must be timed again.

=================== ============================== ========================================= ============= ================= ====================
Interface           Inputs                         Outputs                                   Clock         Budget outside    Left inside RXU
=================== ============================== ========================================= ============= ================= ====================
router links        ``rtr<i>_flit``,               ``rtr<i>_credit``                         ``clk``       360 ps            504 ps
                    ``rtr<i>_valid``
credit messages     ``rtr_cmsg_ready``             ``rtr_cmsg_data``, ``rtr_cmsg_valid``     ``clk``       360 ps            504 ps
scratchpad          ``spm<j>_ready``               ``spm<j>_addr``, ``spm<j>_data``,         ``clk``       440 ps            424 ps
                                                   ``spm<j>_valid``
ring                ``ring_in_valid``,             ``ring_out_valid``, ``ring_out_frame``    ``clk_ring``  1.6 ns            2.375 ns
                    ``ring_in_frame``
scan, shift mode    ``scan_in[k]``                 ``scan_out[k]``                           the chain's   200 ps at 10 ns
scan, functional    ``scan_in[k]``                 ``scan_out[k]``                           the chain's   20 ps             ports idle
=================== ============================== ========================================= ============= ================= ====================

The minimum delay of every budget is 0 ps. "Left inside RXU" is the period less the budget and the 25 ps setup uncertainty. Scan chains 0 to 106 are on ``clk`` and chain 107 on ``clk_ring``. ``scan_en`` and ``test_mode`` are static in both modes and are not timed as data. ``rst_n`` and ``rst_ring_n`` keep only a bound of one ``clk`` period, to the synchronizers and in test mode to the registers that they reset, with no hold check, because they are asserted at any time and released through the synchronizers.

The worst setup path of the top's sign-off starts at a port (run R20, with the partitions as timing views).

================ ====== ============ =================================================================
Check            Corner Slack        Path
================ ====== ============ =================================================================
setup            SS     +30.4 ps     ``spm3_ready`` to the output stage of the crossbar's bank 3 slice
output setup     SS     +82.8 ps     ``u_lane2``'s ``link_credit`` output to ``rtr2_credit``
output hold      FF     +49.8 ps     the ring node's output register to ``ring_out_frame[20]``
================ ====== ============ =================================================================

Resets
------

``rst_n`` resets the main domain and ``rst_ring_n`` the ring domain. Both are active low, asserted asynchronously and released through two-stage synchronizers in the top.

======================= ============== ============== ==============================================================
Synchronizer            Clock          Input          Resets
======================= ============== ============== ==============================================================
``u_reset_main``        ``clk``        ``rst_n``      every partition, the crossbar, the credit-message output and the ring node's main side
``u_reset_ring``        ``clk_ring``   ``rst_ring_n`` the ring side of the ring node
``u_reset_main_ring``   ``clk_ring``   ``rst_n``      the ring half of the crossing, together with ``u_reset_ring``
======================= ============== ============== ==============================================================

RXU needs no order between the two resets. Each works alone, and both together act as a main reset with the ring node idle. Both clocks must run while a reset is asserted and after it is released, because the partitions register ``rst_n`` on ``clk`` and each synchronizer releases two edges of its own clock after its input. No minimum assertion time is specified. The testbench starts RXU with both resets low for 24 ``clk`` cycles and releases ``rst_ring_n`` first, and it also asserts each reset alone in mid-traffic.

==================== ==================================================================================================
Reset                What it does at RXU's ports
==================== ==================================================================================================
``rst_n`` alone      Takes effect at the second rising ``clk`` edge after ``rst_n`` falls, or at the third when ``rst_n`` falls late in a cycle, and the outputs can still carry transfers up to that edge. From that edge on, no lane returns a link credit, ``rtr_cmsg_valid`` and every ``spm<j>_valid`` stay low, and every flit from the router is discarded. Every packet in flight is dropped and every descriptor is disabled. After the release the descriptor partition clears all heads and bitmaps in a sweep of 128 cycles. Once the sweep is over ``UNIT_STATUS`` reads 1, and each lane then returns its initial credits, one per cycle, from the cycle that the RXU interface document gives (section Resets). Static descriptor fields are kept, error counters are cleared and ``LAST_ACCESS`` reads 0. A ring access in progress ends with a ``RESET`` response, and so does a request that reaches the node at the first rising ``clk_ring`` edge after ``rst_n`` falls. A later one during the reset or the sweep is held and served once the main side is ready.
``rst_ring_n`` alone  The ring node returns to idle and the main side keeps running. A ring access in progress loses its response, and the main side finishes it and records it in ``LAST_ACCESS``. Until the main side is idle, the node answers requests for it with ``BUSY``.
both                 As ``rst_n`` alone, with the ring node idle.
==================== ==================================================================================================

Packets written before a main reset stay in the scratchpad, and a packet cut by the reset may leave part of its words there. Software enables the descriptors again after the sweep. The details are in the RXU interface document, sections Resets and Access outcomes.

The router must keep two rules across a main reset, because RXU cannot tell where a cut packet ends. It discards the rest of any packet that the reset cut, flits still on their way through the mesh included, so that the first flit it sends on each link after the reset is a head flit. Both sides also start from zero link credits, so the router sends nothing until RXU returns credits after the sweep. A lane can still return a credit in the cycle after the second rising ``clk`` edge after ``rst_n`` falls, so the router sets its link credits to zero at the third edge. With ``IN_FLIGHT`` of 48, each lane returns 192 credits after a reset, and the router can hold up to 223 credits with legal packets and 254 after the head flit of a 63-flit illegal packet (the RXU interface document, section Link flow control).

Configuration ring
------------------

RXU is one node of the tile's configuration ring, on ``clk_ring`` at 250 MHz. ``ring_in_valid`` and ``ring_in_frame`` come from the previous node and ``ring_out_valid`` and ``ring_out_frame`` go to the next one, with 96-bit frames. The node registers every frame and passes it on in the next ``clk_ring`` cycle, so it adds one cycle to the ring. It has no address strap. The ring master reaches it by the hop count of the request, and a request that arrives with a hop count of 0 is RXU's. The node takes such a request off the ring, carries it over to ``clk`` by a handshake and sends the response in the first cycle in which no frame comes from the predecessor. It holds one access at a time and answers a second with ``BUSY``. ``UNIT_STATUS`` (0x0800) reads 1 once the main side is ready, and ``LAST_ACCESS`` (0x0801) records the last access that the descriptor partition answered. The frame format and the register map are in the RXU interface document, sections Ring and Register map.

Scan and test mode
------------------

RXU has 108 scan chains, each on one clock, with its own ``scan_in[k]`` and ``scan_out[k]`` on the west edge. The lengths are those stitched in run R20. The lanes' chains are those of release 1.6, longer than in release 1.5 (338 flops) because release 1.6 added registers to the lane, and the other chains are as before. Every register is on a chain but for the 16 flops of the top's reset and crossing synchronizers, which the specification keeps off the chains, and the spare flops. ``make scan-cover`` checks this on each level's final netlist and passes in run R20: 5,675 registers on the chains of a lane, 6,221 in the descriptor partition and 7,544 in the top, the 16 synchronizer flops found by their connections, and 40, 48 and 170 spare flops on none. A spare flop has every input tied low, so it is neither shifted nor tested until a change uses it (see Spare cells and metal-only changes).

=========== ================ ============== ================================
Bits        Chains of        Clock          Flops per chain
=========== ================ ============== ================================
15 to 0     ``u_lane0``      ``clk``        355, and 350 in chain 15
31 to 16    ``u_lane1``      ``clk``        355, and 350 in chain 31
47 to 32    ``u_lane2``      ``clk``        355, and 350 in chain 47
63 to 48    ``u_lane3``      ``clk``        355, and 350 in chain 63
83 to 64    ``u_desc``       ``clk``        312, and 293 in chain 83
105 to 84   the top          ``clk``        318
106         the top          ``clk``        296
107         the ring node    ``clk_ring``   252
=========== ================ ============== ================================

======================== ============ ================ ============================================================
Mode                     ``scan_en``  ``test_mode``    Clocks
======================== ============ ================ ============================================================
functional               0            0                ``clk`` at 1.125 GHz, ``clk_ring`` at 250 MHz
shift                    1            1                the tester's 100 MHz on both clock pins, asynchronous to each other
======================== ============ ================ ============================================================

``scan_en`` selects the scan path of every scan flop and opens the test enable of every clock gate, so gated registers shift too. ``test_mode`` makes every reset synchronizer pass its reset input straight through, so the tester drives the resets directly. The reset and crossing synchronizers are in no chain. The kit's scan flop has an inverted output only, so a chain inverts at every stage, and the expected scan values must take each chain's inversions from the netlist. A load of the longest chain takes 355 shift cycles. The scan shift simulation (``make scan-shift``) shifts through every chain of every level and passes in run R20.

Spare cells and metal-only changes
----------------------------------

Every level carries islands of spare cells, so that a fix found after the base layers are made can be wired in metal alone (the RXU plan, section Spare cells and metal-only ECOs). An island is 15 unused cells and the two tie cells that hold their inputs, together 8.316 um of row (2.245 um2) set in four rows about the island's centre. Every spare input is on one of the island's own tie nets and every output is open, so a spare holds a fixed state and loads nothing. The spares and their tie nets are ``dont_touch``, so repair, the tree builder and the setup ECO have left them as placed.

=============== ========================= ===== =================
Kind            Cell                      Count Inputs tied
=============== ========================= ===== =================
inverter        ``INVx2_ASAP7_75t_R``     2     low
buffer          ``BUFx2_ASAP7_75t_R``     1     low
NAND            ``NAND2x1_ASAP7_75t_R``   2     high
NOR             ``NOR2x1_ASAP7_75t_R``    2     low
AND-OR          ``AO21x1_ASAP7_75t_R``    1     low
OR-AND          ``OA21x2_ASAP7_75t_R``    1     high
XOR             ``XOR2x1_ASAP7_75t_R``    1     high
2:1 select      ``AO22x1_ASAP7_75t_R``    2     high
scan flop       ``SDFHx1_ASAP7_75t_R``    2     low
clock gate      ``ICGx1_ASAP7_75t_SL``    1     low
tie high        ``TIEHIx1_ASAP7_75t_R``   1
tie low         ``TIELOx1_ASAP7_75t_R``   1
=============== ========================= ===== =================

The kit has no multiplexer cell, so an AO22 serves as the 2:1 select, with the select and its inverse from the island's inverters. The clock gate is the SLVT cell that RXU's own clock gates use, and the other spares are RVT.

The islands are placed so that every point of a level's standard-cell area lies within 25 um of an island's centre. In a partition that area is every row, and at the top every row around the partitions (the bands over and under them, the margins and the channels). ``make spare-check`` reads each level's final database and netlist and checks the islands against their table, the tie-offs, the ``dont_touch`` marks, the 25 um reach and a share of free spares of at least 1% of the level's placed standard cells. In run R20 it passes at every level, and no spare is used.

=============== ======= ====== ========= ====================== ================== ====================
Level           Islands Spares Tie cells Area with ties (um2)   Share of placed    Farthest point from
                                                                cells              an island's centre
=============== ======= ====== ========= ====================== ================== ====================
``rxu_lane``    20      300    40        44.9                   1.09%              22.0 um
``rxu_desc``    24      360    48        53.9                   1.12%              19.3 um
``rxu_top``     85      1,275  170       190.9                  2.99%              21.4 um
=============== ======= ====== ========= ====================== ================== ====================

The share counts the spares against the placed standard cells without fill, decap and tap cells, 27,500 in a lane, 32,213 in the descriptor partition and 42,697 in the top (run R20). The lane has one island more than in release 1.5, because the 1% rule sets its count and the lane has more cells. The spares of a partition serve only that partition, and the top's only the top.

Spare lists and their frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's folder of the hand-off holds ``LEVEL_spares.txt``, one line per spare or tie cell with its instance, cell, lower-left corner, width and height in um, orientation, island and whether a change has used it. Places in these lists are in the level's own frame, and the lane's list serves all four lanes. At the top a lane's frame is moved to the instance's origin, and for ``u_lane2`` and ``u_lane3``, which are placed mirrored (MY), it is also flipped about the lane's vertical axis. For example, the lane's ``spare_06_flop_1`` (an SDFHx1, 1.350 um wide) has its lower-left corner at (29.862, 144.450) um with orientation MX in the lane's own frame (run R20). In ``u_lane0`` it sits at (40.662, 191.938) um in the top's frame, but in ``u_lane2`` its lower-left corner is at x = 237.600 + 66.312 - 29.862 - 1.350 = 272.700 um, and its orientation is R180.

For places in the top's frame, use ``rxu_top/rxu_top_spares_all.txt``. It lists every spare and tie cell of the top and of its five partition instances, with the instance path (``u_lane2/spare_06_flop_1``) and the place and orientation worked out from each instance's origin and orientation in the top's database. The orientations are the database's names (R0 is N, MX is FS, MY is FN and R180 is S). The hand-off fails unless every cell of this list is found at its box and with its orientation in the top's merged GDS.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change keeps the base layers of every level. Every cell keeps its place and orientation, fill, decap and tap cells included, and every layer up to M1 stays as it is. The change may rewire V1 and the routing layers except the power grid, that is M2 to M7 at the top and M2 to M5 in a partition, where it must stay inside the area that the partition's abstract blocks on M5. The top was routed and checked against each partition's abstract, which shows the partition's own M6 wires and leaves the top's corridors and the M5 pin edges open, so a partition's change stays off M6 and off the pin edges. The grid, the pins and their shapes, the outline and every cell of the clock trees stay as they are. No signal net of any level has a wire on M1 (the routed DEFs of run R20), so a new connection needs no M1.

The change is made by a stage of its own on the routed database. The stage, its checks and release 1.5's change table are kept in ``eco/``, outside the build and CI, and run at commit ``61d499e``. Unlike the ECO stage, it leaves fill, decap and taps in place. Each spare that it uses leaves its tie nets and joins the nets that the fix names, the wires of every touched net are removed, and global and detailed routing wire them again around the fill, with every other routed net held as fixed shapes so that the router moves none of them. Any marker of the router's checker fails the change, because giving a decap cell's gap to filler would change the base layers.

A spare flop has its ``CLK``, ``D``, ``SE`` and ``SI`` tied low, so it is a sink of no tree and on no scan chain, and ``make scan-cover`` lists it as a spare. A change that uses one connects its ``CLK`` to the nearest leaf net of the clock that the new register needs. It then either splices the flop into the nearest chain of that clock or lists it as a used spare with its reason. A splice takes ``SI`` from the chain's previous flop, gives ``QN`` to the next flop's ``SI`` and puts ``SE`` on ``scan_en``. It adds a stage and an inversion to the chain, so the chain list is written again from the netlist and ``make scan-shift`` must pass on it. Joining a leaf net reroutes the whole leaf, which drives up to 56 clock pins in a lane and 56 in the descriptor partition (the routed DEFs of run R20), so the clock arrival at every sink of a touched clock net is reported before and after the change.

In a clock-gated group the new flop takes the ``GCLK`` net of the gate that clocks its neighbours. A new gated clock uses the island's clock gate, with ``SE`` on ``scan_en`` like every other gate. The gate takes its ``CLK`` from the input net of the leaf buffer that clocks the neighbours, not from the leaf net itself, and drives at most four flops, so that it stands in the leaf buffer's place in the tree. Fed from the leaf net, it would clock its flops 37 to 62 ps late at SS and 20 to 32 ps late at FF (the RXU plan, section Spare cells and metal-only ECOs), while the partitions meet hold at FF by only 4.5 ps (lane) and 1.7 ps (descriptor partition) in sign-off of run R20.

At the top, 50 of the 85 islands have no register on ``clk`` within 25 um of their centre, and the farthest is 159.4 um from one (the routed DEF of run R20, from each island's centre to the centres of the top's 7,296 flops on ``clk``). They lie in the channels, at the west and east ends of the band under the partitions, in the north band and in the margins. Their flops can serve a fix on ``clk`` only with a clock wire of that length and a latency budget of its own.

Every spare that a change uses is listed in ``flow/spares_used.txt`` in the same commit, one line each with the level, the instance and the reason. ``make spare-check`` then holds a used spare to its own rules. Every input must be on a net that something drives, no output may share its net with another driver, and the cell keeps its ``dont_touch`` mark. A used spare no longer counts towards the 1% share, and its island still counts as complete. The check fails on a listed instance that is not a spare of its level, and it cannot run without the file or with a line that it cannot read. The hand-off's lists mark the used spares in their last column. In releases 1.6 and 1.7 the file lists no spare.

The changed level then gets a whole sign-off run with a ``[frozen]`` table that holds it to the released database (``base_layers``, ``pins`` and ``outline``). A change inside a partition changes its timing views, so the top's sign-off, ``make clock-budgets-check`` and ``make flat-timing`` run again on the new views. A partition's change must keep its pins, or the top must be laid out again.

A metal-only fix is small. Within 25 um of any point it finds one island, with two flops, one clock gate, two AO22, two NAND2, two NOR2 and six other gates, and within about 40 um it finds two. A fix of a few gates and a register or two fits. A change across a bus (a gate on every bit of a crossbar slice's word, or a pipeline register on a lane's datapath) needs more cells than the islands hold, and a new synchronizer needs a flop with an asynchronous reset, which the islands do not have. Such changes go through the ECO stage with new base layers (the RXU plan, section ECO stage).

Release 1.5's metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 wired the lanes' link credit fix into three spares of the lane's island 06 (an OA21, a NOR2 and an AO21) on release 1.4's base layers, so 12 spare cells of the top's frame were used (run R18). Releases 1.6 and 1.7 lay the lanes out anew with the fix in their RTL and use no spare.

SRAM abstracts
--------------

The 22 SRAMs are the kit's abstract memories: 16 ``fakeram_256x128`` in the lanes, and two ``fakeram_256x64`` and four ``fakeregfile_128x64`` in the descriptor partition. The kit gives them a LEF and a typical Liberty view only, and no layout. The following rests on them.

* Timing. Every path that starts or ends at an SRAM is timed on the typical view at both corners, with a 10% derate. In flat timing of run R20 none of the 100 worst setup paths at SS or at FF starts or ends at an SRAM, but the latest clock arrival at SS is at an SRAM pin. These figures are estimates.
* Power and drop. The SRAMs are counted from their typical Liberty and the specification's 2.5 mW per ``fakeram_256x128`` and 1.5 mW per other SRAM, so the power and every drop figure above are estimates.
* Layout. The SRAM cells are empty in the partitions' GDS, and DRC and LVS took them as their LEF pins. The chip's memories must replace them, and timing, drop, DRC and LVS must then be run again with their views.
* Simulation. The behavioural model of ``fakeregfile_128x64`` is our own, written from the pins of its LEF, because the kit's model has other ports.

Not run
-------

* Timing with SRAM views other than the typical one, which the kit does not have.
* A capture mode (``scan_en`` at 0 with ``test_mode`` at 1), which no constraint covers, and test pattern generation.
* The DRC deck on the whole die. It ran on 200 of the top's 1,000 windows and on 36 of the 133 windows of each partition (sign-off of run R20), and the 91,859 markers at the top that fall in 15 rules that stock blocks also break were not judged.
* Device-level LVS. The kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins, and at the top to the partitions' pins.
* Antenna checks. The kit has no antenna rules, and the islands hold no diode cell, so the new wires of a metal-only change will not be checked for antenna either.
* Decap, fill and tap cells in the power and drop analysis, since the kit's Liberty has no decap cells. The decap leakage comes from our own DC simulation instead (see Power).
* Dynamic drop and electromigration. Only the static drop was analysed, on activity from a simulation without cell delays, so glitch power is left out.
* A fanout check, since neither Liberty nor the constraints set a fanout limit.
* A check of the hand-off views in a tile, or by sign-off (see the hand-off above).
* An abutment check of RXU's GDS against the tile.

These notes were written from the reports of the whole sign-off runs, the flat reports, the clock trunk's log, the routed DEFs and the partitions' abstracts and slow views, the floorplan, spare, decap, scan coverage, scan shift and GDS extent reports and the stitched chain lists of run R20, and from the clock budget file. The pin tables were generated again by ``scripts/pin_map_table.py`` from the routed DEF of run R20 and came out unchanged. The clock pins of a leaf net, the M1 wires and the distance of the top's islands from registers on ``clk`` were counted in the routed DEFs directly, since no report gives them. The hand-off of the release run was read for its file count, its spare-frame check and its manifest only.

Open items
----------

=========================================================== ===============================================================================================
Item                                                        State
=========================================================== ===============================================================================================
partition clock pins against their budgets in flat timing   Closed in runs R10, R12, R16, R17, R18, R19 and R20. Every pin lies within 25 ps of its budget at SS and FF, early and late arrival alike. The farthest in run R20 is ``u_lane2`` at SS, 17.4 ps early (see Clocks).
the top's own cells                                         Closed. The target is now the planned size (the RXU plan, section Planned cell counts), 17,900 cells, within 1.1 times. The top's synthesis gives 17,876 cells (0.999 times) in runs R10, R12, R16, R17, R19 and R20.
two protocol-model counterexamples                          Closed. The early enable and the resend cases (the RXU protocol models document, section Testbench cases, cases 5 and 8) stand in the second parts of the testbench's ``ring`` and ``errors`` runs, and their rows have left ``signoff/pending``. Every sign-off run of run R12 read the testbench with them.
shapes past the outline                                     Closed in run R12, and again in runs R16, R17, R19 and R20. In release 1.0 the top's GDS reached 0.023 um past the north and south edges, with the M5 strap ends and their via pads, the edge rows' gate cuts and the M1 and M2 rails. Every level's rows stop 0.54 um short of those edges, and ``make gds-extent`` reads every level's GDS inside its outline on all four edges (runs R16, R17, R19 and R20). In runs R17 and R18 the release call also checked each level's GDS against its own LEF in the hand-off, and both passed. No abutment check against the tile was run.
the lane's sign-off on release 1.3's sources                Closed in run R16. The top's whole run failed its ``levels`` check alone, because it ran before the lane's run on release 1.3's sources. The lane's run then gave SIGNOFF PASS, ``levels`` passed on its own, and the release run from a fresh clone gave SIGNOFF PASS at every level.
metal-only changes                                          Closed in run R18 for the gates that release 1.5 used: its stage rewired three spares of the lane and routed only the changed nets, and sign-off, the GDS layer comparison and every project check passed. Releases 1.6 and 1.7 use no spare, and the stage is kept in ``eco/``, outside the build and CI, where it runs at commit ``61d499e``. A spare flop has not been used, so the clock and splice steps under Spare cells and metal-only changes are untried on a layout.
illegal packets hold the lane's staging reads               Closed in release 1.6 (the RXU design review, case J11). Only head flits and the flits of a legal packet claim a staging bank, so an illegal packet delays no other packet. In the testbench's ``rates`` run a 32-flit packet's last word is written 42 cycles after its head flit, alone and behind illegal packets of 35 to 42 and 63 flits (runs R19 and R20).
a one-cycle gap inside a packet                             Closed in release 1.7 (the RXU design review, case K2). The lane's write planning follows the read that issues, so with the scratchpad ready every packet's words are written in consecutive cycles when its flits came on time. The testbench's ``rates`` run checks it on single packets of every length, on pairs back to back and on random packets on four links at once (run R20).
spare flops at the top far from ``clk``                     Open. At the top, 50 of the 85 islands have no register on ``clk`` within 25 um, up to 159.4 um from one (run R20). A fix there that needs a register on ``clk`` must bring a clock wire of that length with a budget of its own, or go through the ECO stage.
the sender rule at the ports                                Open, a known weakness of the interface. A sender that sends a packet again while an earlier copy may still be in flight breaks the sender rule, and the late copy can overwrite the next lap's packet in the scratchpad (the RXU protocol models document, section Testbench cases, case 8). Outside RXU the breach shows only as a count on the copy's lane, read over the ring. Since release 1.2 every copy that overwrites a packet is counted under ``LAPPED``, but ``LAPPED`` also counts a copy that could have overwritten one and did not, so the count cannot tell the two apart (the RXU interface document, section Enable and disable). The testbench sees the overwrite only because its scoreboard watches the scratchpad. The item is not in ``signoff/pending``.
=========================================================== ===============================================================================================

``signoff/pending`` is empty. Release 1.7's whole sign-off runs (run R20) give SIGNOFF PASS at ``rxu_lane`` (28 checks), ``rxu_desc`` (28) and ``rxu_top`` (29, ``levels`` included), with setup at SS of +2.3, +5.7 and +30.4 ps and hold at FF of +4.5, +1.7 and +8.8 ps. They were made with ``--record``, so ``record`` was not judged. The release runs from a fresh clone of ``17a0cf2`` (run R20) give SIGNOFF PASS at the release bars at every level, with ``record`` judged against the whole runs' figures. Release 1.6's runs are recorded with run R19, release 1.5's with run R18, release 1.4's with run R17, and release 1.3's with run R16 and in the README.
