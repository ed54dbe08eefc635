Hand-off: the views of all three levels, with a manifest
========================================================

``make handoff`` (``mk/handoff.mk``) packs every level for chip integration into ``build/handoff/``. This is the record of one full call on the build as it stood on 2026-12-22; the figures below are from that call and from the flat timing run whose reports it took.

The call
--------

::

    make handoff THREADS=4

It ran at 02:41 UTC and took 39.0 s of wall time and 61 s of CPU, on the routed levels of runs R08 (partitions) and R10 (top). The flat timing reports came from ``build/rxu_top/flat``, written by ``make flat-timing`` on the same databases at 02:12 UTC with ``scripts/flat_reports.tcl`` sourced at its end.

What it was built from
----------------------

The manifest names commit ``b212b58`` with a clean tree. The layout databases (size, first digits of the SHA-256):

================================ ============= ==================
Database                         Bytes         SHA-256
================================ ============= ==================
``build/rxu_lane/final.odb``     64,330,483    ``80dafad539add319``
``build/rxu_desc/final.odb``     84,148,813    ``b7b93953ae7f86fb``
``build/rxu_top/final.odb``      368,888,677   ``0852cefdbe3c6f70``
================================ ============= ==================

What was built
--------------

80 files, 550 MB:

====================== ====== ======= =========================================================================
Folder                 Files  Size    Contents
====================== ====== ======= =========================================================================
``rxu_lane/``          10     81 MB   GDS, abstract, netlist, Liberty at SS, TT and FF, SPEF, the func and
                                      shift SDCs, the committed budget SDC
``rxu_desc/``          10     95 MB   the same
``rxu_top/``           11     369 MB  GDS (merged), abstract, netlist, Liberty at SS, TT and FF, SPEF, the
                                      func and shift SDCs, ``budgets.txt``, ``clock_budgets.txt``
``rxu_top/flat/``      7      360 KB  ``flat_slow.rpt``, ``flat_fast.rpt``, ``flat_check.rpt``,
                                      ``flat_paths_{slow,fast}.rpt``, ``flat_clock_{slow,fast}.rpt``
``run/``               40     7.4 MB  the layout tool's log of each step, the constraints each view read, the
                                      LEF read-back and its check, the resolved constraints of each SDC check
``README.txt``         1      5 KB    what each file is, the logs' warnings, the flat check's failures
``MANIFEST.txt``       1      9 KB    size, SHA-256 and commit of every file
====================== ====== ======= =========================================================================

The partitions' GDS, abstract, netlist, Liberty and SPEF are copies of the build's. The top's abstract and its three Liberty views were written by this call, each corner in a run of its own on the flat run's SPEF of the top. The flow has one set of extraction rules, so each level has one SPEF for every corner, and the folder's README says so.

Checks of the call
------------------

- The top's LEF read back with the kit's technology and cell LEFs with no error or warning; all 2,596 pins were read, and the 2,594 signal pins lie on the edges and within the spans that ``flow/pins.map`` gives them and match the netlist's ports one for one.
- Each of the six SDC copies (three levels, two modes), read with the other mode set, resolved at SS to the same constraints as the committed SDC read in its own mode.
- The budgets file lists every partition port in a group. Both partitions' budgets are the same in func and shift mode; ``scan_en`` and ``test_mode`` have a budget only in the flow's own mode.
- The flat check of the run that the call took passed every item (``flat_check.rpt``). The hand-off packs the reports as they are and does not judge them.

``make test-handoff`` passed all ten cases: the good LEF, SDC and budget cases pass, and the LEF with ``spm0_valid`` moved from the south to the north edge, the LEF that can't be read, the two SDCs whose mode can't be fixed, the budget files with an unread row and without a corner, and the input check on an empty build each fail with their own fault named.

What failed, and what was not done
----------------------------------

- An earlier attempt, at about 02:06 UTC on a top that was being laid out again, stopped at the top's SS view: the top's SPEF named 3,003 objects that the top's database lacked. The top's final database had been rewritten after that flat run extracted it. The SPEF check stopped the view as it should.
- ``make handoff`` checks only that its inputs are there and not empty. A check that each output is no older than what it was made from was tried and removed: the shared build folder was seen with its files restored under new times, so the times could not tell a stale view.
- The delivered SDCs are the committed ones with the mode fixed, not resolved ones. Resolved in the layout tool on this build, the lane's func constraints at SS take ``u_input.outstanding[4]`` as the register nearest the mean clock arrival, while the effective constraints of the build's last sign-off run of the lane (``build/signoff/rxu_lane``) name ``u_output.queue_data[1]``. A resolved file holds one timer's pick, so it would not be what sign-off reads. The copies' equality with the committed SDC was checked at SS only.
- The layout tool warned that the top's timing model leaves out exceptions given with ``-through`` or ``-to`` (the bounds of the ring crossing between ``clk`` and ``clk_ring``), so the model may be tighter than the top's constraints on those paths. It also warned that with the partitions' ``scan_en`` pins tied by case analysis, gates inside a partition's model may switch together unseen.
- The top's abstract was read back and checked against the pin map; it was not tried in a tile's placement or routing. No Liberty view of this call was run through sign-off's own checks.
- None of the boundary groups' worst paths starts or ends at an SRAM, so no path figure is marked as an estimate; the SRAM clock pins in ``flat_clock_*.rpt`` are.
