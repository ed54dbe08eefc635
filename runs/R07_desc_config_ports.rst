R07: the descriptor partition with its configuration pin registers loaded every cycle
====================================================================================

R05 left the routed partition 15.0 ps short at SS (TNS -369 ps), every miss on a ``cfg_req_*`` port, because ``cfg_req_valid`` enabled 81 pin registers and the budgets left no window between setup and hold on them. The RTL now loads those pin registers every cycle and holds the request in a second set of registers loaded on the registered request pulse.

The first layout of the new RTL stopped at global route, 3 tracks over in one spot of about 2 x 2 um at the north edge where the configuration pins enter::

    Error: route.tcl, 23 route: global route overflows by 3 tracks, see build/rxu_desc/7_route.congestion
    comment: capacity:32 usage:34 congestion:2

The congested nets are ``cfg_req_addr`` and their buffers. With the partition's routing adjustment at 0.15, the value the top uses, global route had no overflow and detailed routing left no violation.

================================ ============ ============
Flow's figures, routed           R05          R07
================================ ============ ============
setup at SS (ps)                 -15.0        -6.9
TNS at SS (ps)                   -369.3       -52.5
hold at FF (ps)                  -0.6         +1.4
hold at SS (ps)                  +15.2        +28.5
overflow, router violations      0, 0         0, 0
================================ ============ ============

The misses that remain are on ``done_tag`` and ``done_seq``, from the pin to its register: the port's reference register is clocked at 166 ps and the pin register 24 ps earlier, so hold at FF needs about 100 ps of buffers, which setup at SS then lacks by up to 6.9 ps. Placing the completion pin registers on the same leaf as their reference, or an ECO that trades the hold buffers for a later clock at those registers, are the next steps. Not run here: the flat timing with the top, since the top is not routed.
