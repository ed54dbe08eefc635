R01: first placement of every level
===================================

The first synthesis and placement of all three levels, with ``IN_FLIGHT`` at 32 and 16 scan chains at every level, at the slow corner with ideal clocks, scan flops and clock gates in. Its purpose was to count cells and to see whether the floorplans hold their utilization targets.

The lane placed at 53.9% of the core less its SRAMs and met timing with 49.5 ps to spare. The descriptor partition met with 44.3 ps, but its 16 chains came to 377 flops each against the limit of 400, which leaves no room for it to grow. The top failed the floorplan check on its chains: its 16 own chains had to hold 7,292 flops on ``clk`` and 252 on ``clk_ring``, 487 a chain.

The lane's size at three values of ``IN_FLIGHT`` decided the sizing parameter:

============= ============
IN_FLIGHT     Lane cells
============= ============
16            10,734
32            15,851
48            20,724
============= ============

Decisions: ``IN_FLIGHT`` = 48, which is nearest the estimate of 22,000 cells, 20 chains in the descriptor partition and 24 of its own at the top (``rxu_pkg``), which R02 applies. The top's worst path, ``scan_en`` from the west edge to ``u_lane3`` at -15.9 ps, was timed in the flow's own mode only, where the test controls are left free.
