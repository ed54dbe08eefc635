R02: placement at IN_FLIGHT 48 with 20 and 24 chains
====================================================

The same flow as R01 with ``IN_FLIGHT`` at 48, the descriptor partition at 20 chains and the top at 24, after the reset synchronizer's test bypass was built from kit cells.

============== ============ ============ =========== ============
Level          Cells        WNS (ps)     Chains      Longest
============== ============ ============ =========== ============
``rxu_lane``   20,724       +48.4        16          338
``rxu_desc``   26,158       +39.4        20          302
``rxu_top``    18,686       -128.9       24          318
============== ============ ============ =========== ============

Both partitions pass the floorplan check, at 53.3% and 52.5% utilization. The top's outline came to 414.5 x 259.2 um. The placement report gives the top's worst path as

::

    [INFO LPN-0116] The worst path runs from scan_en to u_lane0/scan_en, with slack -128.934.

and all three ends that missed are ``scan_en`` at the lanes' pins. ``scan_en`` crosses the whole die from the west edge, and the flow's own mode (``SIGNOFF_MODE`` = flow) timed it at the main clock's period, since it leaves the test controls free so that their trees are built and shift paths get hold repair. In functional mode ``scan_en`` is held at 0, and in shift mode the clocks run at 10 ns, so the main period is the wrong bound for it. Hold at the lane's placement was -33 ps on scan inputs, before any clock tree.

Fix, applied in R03: in the flow's own mode the top's constraints bound the test controls by ``set_max_delay`` at the shift period, with the reason written above it.
