R10: the top's clock trunk, built to planned clock-pin budgets
==============================================================

R09's top left the partition clock pins 20 to 60 ps after budgets of 97 ps (SS) and 61 ps (FF). Those budgets had been read off an earlier tree, and the tree builder, which balanced each pin against the partition's own latency from its timing view, put the pins wherever the deepest top register put them. This run sets the budgets first and builds a trunk of the top's own to them. The partitions are R08's routed databases, unchanged.

Budgets
-------

Each routed partition's mean register arrival was measured from its own pin, one corner a session (``flow/clock_arrival.tcl``, the same mean that the port budgets count from): 158.9 ps at SS and 109.8 ps at FF in a lane, 141.8 ps and 94.1 ps in the descriptor partition. A pin's budget is the flat target less that mean. The first targets (320 ps and 205 ps) came from R09's top, whose own registers had a mean of 310 ps and 198 ps. The trials below showed that the tree builder's tree under the south tap alone reaches 294 ps at SS and 189 ps at FF, so the targets were set at 375 ps and 242 ps, which leaves the top's registers a few delay stages to reach them and every lane branch at least five stages to trim:

============ ========= ========= ========= ========= ========= =========
Pin          Target SS Mean SS   Budget SS Target FF Mean FF   Budget FF
============ ========= ========= ========= ========= ========= =========
each lane    375       158.9     216.1     242       109.8     132.2
``u_desc``   375       141.8     233.2     242       94.1      147.9
============ ========= ========= ========= ========= ========= =========

Trials that decided the trunk
-----------------------------

All trials started from R09's placed top (``5_3_place.odb``) and ran the clock stage only, in about a minute each.

**Ideal clocks.** The branches were first tuned before the tree with the clocks still ideal. Ideal clocks carry no slew, so every stage looked faster than it is, and after the tree the pins came out 40 to 60 ps late. The tuning now sets the clocks propagated first.

**A root buffer ahead of ours.** With that fixed, the pins were still 10 ps late after the tree. The tree builder had put a root buffer of its own on the net from the port to the trunk's root::

    port net load clkbuf_0_clk BUFx12f_ASAP7_75t_SL

That net is now ``dont_touch`` with the trunk. The tap's net must stay free: held too, it got no tree, and 1,481 sinks hung on one buffer (6.8 ns of slew).

**Estimates.** On placement estimates from the wire values the top's registers read 367 ps at SS, and after routing and extraction they were at 335 ps. The top's registers then sat 40 ps ahead of the partitions', and flat timing failed setup on the inputs that the top's registers capture, counted from the flat mean edge, and skew::

    FAIL setup SS: worst -16.03 ps from rtr_cmsg_ready to u_cmsg.u_stage.out_data[60]$_DFFE_PP_/D, TNS -442.40 ps
    FAIL skew clk SS: 111.07 ps, from 340.68 ps at u_ring_main.cfg_req_addr[8]$_DFFE_PP_/CLK, at most 100

With the extraction rules loaded before the trunk's estimates, the top's mean read 333.3 ps against 335.3 ps extracted, and ``u_lane3`` 206.0 ps against 205.6 ps. The trunk is now tuned that way.

**South stages.** Five delay stages, chosen from the stage delay of a lane branch, put the top's registers at 366 ps, 9 ps short of the target, and flat setup still missed by 6.1 ps on ``spm1_ready``. A second round that takes the stage delay from the south chain itself chose six stages, which gave 380 ps at SS and 241 ps at FF, and flat timing passed.

The trunk as built
------------------

=========== ============ ============================== =========== ===========
Branch      Delay stages Last stage                     Repeaters   After route
=========== ============ ============================== =========== ===========
``u_lane0`` 5            ``BUFx4``                      4           216.8 / 133.7
``u_lane1`` 8            ``BUFx4f``                     3           214.0 / 130.6
``u_lane2`` 8            ``BUFx5``                      3           214.1 / 131.3
``u_lane3`` 6            ``BUFx4f``                     4           218.1 / 134.1
``u_desc``  13           ``BUFx4f``                     1           235.1 / 141.9
south       6            ``BUFx4f``                     2 and a tap 379.6 / 240.4
=========== ============ ============================== =========== ===========

The last column gives the middle of each pin's window at SS and FF in ps, and for the south branch the mean at the top's registers, from the route stage's report on extracted wires (``7_route.clock_pins``). The mirrored lanes differ by one stage in each pair, because legalization placed their stages differently, and the trim takes up the rest. The top routed with no overflow and no router violation, at +15.6 ps setup (SS) and +10.6 ps hold (FF) in the flow's own report.

Before and after
----------------

Flat timing (``make flat-timing``, each corner in a session of its own, three netlists with every level's extracted parasitics), partition clock pins early to late:

=========== ====================== ======================== ====================== ========================
Pin         R09 SS (budget 97)     R10 SS (budget)          R09 FF (budget 61)     R10 FF (budget)
=========== ====================== ======================== ====================== ========================
``u_lane0`` 137.9 to 157.4         200.2 to 227.1 (216.1)   86.7 to 98.4           126.4 to 142.5 (132.2)
``u_lane1`` 137.0 to 156.3         196.6 to 224.1 (216.1)   85.7 to 97.4           123.5 to 139.6 (132.2)
``u_lane2`` 134.0 to 152.7         196.9 to 224.2 (216.1)   85.6 to 97.2           124.2 to 140.2 (132.2)
``u_lane3`` 135.2 to 154.0         200.8 to 228.3 (216.1)   86.4 to 98.1           126.8 to 143.1 (132.2)
``u_desc``  117.0 to 133.1         213.4 to 244.1 (233.2)   73.1 to 82.8           132.7 to 150.3 (147.9)
=========== ====================== ======================== ====================== ========================

Every pin now lies within 25 ps of its budget, the worst being ``u_desc`` at SS, 19.8 ps early. The other flat figures:

=================================== ============ ============
Figure                              R09          R10
=================================== ============ ============
setup at SS                         +24.9 ps     +11.3 ps
hold at FF                          +9.7 ps      +9.9 ps
latest arrival, SS                  339.6 ps     450.7 ps
latest arrival, FF                  222.7 ps     285.9 ps
flat skew, SS and FF                52.4, 39.7   58.7, 35.4
=================================== ============ ============

The latest arrival at SS is an SRAM clock pin in ``u_desc`` and rests on its typical view (an estimate). Insertion rose by about 110 ps, because the partitions' registers and the top's now meet at 375 ps rather than the top's registers waiting for the partitions' latest ones, and it stays well under the 595 ps ceiling. The worst setup path is a scratchpad input into a crossbar slice::

    PASS setup SS: worst 11.32 ps from spm1_ready to g_slice[1].u_slice.u_stage.out_data[194]$_DFFE_PP_/D, TNS 0.00 ps
    PASS clock pin u_desc SS: early 213.38 ps, late 244.13 ps, budget 233.2 ps, 19.82 ps off (at most 25)

Not done
--------

No wire of the trunk is pre-routed, and the branches were tuned at the clock stage only. Routing moved no pin by more than 2 ps, so no ECO on the routed database was needed.
