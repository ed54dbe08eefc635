R05: the descriptor partition to GDS, and its configuration pins
================================================================

The descriptor partition went through the same flow as the lane in R04. It reaches GDS with no overflow and no router violations, but misses setup at SS by 15.0 ps and hold at FF by 0.6 ps, and every path that misses starts at a ``cfg_req_*`` port.

The first route hung the ten SRAM clock pins straight onto the nearest leaf nets of the register tree. The worst path was then ``u_cpl.done_credit[1]`` to its output, whose register sat on a ``BUFx4`` leaf together with both clock pins of ``u_bitmap0``::

    86.30  230.16 ^ clkbuf_leaf_91_clk/Y (BUFx4_ASAP7_75t_SL)

Each SRAM now gets a buffer of its own beside its clock pins, a copy of the nearest leaf buffer fed from the net above it, so it sits at the depth of the registers and leaves their leaf alone.

That moved the worst path to hold at FF, -24.2 ps on the ``cfg_data_pin`` registers. The partition has 284 clock gates, and they were RVT under an SLVT tree. A gated branch balanced at SS then arrives relatively earlier at FF, so the ungated input registers were clocked 19 ps before the mean register edge at SS and 9 ps after it at FF, which is the wrong way at both corners for a port path. The clock gates are now swapped to SLVT before the tree is built, and every input gets a port buffer as in R04.

What is left is the configuration request. ``cfg_req_valid`` is the enable of the pin registers (``if (cfg_req_valid) cfg_data_pin <= cfg_req_data``), so one input drives the enable muxes of 81 registers (write, address and data) through a buffer tree. With the 667 ps input budget, the 25 ps hold budget and the 5% derates, the fan-out tree and the mux leave these paths a window of less than zero between setup at SS and hold at FF. A trial that repaired hold first, allowed to take setup slack, made hold meet and left setup at -17.5 ps with a TNS of -745 ps, so no order of the repairs closes both. We stopped there, since the fix is in the RTL or the budget and not in the layout. Loading the pin registers every cycle and qualifying them with ``cfg_valid_pin`` would remove the fan-out from the port paths.

Global route at the lane's adjustment of 0.25 ended with one track over capacity on one edge. The router does not stop on that by itself, so the flow now reads the total of its final congestion report and stops on any overflow. At 0.2 the partition routes with none.

=============================== ============== ============== ==============
Flow's figures (ps)             SRAMs on       own SRAM       SLVT gates,
                                leaf nets      buffers        port buffers
=============================== ============== ============== ==============
Setup at SS after the tree      -10.8          0.0            +0.1
Hold at FF after the tree       -8.4           -26.4          -18.2
Setup at SS, routed             -14.2          -2.9           -15.0
Hold at FF, routed              -5.2           -24.2          -0.6
Worst path                      output         ``cfg_req``    ``cfg_req``
=============================== ============== ============== ==============

The final layout has a setup TNS of -369 ps at SS and a hold TNS of -1.6 ps at FF, no overflow, no router violations and 4,881 um2 of standard cells (7,409 um2 with the SRAMs). The tree has a latency of 169 to 176 ps at SS before derates. With derates, registers are clocked at 138 ps and later at SS and 84 ps and later at FF. The fakeregfiles' clock pins are the latest sinks (220 ps at SS and 131 ps at FF), so they are later than the registers around them and not earlier as the plan's budgets assume. Sign-off was not run on this partition.
