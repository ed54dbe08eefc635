R11: release 1.0, one make signoff and one make handoff from a fresh clone
==========================================================================

A fresh clone of commit ``8a58224`` was built and signed off with the release bars, then packed for integration, with an empty home folder and nothing from an earlier build::

    make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
    make handoff THREADS=4

Both calls ended with exit 0. The layouts that the clone rebuilt are byte for byte those of runs R08 (partitions) and R10 (top) in the working build: ``final.def``, ``final.gds`` and ``final.odb`` of all three levels have the same SHA-256.

Times
-----

========================================== ============ =========
Step                                       Ended (UTC)  Took
========================================== ============ =========
synthesis to GDS and views, all levels     04:14:26     3 min 5 s
sign-off of ``rxu_lane``, ``--release``    04:23:14     8 min 44 s
sign-off of ``rxu_desc``, ``--release``    04:31:39     8 min 25 s
sign-off of ``rxu_top``, ``--release``     05:00:58     29 min 16 s
budget check, flat timing, scan shift,     05:01:49     51 s
reset simulations, target checks
``make handoff``                           05:02:23     34 s
========================================== ============ =========

The whole call started at 04:11:21 and took 51 min.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict (``--release``)
     - Setup SS / FF
     - Hold SS / FF
     - IR, worse rail
   * - ``rxu_lane``
     - SIGNOFF PASS, 29 checks
     - +6.0 / +87.0 ps
     - +32.4 / +2.0 ps
     - 0.57%
   * - ``rxu_desc``
     - SIGNOFF PASS, 29 checks
     - +3.0 / +88.1 ps
     - +26.6 / +2.2 ps
     - 0.46%
   * - ``rxu_top``
     - SIGNOFF PASS, 30 checks
     - +17.0 / +190.6 ps
     - +33.8 / +10.2 ps
     - 0.93%

Excerpts of the three runs are in ``runs/signoff_release_NAME.txt``. Every release bar passed, nothing was open, and each level's ``record`` check found its figures equal to those in ``runs/signoff.csv``. The mutants at the top were 28 of 30 and 17 of 20, as in the whole run of R10. The project's own checks in the same call::

    clock_budgets: PASS, /tmp/rel/main/constraints/clock_budgets.txt matches the measured arrivals
    flat-timing: 0 failed
    scan_shift rxu_lane: PASS (16 of 16 chains pass)
    scan_shift rxu_desc: PASS (20 of 20 chains pass)
    scan_shift rxu_top: PASS (24 of 24 chains pass)
    reset_xcheck rxu_top: PASS (36 of 36 outputs known)
    check-targets: 0 failed or could not run

Flat timing gave the figures of run R10 to the hundredth of a ps: setup +11.32 ps at SS, hold +9.93 ps at FF, latest arrival 450.67 ps at SS (an SRAM pin, an estimate) and 285.94 ps at FF, skew 58.68 ps and 35.37 ps, and every partition clock pin within 25 ps of its budget.

Hand-off
--------

``make handoff`` packed 80 files (550 MB) into ``build/handoff/``, and its manifest names commit ``8a58224`` with a clean tree. Every product has the SHA-256 of the working build's hand-off of ``runs/handoff.rst``, except the two flat clock reports, whose only difference is the absolute path of the budgets file on their seventh line.

Differences from the README
---------------------------

None in any figure. The commits after ``8a58224`` change documents and records only.

Not run
-------

The partitions' whole runs without the release bars were not repeated in this call (they stand from run R08). No check of the hand-off views in a tile's own flow was run.
