R15: release 1.2, one make signoff and one make handoff from a fresh clone
==========================================================================

Two changes came before the release call. The partition's timing views of release 1.2 now carry a limit on the output loads, because the minimum period that release 1.1's view states was worked out at loads the partition cannot drive. And the testbench patch of release 1.2 answers four of the survivors of the partition's mutant draw with better tests. A fresh clone of commit ``aa94b98`` was then built and signed off with the release bars, and packed for integration, with an empty home folder and nothing from an earlier build::

    make signoff THREADS=8 SIGNOFF_CORES=12 SIGNOFF_ARGS=--release
    make handoff THREADS=4

Both calls ended with exit 0. ``make signoff`` took 85 minutes (06:52 to 08:17 UTC), nearly all of it in the five sign-off runs, one after the other, and ``make handoff`` took 49 seconds. The layouts that the clone rebuilt are those of the working build: ``make eco-base-check`` found the SHA-256 of every level's ``final.def`` and ``final.gds`` equal to run R13's, and the ECO's ``final.def``, ``final.gds`` and ``final.odb``, the partition's abstract and slow view and the top's merged GDS have the same SHA-256 as in the working build.

The minimum period of the partition's view
------------------------------------------

The top's sign-off of release 1.1 and of run R14 read ``u_desc/clk`` 0.004 ps inside its minimum period at SS (``timing/func/SS/min_period.rpt``)::

    u_desc/clk                              0.888900    0.888896    0.000004 (MET)

The figure is the ``minimum_period`` group of the partition's slow view. The view is written from the routed partition with the partition's own constraints, whose ``set_load`` of 10 fF the view writer does not use. Without a limit on the design, it takes each output's driver limit as that output's limit (``max_capacitance : 92.16`` on ``scan_out[0]``), and it works out the minimum period with every output at that load. The net of ``scan_out[0]`` also feeds the tag unit's idle logic, and at 92 fF that path does not fit in the period. A view that allows a load at which the partition misses its clock is at fault, so release 1.2's views add ``set_max_capacitance 20`` on the design (``constraints/rxu_desc_eco_views.sdc``, read only by the ECO's view rule in ``mk/eco.mk``). The limit is twice the constraints' load and well above the top's nets on those pins, the largest of which had 9.7 fF of wire in R14's extraction. The tables keep their load indices up to 92.16 fF, so every arc is as before, and a few entries differ by 0.01 ps.

=============================== ======================= =======================
Figure                          Release 1.1 view (R12)  Release 1.2 view (R15)
=============================== ======================= =======================
``max_capacitance`` of outputs  46.08 to 92.16 fF       20 fF
minimum period at SS            888.896 ps              877.042 ps
minimum period at FF            553.925 ps              560.137 ps
``u_desc/clk`` slack at the top 0.004 ps (R13, R14)     11.858 ps
worst load on a ``u_desc`` pin  no lower limit to meet  13.53 fF on ``scan_out[3]``, 6.47 fF of slack
=============================== ======================= =======================

R14's view of the ECO stated the same 888.896 ps at SS. A whole run of ``rxu_top_eco`` on the new views (before the testbench change) gave SIGNOFF PASS, 29 checks, with setup +29.9 ps at SS, hold +3.5 ps at FF and 190.41 mW, the figures of R14. Release 1.1's views keep the old figure, since release 1.1's top was signed off on them.

Mutant survivors of release 1.2
-------------------------------

The partition's draw on release 1.2's RTL caught 29 of 30 and 15 of 20 in R14. Four survivors showed behaviour that no run exercised, and release 1.2's testbench patch now checks each class in an existing run (``runs/mutants.rst``, Release 1.2): every tag enabled again while a packet of its old generation is open (``review``), pending posts of single tags and pairs (``posts``), the completion pick after each lane as the last one taken (``ooo``), and ``BEHIND`` at lags of every power of two (``retries``). Each new check fails on its planted bad expectation in the four-state simulator, with the 18 older ones. The two survivors left, a counter's saturation at 2^32 events and a register loaded in cycles whose every reader is gated, cannot be caught at the ports.

Sign-off
--------

============== ================================================================= ===================
Level          Verdict                                                           Excerpt
============== ================================================================= ===================
lane           SIGNOFF PASS rxu_lane: 29 passed; N/A frozen, antenna, rebuilt,   as R13, ``runs/signoff_release_rxu_lane.txt``
               levels, faults
desc, 1.1      SIGNOFF PASS rxu_desc: 29 passed; N/A frozen, antenna, rebuilt,   as R13, ``runs/signoff_release_rxu_desc.txt``
               levels, faults
top, 1.1       SIGNOFF PASS rxu_top: 30 passed; N/A frozen, antenna, rebuilt,    as R13, ``runs/signoff_release_rxu_top.txt``
               faults
desc, 1.2      SIGNOFF PASS rxu_desc_eco: 30 passed; N/A antenna, rebuilt,       ``runs/signoff_release_rxu_desc_eco.txt``
               levels, faults
top, 1.2       SIGNOFF PASS rxu_top_eco: 30 passed; N/A frozen, antenna,         ``runs/signoff_release_rxu_top_eco.txt``
               rebuilt, faults
============== ================================================================= ===================

Every release bar passed, nothing was open, and each level's ``record`` check found its figures within 2% of ``runs/signoff.csv``. The ``[frozen]`` check of ``rxu_desc_eco`` found no change of placement, pins, pin order or outline against release 1.1 beyond its ``except`` list, and every name on that list matched a change.

============================ =============== =============== =============== =============== ==========
Level                        Setup SS        Setup FF        Hold SS         Hold FF         Power
============================ =============== =============== =============== =============== ==========
``rxu_lane``                 +4.7 ps         +85.2 ps        +30.7 ps        +2.1 ps         33.59 mW
``rxu_desc`` (1.1)           +4.7 ps         +83.3 ps        +26.5 ps        +2.7 ps         47.67 mW
``rxu_top`` (1.1)            +29.9 ps        +195.8 ps       +30.5 ps        +3.5 ps         190.41 mW
``rxu_desc_eco`` (1.2)       +3.4 ps         +82.4 ps        +26.5 ps        +2.6 ps         47.71 mW
``rxu_top_eco`` (1.2)        +29.9 ps        +195.8 ps       +30.5 ps        +3.5 ps         190.41 mW
============================ =============== =============== =============== =============== ==========

=========================== =============== ===============
Figure of ``rxu_desc_eco``  R14             R15
=========================== =============== ===============
``cells_added``             1,066           1,066
``cells_removed``           5               5
``cells_resized``           4               4
``cells_moved``             0               0
``nets_rerouted``           1,416           1,416
lines, branches covered     99.6%, 97.7%    99.6%, 97.7%
mutants, all                29 of 30        29 of 30
mutants, control            15 of 20        19 of 20
=========================== =============== ===============

The top's draw on release 1.2 caught 28 of 30 and 17 of 20, with the five survivors of release 1.1's draw (``runs/mutants.rst``).

The project's own checks
------------------------

The same call ran the project's checks on both builds. On release 1.1's they gave the figures of R13. On release 1.2's (``make eco-checks``)::

    PASS setup SS: worst 12.14 ps from u_desc/cfg_addr_pin[3]$_DFFE_PP_/QN to u_desc/u_cfg.response_data[2]$_DFFE_PP_/D, TNS 0.00 ps
    PASS hold FF: worst 4.72 ps from g_fifo[2].u_fifo.g_entry[2].data[62]$_DFF_P_/QN to g_fifo[2].u_fifo.g_entry[1].data[145]$_DFF_P_/SI, TNS 0.00 ps
    PASS insertion clk SS: latest 440.30 ps at u_desc/u_errors.g_lapped[1].value[12]$_SDFFE_PP0P_/CLK, at most 595
    PASS skew clk SS: 52.37 ps, from 387.93 ps at g_slice[1].u_slice.u_stage.out_data[206]$_DFFE_PP_/CLK, at most 100
    PASS clock pin u_desc SS: early 190.51 ps, late 217.70 ps, budget 211.1 ps, 20.59 ps off (at most 25)
    PASS clock pin u_desc FF: early 118.53 ps, late 134.08 ps, budget 131.8 ps, 13.27 ps off (at most 25)
    flat-timing: 0 failed
    scan_shift rxu_desc: PASS (20 of 20 chains pass)
    reset_xcheck rxu_top: PASS (36 of 36 outputs known)
    check-targets: 0 failed or could not run
    base: PASS, 7 files compared

The flat figures are those of R14 (``runs/flat_timing_eco.txt``). The reset simulation now reads release 1.2's RTL with release 1.2's netlists. The base check noted the partition's abstract with the same pins and 13 M6 blockages gone and 26 new, outside the corridors, besides shapes on the threshold-voltage layers. The top's sign-off on the merged GDS judged them.

Hand-off
--------

``make handoff`` now packs release 1.2 from the ECO's build folder (``make handoff-1.1`` packs release 1.1). It wrote 83 files, 506 MB, with the manifest naming commit ``aa94b98``. Every check of the hand-off passed: each level's GDS inside the outline of its own LEF, the top's LEF read back with no error or warning and every pin on its side, and each SDC copy resolving as the committed SDC. Its partition GDS and top GDS have the SHA-256 of the ECO's, and its slow view of the partition states the new minimum period of 877.042 ps.

Not checked, or open
--------------------

* The 133 new registers are not on a scan chain.
* The utilization at placement of release 1.2's partition is estimated only (about 54.1% against 52% within 2%, R14).
* The top was not laid out again on the new abstract. Its layout is release 1.1's, signed off with the new partition's GDS and views.
* No whole run without ``--release`` was made on the final testbench patch. The release runs above are whole runs with the release bars.

