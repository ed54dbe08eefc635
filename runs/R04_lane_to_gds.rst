R04: the lane from placement to GDS
===================================

The lane was taken from R02's placement through the clock tree, routing, fill and the GDS merge, with timing repaired at SS for setup and at SS and FF for hold, on the flow's own constraints (``SIGNOFF_MODE`` = flow). Three trials led to the flow as it stands. Each one was judged after the clock tree and again on extracted wires.

The first tree used LVT buffers up to ``BUFx12f``, clock wires estimated on M5 and a skew bound of 30 ps. It reached the registers at 207 to 216 ps at SS. Hold repair then stopped on 42 input-port endpoints with setup slack taken back::

    [INFO RSZ-9488] 42 endpoints that miss hold take setup slack, which setup repair has to win back.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.

These ports are given 667 ps (400 on the link) of the 888.9 ps cycle and may change 25 ps before the mean register edge, so a path from the pin to its register has a narrow window. Hold at FF needs about 55 ps of delay on it, which costs over twice that at SS, and the 5% derates on both clock paths take another 30 ps or so of the window at a latency of 210 ps. We changed two things. The tree is now built from SLVT buffers, which brought the latency to 171 to 187 ps, and hold repair may use SLVT cells only, since their delay changes least between FF and SS.

The third trial added a buffer at every input port, which sign-off's electrical check asks for (three inputs met logic directly in the second trial), and gave each SRAM a clock buffer of its own beside it. The lane's clock gate was also swapped to SLVT (R05 explains why). After detailed routing one round of repair runs on the extracted wires where a corner still misses, and it brought setup from -1.3 to +1.2 ps.

============================== ============== ============== ==============
Flow's figures (ps)            LVT tree       SLVT tree      final
============================== ============== ============== ==============
Tree latency at SS             207 to 216     171 to 187     171 to 176
Setup at SS after the tree     +0.1           +0.7           -0.3
Hold at FF after the tree      -7.6           +2.6           +3.8
Setup at SS, routed            -7.3           -3.7           +1.2
Hold at FF, routed             -9.1           +4.9           +4.7
============================== ============== ============== ==============

The first trial's routed figures are from global routes, because its extraction did not reach the timer. The final layout has no overflow at global route, no router violations, 0 antenna violations (ASAP7's LEF has no antenna rules, so that check counts nothing here) and 3,873 um2 of standard cells (9,491 um2 with the SRAMs). With derates, registers are clocked at 147 to 181 ps at SS and 96 to 121 ps at FF, and the SRAMs' pins fall inside those ranges. That is about 80 ps under the plan's budget of 260 ps from the lane's clock pin at SS. No M6 shape of the lane lies in the top's corridors, which we checked once by hand on the GDS, outside the flow.

Sign-off's slack, electrical and clocks checks on the routed lane (``--only slack,electrical,clocks``) all passed:

=============================== ==========
Figure                          Value
=============================== ==========
setup slack, func, SS           +0.3 ps
hold slack, func, FF            +2.8 ps
hold slack, func, SS            +30.3 ps
mean clock arrival, SS          163.6 ps
clock skew                      8.8 ps
port skew                       3.6 ps
clock slew                      32.7 ps
=============================== ==========

The run still ended in FAIL, only because the pending rows for slack, electrical and clocks now have nothing under them. Setup and hold at the ports are met by under 5 ps, so a small change in the lane can break them again. DRC, LVS, power, IR drop and the rest of sign-off were not run.
