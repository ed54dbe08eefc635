R13: release 1.1, one make signoff and one make handoff from a fresh clone
==========================================================================

A fresh clone of commit ``02afaa4`` was built and signed off with the release bars, then packed for integration, with an empty home folder and nothing from an earlier build::

    make signoff THREADS=8 SIGNOFF_CORES=8 SIGNOFF_ARGS=--release
    make handoff THREADS=4

Both calls ended with exit 0. The layouts that the clone rebuilt are byte for byte those of run R12 in the working build: ``final.def``, ``final.gds`` and ``final.odb`` of all three levels have the same SHA-256, although the working build ran the descriptor partition on 6 threads.

Times
-----

``make signoff`` took 58 minutes (20:28 to 21:26 UTC), nearly all of it in the three sign-off runs, one after the other. Synthesis and layout of all three levels took about 5 minutes. ``make handoff`` took 43 seconds.

Sign-off
--------

====== ================================================================= ===================
Level  Verdict                                                           Excerpt
====== ================================================================= ===================
lane   SIGNOFF PASS rxu_lane: 29 passed; N/A frozen, antenna, rebuilt,   ``runs/signoff_release_rxu_lane.txt``
       levels, faults
desc   SIGNOFF PASS rxu_desc: 29 passed; N/A frozen, antenna, rebuilt,   ``runs/signoff_release_rxu_desc.txt``
       levels, faults
top    SIGNOFF PASS rxu_top: 30 passed; N/A frozen, antenna, rebuilt,    ``runs/signoff_release_rxu_top.txt``
       faults
====== ================================================================= ===================

Every release bar passed, nothing was open, and each level's ``record`` check found its figures within 2% of ``runs/signoff.csv`` (16, 16 and 17 figures). The project's own checks in the same call::

    clock_budgets: PASS, constraints/clock_budgets.txt matches the measured arrivals
    PASS setup SS: worst 24.85 ps from spm0_ready to g_slice[0].u_slice.acc_valid[3]$_SDFF_PP0_/D, TNS 0.00 ps
    PASS hold FF: worst 4.72 ps from g_fifo[2].u_fifo.g_entry[2].data[62]$_DFF_P_/QN to g_fifo[2].u_fifo.g_entry[1].data[145]$_DFF_P_/SI, TNS 0.00 ps
    flat-timing: 0 failed
    scan_shift rxu_top: PASS (24 of 24 chains pass)
    reset_xcheck rxu_top: PASS (36 of 36 outputs known)
    check-targets: 0 failed or could not run
    gds-extent: rxu_top outline 0.000 0.000 390.744 244.080 um (final.def), shapes 0.000 0.000 390.744 244.080 um (final.gds)

The partitions' scan shift simulations passed as well (16 of 16 and 20 of 20 chains), and the extent check passed on every edge of every level.

Hand-off
--------

The hand-off holds 83 files (503 MB) and its manifest names commit ``02afaa4`` with a clean tree. Its checks passed: the top's LEF read back with 2,596 of 2,596 pins and every signal pin on its map's side, every SDC copy resolves as the committed SDC in its mode, and the new extent check read each level's GDS inside the outline of its own LEF::

    gds-extent: rxu_top outline 0.000 0.000 390.744 244.080 um (rxu_top.lef), shapes 0.000 0.000 390.744 244.080 um (rxu_top.gds)

Not done: an abutment check against the tile, and a check of the views in a tile's own flow.
