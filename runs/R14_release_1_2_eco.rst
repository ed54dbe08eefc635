R14: release 1.2, the LAPPED counters as a functional ECO
=========================================================

Release 1.2 adds the ``LAPPED`` counters to the descriptor partition as an ECO of the routed layout of release 1.1 (plan, Functional ECO). This run built the ECO in ``build/eco`` with ``make eco`` and signed off ``signoff/rxu_desc_eco.toml`` and ``signoff/rxu_top_eco.toml`` in whole runs with ``--record``. The usual build of the same checkout first repeated release 1.1 byte for byte: ``make eco-base-check`` found the SHA-256 of every level's ``final.def`` and ``final.gds`` equal to those of run R13.

The ECO
-------

The change logic (``eco/rxu_desc_eco.sv``) synthesized to 926 cells, 133 of them registers. The ECO stage joined it to the base at 60 moved pins and 25 tied pins, and repair added buffers and sized cells of the change only.

========================== ===================
Figure (sign-off, frozen)  Value
========================== ===================
``cells_added``            1,066
``cells_removed``          5
``cells_resized``          4
``cells_moved``            0
``nets_rerouted``          1,416
========================== ===================

The five removed cells are the old driver of the high static SRAM's write enable (``_27195_``) and the four tie cells of its data bits 51:48, each listed under ``except`` in ``[frozen]``. The four resized cells of the base are SLVT versions of the same cells, in place, on paths that a join lengthened below 5 ps of setup slack at SS:

=================== ======================= =======================
Cell                Release 1.1             Release 1.2
=================== ======================= =======================
``_35906_``         ``AO332x1_ASAP7_75t_L`` ``AO332x1_ASAP7_75t_SL``
``_30008_``         ``AND5x1_ASAP7_75t_L``  ``AND5x1_ASAP7_75t_SL``
``rebuffer1642``    ``BUFx2_ASAP7_75t_L``   ``BUFx2_ASAP7_75t_SL``
``input2821``       ``BUFx2_ASAP7_75t_L``   ``BUFx2_ASAP7_75t_SL``
=================== ======================= =======================

``doc/layout_rxu_desc_eco.png`` (``make eco-picture``) shows the partition with the added cells in red. Most of them stand above the static SRAMs, among the configuration port's response registers into which the counters are read, and the rest near the completion pipeline's update stage.

Closing it
----------

The first layouts of the ECO met timing in the flow and missed it at sign-off. The causes, in the order they were found:

* Hold repair moved 36 cells of the base to make room for its buffers. ``repair_timing -skip_cell_moves`` and the base's cells locked during repair stopped that, and the stage now fails if any cell of the base moves.
* Setup at SS read -18.6 ps, then -7.9 ps, on the ``LAPPED`` counters' clear path, where the flow read +49 ps. The counters' gated clock ran 60 um from a clock gate near the old counters to the new registers, and sign-off's timing could not annotate 279 nets (``parasitics`` failed). The new registers had been named with plain brackets, where the database keeps the escaped form of names read from Verilog. With the names escaped, the clock gates on leaf nets beside the counters and each gate and its buffer placed among its registers, every net is annotated and the path meets setup.
* A copy of the change mapped to SLVT cells alone came out worse (-14.9 ps in the flow) and was dropped.
* The repair's ``dont_touch`` marks stayed in the database, so the fill's supply pins were left unconnected (``grid`` failed on 205,702 pins). The stage now takes them off.
* The counters' flat insertion delay was 533 ps and flat skew 145.3 ps at SS, with a clock slew of 107 ps at TT, from the same long gated clock. After the fix above, insertion is 440.3 ps and skew 52.4 ps.

Results
-------

================================= ============================== ==============================
Figure                            Release 1.1 (R12, R13)         Release 1.2 (this run)
================================= ============================== ==============================
``rxu_desc`` sign-off             SIGNOFF PASS, 29 checks        SIGNOFF PASS, 29 checks (``rxu_desc_eco``)
setup at SS, partition            +4.7 ps                        +3.4 ps
hold at FF, partition             +2.7 ps                        +2.6 ps
synthesized cells                 26,410                         27,116
cell area (sign-off)              4,859.7 um2                    4,983.2 um2
wire length                       211,870 um                     218,148 um
power of the partition            47.67 mW                       47.71 mW
static IR drop                    0.44%                          0.44%
flat setup at SS                  +24.9 ps                       +12.1 ps
flat hold at FF                   +4.7 ps                        +4.7 ps
flat insertion at SS / FF         421.1 / 278.8 ps               440.3 / 278.8 ps
flat skew at SS / FF              33.2 / 28.1 ps                 52.4 / 27.9 ps
``u_desc`` clock pin at SS        190.5 to 217.7 ps, 211.1 ps    190.5 to 217.7 ps, 211.1 ps
``u_desc`` clock pin at FF        118.5 to 134.1 ps, 131.8 ps    118.5 to 134.1 ps, 131.8 ps
================================= ============================== ==============================

The clock-pin rows give the earliest and latest flat arrival and the budget. The farthest is 20.6 ps off at SS, within 25 ps, with the top's trunk as released. The partition's mean register arrival moved with the new registers, so budgets regenerated from it would be 210.0 ps at SS and 131.1 ps at FF, for means of 165.0 and 110.9 ps against 163.9 and 110.2 ps (``build/eco/clock_budgets.txt``). The committed budgets stay those of release 1.1, which the trunk was built to.

The project's own checks on the ECO build (``make eco-checks``) passed: flat timing at SS and FF, the scan shift through all 20 chains of the partition, the four-state reset simulation of the three netlists (36 of 36 outputs known), the hold-buffer, SLVT, cell-count and M6 checks (13.7% SLVT, 3.79% hold buffers, 27,116 cells against the planned 26,400, 0 M6 shapes of the partition in a corridor) and the GDS extent.

The top
-------

The top keeps release 1.1's layout byte for byte (``build/eco/rxu_top/final.def`` is a copy, and the usual build repeats R13's hashes). Its GDS takes the new partition at a merge of its own, and ``signoff/rxu_top_eco.toml`` reads the new partition's abstract, GDS and timing views.

The first whole run of ``rxu_top_eco`` stopped its gate-level runs at the RTL patch's new check in ``rxu_desc_cfg.sv``, which fired in the first cycles of a random start, before any reset. The check now waits for the first reset, as the FIFO's own check does, and the partition's whole run was repeated on that patch (SIGNOFF PASS, 29 checks, same figures). The second whole run of the top passed 29 checks, among them ``levels``, ``gatesim``, ``routing``, ``drc`` and ``lvs`` on the merged GDS, ``slack`` (setup +29.9 ps at SS, hold +3.5 ps at FF) and ``mutants``, with power 190.41 mW and 547,610 um of wire. It failed ``frozen`` alone, with an error: sign-off refuses a ``[frozen]`` start that is the final layout itself, which a byte copy is. The table was taken out of the top's configuration, whose layout ``make eco-base-check`` compares by SHA-256, and the third whole run on it gave SIGNOFF PASS, 29 checks (``runs/signoff_rxu_top_eco.txt``), with the same setup, hold, power and wire figures.

Not checked, or open
--------------------

* The floorplan check's utilization of 52% within 2% is defined at placement, where the ECO has no stage. On the final layouts it reads 56.4% for release 1.1 and 57.8% for release 1.2, and release 1.1's placed 52.8% plus the change's synthesized 110 um2 gives about 54.1%.
* The 133 new registers are not on a scan chain.
* The partition's abstract keeps its pins, but 14 of its M6 blockages are gone and 35 are new, outside the corridors, besides shapes on the threshold-voltage layers. The top's sign-off on the merged GDS judges them.
* The four-state reset simulation compared against the RTL of ``rtl/``, that of release 1.1, although the netlists are those of release 1.2.
* No ``--release`` run, no run from a fresh clone and no hand-off of release 1.2 were made.
