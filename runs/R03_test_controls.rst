R03: the top with its test controls timed to the shift period
=============================================================

R02's top missed only on ``scan_en``'s wire to the far lanes. With the test controls bound at the 10 ns shift period in the flow's own mode, the same placement met with 70.7 ps to spare at the slow corner, and the floorplan check passed (24 chains of at most 318 flops, 2,594 pins on their sides).

=========== =========== ===========
Run         WNS (ps)    Ends missed
=========== =========== ===========
R02         -128.9      3
R03         +70.7       0
=========== =========== ===========

Not checked here: the partitions' paths as the top sees them, since the partitions' timing views come from their placements with ideal clocks, and hold, since no tree is built yet.
