R09: the top to GDS, and flat timing across both levels
=======================================================

The top was laid out on R08's routed partitions. It routed with no router violation and was merged into a GDS with the partitions'. Getting there took four changes, each found in a run of this series.

Power grid at the partitions' edges
-----------------------------------

R06's trial had left 155 V6 cut-spacing faults where an M7 strap pair straddled a partition's edge. The pairs now go in the middle of the widest gap between the partitions' edges modulo the 10.8 um pitch, and the stage fails if one lands within 1 um of an edge::

    pdn: M7 straps from 7.312 um every 10.8 um, 2.492 um clear of the partitions' edges

The first run with that rule left 3,840 V6 faults, 32 at every strap. The top's own M6 straps ran at heights counted from the die's edge, so over each partition they crossed its corridors, where the abstract leaves M6 open, and pdngen joined M7 to the 48 nm slivers left there::

    violation type: Cut Spacing
        srcs: net:VSS
        bbox = (93.5260, 69.4960) - (93.5580, 69.5040) on Layer V6

The top's M6 straps now run at the partitions' strap heights (the partitions' corridors all lie at one height modulo 11.52 um, which the stage checks), and the router reports no violation.

North band and routing adjustment
---------------------------------

The lanes stand 8.64 um below the north edge, the margin that R06's trial routed with. At the routing adjustment of 0.15 one M4 edge in the crossbar band then stayed one track over its adjusted capacity, with free tracks under it::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

At 0.10 global route has no overflow and detailed routing leaves no violation.

Slack of every path group
-------------------------

The flow had reported the slack of the first path group only, and the top's routed figure of +343.7 ps hid misses of up to 149 ps on the scan paths of the far lanes, which cross most of the die to the test pins on the west edge::

    final | 2931 | 8894 | 906 | 0 | 0 | -0.1% | -148.909 | -7818.1 | 89 | u_lane2/scan_in[12]
    [WARNING RSZ-0062] Unable to repair all setup violations.

Every scan port had been timed against both clocks with 200 ps outside, in both modes. Against the other clock a port's path is a crossing under the one-cycle bound, and in shift mode sign-off found the far lanes' chains up to 161 ps over it::

    fail output_setup/shift/SS: -0.16108 ns (at least 0), u_lane2/scan_out[13] to scan_out[45]; 68 of 1350 endpoints miss

The stitching now gives the clock with the most flops the first ports, so the ring node's chain is always 107, and the floorplan check fails a chain on the other clock. Each scan port is timed on its own chain's clock only: 200 ps outside in shift mode and 20 ps in functional mode, where the ports carry nothing. A budget of 0 ps, tried first, is refused by sign-off's constraint check, which wants a maximum above zero. The repair's own area-for-timing trade-off, tried at three settings on copies of the placed top with the old budgets, left the worst path at -36, -121 and -115 ps with no trend, so it was not used.

Outline
-------

The height was the width over 1.6 rounded up to the 2.16 um macro pitch, which gave 414.936 x 261.360 um (1.5876:1) once the descriptor partition had widened. It is now rounded to the nearest pitch: 414.936 x 259.200 um (1.6008:1). ``scripts/check_floorplan.py`` now holds the outline to 1.6:1 within 1% and the channels to 12 um.

Sign-off at the top
-------------------

The first whole runs at the top failed in four checks, each fixed in turn:

================ ============================================================== ===============================================
Check            Failure                                                        Fix
================ ============================================================== ===============================================
lvs              the mirrored lanes a whole width west of their places in the   the GDS merge gives the partitions' LEFs by full
                 GDS                                                            path and checks each partition's place
gatesim          every run stopped at time 0 on the descriptor FIFO's overflow  the check waits for the first reset
                 check, with the registers started at random values
sdc              scan ports with a budget of 0 ps (the check wants a maximum    20 ps in functional mode, 200 ps in shift mode,
                 above zero)                                                    each port on its own chain's clock
routing          2,694 Lef58EolKeepOut markers on M5 and M6, two at each        the abstract moves a partition's own wires that
                 partition pin that the top reaches                             overlap a pin from its obstructions into the pin
levels           the partitions' runs had judged GDS files with other time      the GDS is written without time stamps, and the
                 stamps                                                         partitions' runs are repeated
================ ============================================================== ===============================================

The end-of-line markers were real to the checker but not to the layout. The abstract kept the partition's own wire from a pin inward as an obstruction, with no net, so the top's wire that ends on the pin met it inside its end-of-line keep-out::

    Lef58EolKeepOut/M5: _07545_ and inst:u_desc at 216.336 230.827 um

The layout tool's router does not check that rule, so it reported no violation. 698 shapes in the lane's abstract and 632 in the descriptor partition's moved into their pins.

Results
-------

======================================== ==================== ====================
Top                                      R06 (global route)   R09
======================================== ==================== ====================
Outline (um)                             414.504 x 259.200    414.936 x 259.200
Global route overflow                    144 tracks           0
Router violations                        not routed           0
Flow's setup at SS, all groups (ps)      not routed           +51.6
Flow's hold at FF (ps)                   not routed           +9.7
Flat setup at SS (ps)                    not run              +24.9
Flat hold at FF (ps)                     not run              +9.7
Flat insertion, latest, SS / FF (ps)     not run              339.6 / 222.7
Flat skew, SS / FF (ps)                  not run              52.4 / 39.7
Partition clock pins, SS / FF (ps)       not run              117.0 to 157.4 / 73.1 to 98.4
======================================== ==================== ====================

The flat figures come from ``make flat-timing``, which reads the three routed netlists with each instance's SPEF by ``-path`` and the top's own, one corner a run, on the top's functional constraints. The latest arrival at SS is at an SRAM clock pin (``u_desc/u_head1.u_ram/rclk``), so that figure is an estimate on the SRAM's typical view. The flat check fails on the partition clock pins. Their budgets of 97 ps at SS and 61 ps at FF were set from the first routed top of this run, in which the pins arrived at 83 to 111 ps and 50 to 72 ps. The final top's tree is deeper, with its own registers up to 361 ps at SS against 317 ps, and the tree builder balances each partition pin against the partition's latency from its timing view, so the pins came out 20 to 60 ps late. A tree with a 10 ps skew limit, tried on a copy, put them at the same place. The top's tree therefore needs a trunk of its own that holds the partition pins to their budgets, and that was not built here.

The whole sign-off run of the top then gives SIGNOFF PASS with 29 checks: setup +57.9 ps at SS and hold +8.8 ps at FF on the partitions' timing views, static drop 0.76% on VDD and 0.93% on VSS against 1%, and 28 of 30 and 17 of 20 mutants caught. The partitions' repeated runs give SIGNOFF PASS on the GDS files that the top's levels check reads. Excerpts of the three runs are in ``runs/signoff_rxu_top.txt``, ``runs/signoff_rxu_lane.txt`` and ``runs/signoff_rxu_desc.txt``. Not run: sign-off with ``--release``.
