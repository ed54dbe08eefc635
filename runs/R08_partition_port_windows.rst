R08: the partitions' port windows, and the lane's cut corridor
============================================================

R07 left the descriptor partition 8.2 ps short of setup at SS on its completion pins. The lane, routed again after its cut corridor was blocked up to the north edge, came out 9.3 ps short on its crossbar-accept pins, where R04 had met by 0.3 ps. Both misses are port paths from a pin into its pin register, and both have hold buffers for FF in front of the register.

The lane's worst path shows why. Its capture register was clocked 27 ps ahead of the port's reference register at SS and 22 ps behind it at FF::

    SS   reference u_context.alloc_req_seq[14]  167.2 ps   capture u_context.accept_valid[2]  140.4 ps
    FF   reference u_context.alloc_req_seq[14]   92.4 ps   capture u_context.accept_valid[2]  114.4 ps

The two registers hang on branches of the tree that scale differently between the corners, one with long wires and one with more cells. So the capture clock was early for setup at SS and late for hold at FF, and the hold buffers that FF needed cost about twice their FF delay at SS. The tree had been built to 30 ps of skew.

We tried the clock tree options on copies of the lane's and the descriptor partition's placed databases, each routed with the same route stage. A skew limit of 10 ps closed both partitions in the flow's own timing. Trees built without looking at the data paths, or with smaller sink clusters, helped one partition and not the other.

================================== ================ ================
Tree (flow's routed figures)       lane setup/hold  descriptor
================================== ================ ================
30 ps (before)                     -0.5 / +3.2      +2.1 / +2.0
10 ps                              +4.0 / +3.2      +5.0 / +3.1
30 ps, no timing                   +0.8 / +3.3      not run
10 ps, no timing                   not run          +2.2 / +3.9
10 ps, no timing, 20 um clusters   +5.7 / +3.1      +4.3 / +1.3
================================== ================ ================

The route stage now runs up to six rounds on the extracted wires while a corner misses. Each round removes hold buffers from paths short of setup, where hold at FF keeps its margin without them, then repairs setup and hold. In this run the descriptor partition's first two rounds removed 83 and 79 hold buffers, and the lane's 19 and 4. The lane runs all six rounds, since its hold at FF stays at +3.2 ps, under its margin of 5 ps. The stage's slack figure now takes the worst path of every path group. It had taken the first group's only, which hid the top's misses described in R09. A level's settings file now overrides the common one. Before, the first file to set a name won, so the partitions' skew limit had no effect in the first trial.

On the lane, sign-off read hold at FF 3.2 ps worse than the flow on a crossbar-accept port (0.0 ps against +3.2 ps), so the lane's routed hold margin is 5 ps.

=================================== ============== ===================
Routed, SS setup / FF hold (ps)     lane           descriptor
=================================== ============== ===================
R04 / R07, sign-off                 +0.3 / +2.8    -8.2 / +3.6
sign-off, hold margin 3 ps          +5.8 / 0.0     +3.0 / +2.2
flow, this run                      +5.0 / +3.2    +5.0 / +3.1
sign-off, this run                  +6.0 / +2.0    +3.0 / +2.2
=================================== ============== ===================

The lane's M6 corridors now leave the top 986 of 2,936 tracks (33.6%), where the cut corridor had been left to the partition (32.7%). The outlines did not change, except that the descriptor partition's netlist from the configuration-pin change of R07 widened it by 8 sites to 84.024 um. The whole sign-off runs of both partitions give SIGNOFF PASS (27 checks each), and their figures are recorded in ``runs/signoff.csv``, with excerpts in ``runs/signoff_rxu_lane.txt`` and ``runs/signoff_rxu_desc.txt``. Static drop is 0.57% (VDD) and 0.50% (VSS) in the lane and 0.43% and 0.46% in the descriptor partition, against 2%.
