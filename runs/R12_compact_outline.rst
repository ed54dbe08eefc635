R12: the compact outline, every shape inside it
===============================================

This run lays out the outline that the plan derives in Floorplan, Compact outline: the descriptor partition at the lanes' height, all five partitions in one row at one height, and a top of 390.744 x 244.080 um (95,373 um2) under the specification's new limit of 96,000 um2. The RTL is unchanged. Every level was built from synthesis on 8 threads (the descriptor partition on 6, which does not change a partition's result), and each level's whole sign-off run reads the testbench as it stands, with the protocol-model cases 5 and 8.

Floorplans tried
----------------

**Descriptor partition at 187.92 um.** ``PARTITION_HEIGHT`` sets the height, and the width follows from the area: 1,108 sites, 59.832 um. Its SRAM columns are 113.5 um high, so the logic gets about 37 um of full-width rows at each end. It placed at 52.8% against 52%.

**Top.** With the descriptor partition at the lanes' height the strip above it goes (``TOP_STRIP`` = 0), and the centre column is its own width. The rules of ``flow/top_outline.tcl`` then give the plan's figures exactly: margins of 10.8 um, channels of 11.016 um, all partitions at y = 47.488 um and a band of 47.488 um below them. This one floorplan was judged at global route and was not changed:

::

    [INFO GRT-9038] Overflow of the first routes: 45367 tracks on 17984 gcell edges, 14732 edges short of tracks.
    [INFO GRT-9038] Overflow: 366 tracks on 365 gcell edges, 1 edges short of tracks.
    ...
    Total          7769915        940971           12.11%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (151.6, 233.7) (153.9, 236.0) um: 112% of what detailed routing can fill; 0.3% of the die is above 100%.

The tightest spot is the north end of the channel between ``u_lane1`` and ``u_desc``, where the credit-message output and the clock entry now sit. The routed wires cross the middle of the band (x = 195.4 um, below the partitions) on 1,340 nets, 56% of the M4 tracks and 53% of the M6 tracks, and about 1,200 nets at x = 160 and 230 um. The plan's estimate of 1,100 nets counted the FIFO heads alone. The smaller outline of about 88,800 um2 that the plan works out was not laid out.

Boundary
--------

Every level's rows now stop 0.54 um short of its north and south edges (``CORE_INSET_Y``). The first build with the inset stopped in the descriptor partition's detailed route with five shorts between east-edge pins and supply straps::

    violation type: Short
        srcs: net:done_tag[21] net:VDD
        bbox = (59.5090, 12.9280) - (59.5200, 12.9600) on Layer M6

The pin generator had kept the pins clear of the M6 straps at offsets counted from the outline and taken as the strap's lower edge, where the power grid counts them from the core and takes them as the centre line. With the inset the straps moved 0.54 um and the pins landed on them. ``flow/gen_pins.py`` now places the straps as the grid does, and for the top it adds the partitions' height modulo the strap pitch, as ``flow/pdn.tcl`` does. The new ``make gds-extent`` then read every GDS inside its outline::

    gds-extent: rxu_top outline 0.000 0.000 390.744 244.080 um (final.def), shapes 0.000 0.000 390.744 244.080 um (final.gds)
    gds-extent: PASS rxu_top north edge

Setup ECO
---------

After its extracted repair rounds the descriptor partition stayed at -2.9 ps of setup at SS, on the ``done_tag`` and ``done_seq`` inputs from the lanes, with hold at FF of 3 to 5 ps on the same endpoints. Setup repair shortened the hold buffers and hold repair put them back, round after round. Swapping one buffer of such a chain for another drive or threshold voltage moves its SS delay three to five times as far as its FF delay (``input3016`` from RVT to LVT: +8.1 ps of setup, -2.2 ps of hold). The new stage ``flow/eco.tcl`` does that on the routed database: 41 swaps in the descriptor partition, 2 in the lane and none in the top, followed by legalization and detailed route.

============ ======================= =======================
Level        After the repair rounds After the ECO
============ ======================= =======================
``rxu_lane`` +3.3 ps SS, +5.2 ps FF  +5.1 ps SS, +5.2 ps FF
``rxu_desc`` -2.9 ps SS, +3.0 ps FF  +0.9 ps SS, +3.0 ps FF
============ ======================= =======================

One endpoint (``done_valid_pin[1]``, +0.9 ps in the flow) has a logic gate in its input path, which the ECO does not walk through. Sign-off read the descriptor partition at +4.7 ps of setup at SS and +2.7 ps of hold at FF.

Clock
-----

``make clock-budgets`` measured the new partitions' mean register arrival: 149.2 ps at SS and 99.0 ps at FF in a lane, 163.9 ps and 110.2 ps in the descriptor partition, whose taller tree is now the deeper one. The budgets follow from the unchanged flat targets (375 ps and 242 ps). The trunk retuned itself to them in three rounds, with 6 to 11 delay stages a branch and 6 stages ahead of the south tap. Flat timing (``make flat-timing``):

=========== ========= ====================== ========= ======================
Pin         Budget SS Flat SS, early to late Budget FF Flat FF, early to late
=========== ========= ====================== ========= ======================
``u_lane0`` 225.8     211.5 to 239.8         143.0     132.8 to 149.6
``u_lane1`` 225.8     209.9 to 239.1         143.0     130.8 to 147.7
``u_lane2`` 225.8     207.4 to 236.3         143.0     129.4 to 146.1
``u_lane3`` 225.8     208.8 to 236.7         143.0     130.9 to 147.5
``u_desc``  211.1     190.5 to 217.7         131.8     118.5 to 134.1
=========== ========= ====================== ========= ======================

The farthest is ``u_desc``'s early arrival at SS, 20.6 ps from its budget, inside the 25 ps window. Insertion delay is at most 421.1 ps at SS (an SRAM pin, an estimate) and 278.8 ps at FF, and flat skew 33.2 ps at SS and 28.1 ps at FF.

Before and after
----------------

Release 1.0 figures are those of runs R08 (partitions) and R10 (top).

=============================== ==================== ====================
Figure                          Release 1.0          R12
=============================== ==================== ====================
Top outline                     414.936 x 259.200 um 390.744 x 244.080 um
Top area                        107,551 um2          95,373 um2
Descriptor partition            84.024 x 133.920 um  59.832 x 187.920 um
Row width                       414.936 um           390.744 um
Band below the lanes            62.6 um              47.5 um
Top's own cells, placed         11.9% of the area    16.7% of the area
                                outside partitions   outside partitions
Band, nets at the middle cut    not measured         1,340 (56% of M4)
Top wire length (sign-off)      604,838 um           547,609 um
Top power (sign-off)            190.8 mW             190.4 mW
Setup at SS (sign-off)          lane +6.0, desc      lane +4.7, desc
                                +3.0, top +17.0 ps   +4.7, top +29.9 ps
Hold at FF (sign-off)           lane +2.0, desc      lane +2.1, desc
                                +2.2, top +10.2 ps   +2.7, top +3.5 ps
Flat setup SS, hold FF          +11.3, +9.9 ps       +24.9, +4.7 ps
Global route overflow           0                    0
Router violations               0                    0
Clock pins, farthest from       19.8 ps              20.6 ps
budget
Top hold buffers (area)         4.0%                 7.3%
GDS past the outline            0.023 um             none
=============================== ==================== ====================

Sign-off
--------

Whole runs: ``rxu_lane`` and ``rxu_desc`` SIGNOFF PASS (29 checks each), ``rxu_top`` SIGNOFF PASS (30 checks). The excerpts are ``runs/signoff_NAME.txt``. The top's first whole run started while the lane's recording run below had emptied its folder, so its ``levels`` check found no run of the lane and failed, and its power left the lanes out. A run of the ``power`` and ``levels`` checks alone passed both and recorded the power, and the whole run was then made again. A second whole run of each level with ``--record`` wrote its figures to ``runs/signoff.csv``. The project's own checks on this build passed: the clock-budget check, flat timing, the scan shift simulation of every chain, the reset simulation of the RTL and of the three netlists (36 of 36 outputs known), the target checks and the GDS extent check.

The release bars and a build from a fresh clone are run R13. No abutment check of the GDS against a tile was run.
