R06: the top on the routed partitions, stopped at global route
==============================================================

The top was placed on R04's and R05's routed views, and its clock tree and repair met timing with room at both corners (setup +166 ps at SS, hold +15.8 ps at FF after the tree). Global route then overflowed, and the flow stopped there::

    Total          9003629       1127916           12.53%             4 /  0 / 144
    [INFO GRT-9011] Tightest area (11.4, 256.5) (13.7, 259.2) um: 119% of what detailed routing can fill

Every overflowing edge is horizontal and lies between y = 240 and 259 um, that is in the 4.32 um band between the lanes' north edges and the die's north edge and in the lanes' topmost corridors. Above a partition the top has only the M6 corridors and M7, so east-west nets near the north edge crowd into that band, and the worst nets in the report are long chains of repair buffers. A global adjustment of 0.15 in place of the lanes' 0.25 brought the overflow from 176 to 144 tracks, which is not enough.

A trial in a separate build folder with ``TOP_NORTH_MARGIN`` at 8.64 um, set from the environment and not in the settings, routed globally with no overflow and met timing at both corners on extracted wires (setup +305 ps at SS, hold +56.9 ps at FF). Detailed routing then left 177 violations, and the flow failed the stage on them:

============================= ====== =======================================================
Violation                     Count  Where
============================= ====== =======================================================
cut spacing on V6 (VDD)       155    along the east edge of ``u_lane1`` and the edges of ``u_lane2`` and ``u_lane3``
short on M6 and M7            18     top signal wires against VDD at the west edge of ``u_lane3`` (x = 337.3 um)
metal spacing on M6           4      the same edges
============================= ====== =======================================================

The cut spacing faults are where an M7 VDD strap straddles a partition's edge. At ``u_lane1``'s east edge (x = 154.44 um) the routed DEF has three VDD via arrays between M6 and M7 only 0.05 um apart (x = 154.077, 154.126 and 154.175 um), two of them 66 nm wide and one 164 nm wide. That looks like one array for each piece of M6 under the strap, the lane's supply pin and the top's own strap, but we did not trace it further. The shorts are against supply shapes of the mirrored lanes at their west edges. Both come from the power grid and the partitions' abstracts at the top, and we did not change either. The north margin is a floorplan setting and moves the lanes down, so it was not changed in the flow either. This run did not reach GDS, and no sign-off check was run at the top.

============================= ================ ================
Top                           north margin     north margin
                              4.32 um          8.64 um (trial)
============================= ================ ================
Global route overflow         144 tracks       0
Setup at SS, routed (ps)      not routed       +304.7
Hold at FF, routed (ps)       not routed       +56.9
Router violations             not routed       177
============================= ================ ================
