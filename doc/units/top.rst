Top level
=========

The top (``rxu_top``) holds the five partitions, a FIFO per lane, four crossbar slices in front of the scratchpad banks, the credit-message output, the ring node with its crossing to ``clk``, and three reset synchronizers. The lanes and the descriptor partition are connected to each other by wire alone, because every partition port is registered at its pin. Every other partition port meets a register of the top, so no path from one partition to another has logic in the top.

======================== ================================= ==============================================================
Module                   Instances                         Contents
======================== ================================= ==============================================================
``rxu_top_fifo``         ``g_fifo[l].u_fifo``, and the     credit-fed FIFO, one clock gate per entry, registered credit
                         buffer in ``u_cmsg``
``rxu_top_xbar_slice``   ``g_slice[j].u_slice``            arbiter, 4:1 multiplexer, output stage and accepts of bank ``j``
``rxu_top_arbiter``      one per slice                     round-robin arbiter over the four lanes
``rxu_top_skid``         one per slice, one in ``u_cmsg``  two-entry output stage for a valid/ready port
``rxu_top_cmsg``         ``u_cmsg``                        credit-message buffer and router port
``rxu_top_ring_node``    ``u_ring_node``                   ring side of the node on ``clk_ring``
``rxu_top_ring_main``    ``u_ring_main``                   main side of the node on ``clk``
======================== ================================= ==============================================================

Crossbar
--------

Each lane writes its words into a FIFO of its own in the top, four entries of 276 bits (word address, data and context). The FIFO head of every lane is offered to the slice of the bank given by address bits 1:0. Each slice arbitrates round robin among the heads for its bank, starting from the lane after the last one granted, and moves the chosen word into its output stage. The grant pops the head, and the pop returns one credit to the lane in the next cycle.

The output stage has two entries. The output register drives ``spm<j>_addr``, ``spm<j>_data`` and ``spm<j>_valid`` and holds its word until ``spm<j>_ready`` is high. The second entry catches the word that arrives in a cycle in which ready is low. The slice offers a grant only while the second entry is empty, and that condition is a register, so ``spm<j>_ready`` (valid 440 ps after the edge) only steers the load of the output register, the valid flags and the accept register. With ready held high the stage takes one word per cycle. After ready has been low, the second entry drains first and the port still sees no gap.

Every word taken (valid and ready high in one cycle) sets bit ``j`` of the sending lane's ``xbar_acc_valid`` in the next cycle, with its context in ``xbar_acc_ctx[6j+5:6j]``. The output stage keeps the lane number with the word for this purpose. One context register per slice serves all four lanes, since only the lane whose valid bit is set reads it.

The head-flit latency is counted as in the RXU plan, where the lane's output register is cycle 9.

===== ==================================================================== =====================
Cycle Event                                                                Register
===== ==================================================================== =====================
9     word in the lane's output register, ``xbar_valid`` high               lane
10    word in the FIFO entry, head offered to the arbiter and multiplexer   FIFO entry
11    word in the output register, ``spm<j>_valid`` high                    slice output register
11    pop of cycle 10 reaches the lane as ``xbar_credit``                   FIFO credit register
12    accept of a word taken in cycle 11 at ``xbar_acc_valid``              slice accept register
===== ==================================================================== =====================

FIFO depth
~~~~~~~~~~

A lane spends a credit when it loads its output register and gets it back through the top's credit register and its own pin register. Counting from the cycle in which the word is in the lane's output register (cycle ``t``), the credit is away for four cycles.

======= ===================================================
Cycle   Where the credit is
======= ===================================================
t       word in the lane's output register
t + 1   word in the FIFO, popped by the slice
t + 2   ``xbar_credit`` high (top register)
t + 3   lane's pin register, a new word can be loaded
======= ===================================================

One word per cycle therefore needs four credits, which is the depth of ``rxu_pkg::XBAR_FIFO_DEPTH``. This holds only if the lane loads a new word in the cycle in which its pin register shows the credit. If the lane first counts the credit into a register, the loop is five cycles and the lane reaches 3.2 words per cycle into four entries. We saw both rates in the top's smoke test with a stand-in lane (4.0 and 3.2 words per cycle over 400 words per lane). Note that four entries leave no room for a boundary register. Each register that placement adds on the word path or on the credit path adds a cycle to the loop, so the FIFO and the lane's credit count both grow by one entry for each such register.

Credit-message output
---------------------

``u_desc`` sends credit messages under four credits into a four-entry buffer of the same design as the lane FIFOs. The buffer head moves into a two-entry output stage whenever the stage's second entry is empty, and each move returns ``cmsg_credit`` in the next cycle. The stage drives ``rtr_cmsg_data`` and ``rtr_cmsg_valid`` and holds the message until ``rtr_cmsg_ready`` is high. The credit loop is the same four cycles as above, so one message per cycle can pass. While the router holds ready low the top stores six messages (four in the buffer, two in the stage) and the descriptor partition stops on its credits.

``rtr_cmsg_ready`` is valid 360 ps after the edge and reaches only the output register's load, the two valid flags and the move into the stage.

Ring node
---------

The ring side runs on ``clk_ring``. Every frame from the predecessor is registered into ``ring_out_frame`` in the cycle after it arrives. A response passes unchanged and a request with hops above 0 passes with hops less one. A request with hops 0 is for this node.

=============================================================== ================================================
Request for this node, ring side                                Outcome
=============================================================== ================================================
an access in progress or a response not yet sent                ``BUSY`` in the same slot
main side seen busy with an access of its own                   ``BUSY`` in the same slot
node idle, main side seen ready                                 taken off the ring, access started
node idle, main side neither ready nor busy                     taken off the ring and held
=============================================================== ================================================

The main side is busy with an access of its own only when it finishes an access from before a ring reset. A request is held while the main side is in reset or its sweep, and in the first three ring cycles after a ring reset, while the ring side's synchronizers fill. A held request counts as an access in progress. It starts as soon as the main side is seen ready. If the main side turns out to be busy instead, the held request is answered ``BUSY`` in the first free slot.

Crossing
~~~~~~~~

The crossing is a four-phase handshake on two levels, ``cross_req`` from the ring side and ``main_ack`` from the main side, each synchronized by two stages of ``rxu_sync``. The main side also sends three levels.

============== ==================================================================
Level          High when the main side is
============== ==================================================================
``main_up``    out of reset with ``cfg_ready`` high
``main_ready`` up, idle, with its acknowledge low and no request seen
``main_busy``  between the start of an access and the cycle in which it sees the request low
============== ==================================================================

The ring side passes the four synchronized levels through one more register before its state machine reads them, because a main reset clears the synchronizers at any time in the ring cycle.

#. The ring side loads the access (write bit, address, data) into its own registers and raises ``cross_req``. These registers do not change until the next access is taken.
#. The main side sees the request two ``clk`` edges later and, with ``cfg_ready`` high, copies the access into its own registers and drops ``main_ready``.
#. UNIT_STATUS and LAST_ACCESS are answered by the main side, a write to either with ``REJECT``. Every other address goes to ``u_desc`` as a one-cycle ``cfg_req_valid`` and the main side waits for ``cfg_rsp_valid``. On that answer it records address, write bit, status and the access count in LAST_ACCESS.
#. The main side loads status and data and raises ``main_ack`` at the same edge. It holds both while the acknowledge is up.
#. The ring side sees the acknowledge, copies status and data and drops ``cross_req``.
#. The main side sees the request low and drops ``main_ack`` and ``main_busy``. It raises ``main_ready`` one cycle later.
#. The ring side sees the acknowledge and ``main_busy`` low and the main side ready, returns to idle and marks the response as pending. The response leaves in the first cycle in which no frame comes from the predecessor.

The response waits for step 7, so the node is idle again when the master receives it, and an access sent right after a response never sees ``BUSY``. Because ``main_ready`` rises a cycle after ``main_ack`` and ``main_busy`` fall, a ring side that sees ready high also sees both low, and a stale acknowledge can never complete the next access. The ring side also requires the acknowledge low before it starts.

The access fields and the response are sampled in the other domain without synchronizers. They are loaded at or before the edge that raises their request or acknowledge and stay stable until the other side has answered, so the capturing register samples them at least two of its own cycles after they last changed. The constraints must bound these paths (``u_ring_node`` access registers to ``u_ring_main``, and ``u_ring_main`` response registers to ``u_ring_node``) with a maximum delay of one ``clk`` period, which leaves that margin intact.

Resets
------

========================= =============== ============================== ===================================================
Synchronizer              Clock           Input                          Resets
========================= =============== ============================== ===================================================
``u_reset_main``          ``clk``         ``rst_n``                      every partition, the crossbar, the credit-message output and the main side of the node
``u_reset_ring``          ``clk_ring``    ``rst_ring_n``                 the ring side of the node
``u_reset_main_ring``     ``clk_ring``    ``rst_n``                      the ring half of the crossing, with ``u_reset_ring``
========================= =============== ============================== ===================================================

Each synchronizer asserts its output at once and releases it after two edges of its clock. Every other flop uses a synchronous reset from these outputs, except the crossing synchronizers, which are cleared asynchronously by them. The ring half of the crossing is ``cross_req`` and the synchronizers of ``main_ack``, ``main_ready``, ``main_up`` and ``main_busy``, reset by both resets. The main half is the synchronizer of ``cross_req`` and the main-side state, which a ring reset does not reach, so an access there is always finished. In test mode every synchronizer passes its reset input straight through.

=================== ===========================================================================================================
Reset               Outcome in the top
=================== ===========================================================================================================
main reset alone    ``spm<j>_valid`` and ``rtr_cmsg_valid`` are gated by the synchronized reset and fall with ``rst_n``. FIFOs, slices, credit-message output and main side are cleared at the first ``clk`` edge in reset. An access waiting for the main side sees ``main_up`` fall and ends with ``RESET``. An access already acknowledged is answered normally. A request that arrives during the reset or the sweep is held and started once ``cfg_ready`` is seen high.
ring reset alone    The ring side is cleared at the first ``clk_ring`` edge in reset and any response is lost. The main side finishes its access with ``u_desc``, records it in LAST_ACCESS, raises its acknowledge, sees the request low and goes idle. While it is seen busy, requests for this node get ``BUSY``. A request in the first cycles after the reset is held until the ring side's synchronizers show the main side, and is then started or answered ``BUSY``.
both                As a main reset, with the ring side idle. The main side is not busy after its reset, so requests during the sweep are held.
=================== ===========================================================================================================

Clock gates
-----------

Every clock gate is an ``rxu_clock_gate`` with ``scan_en`` on its test enable. There is one per FIFO entry (16 for the lanes, 4 for the credit-message buffer), enabled by the write of that entry, and one per output stage for its second entry (5), enabled whenever a word arrives while that entry is empty. The second entry is loaded more often than it is needed, because an enable that waited for the late ready would not meet the gate's setup. The arbiters, valid flags, credits, accepts and output registers are not gated.

Scan
----

============== ================== ========================================
Bits           Chains of          Connection in the RTL
============== ================== ========================================
15 to 0        ``u_lane0``        ``scan_in`` and ``scan_out`` of the lane
31 to 16       ``u_lane1``        as above
47 to 32       ``u_lane2``        as above
63 to 48       ``u_lane3``        as above
79 to 64       ``u_desc``         as above
95 to 80       the top            not connected, ``scan_out`` tied to 0
============== ================== ========================================

The flow stitches the top's own flops into its 16 chains. The reset synchronizers, the crossing synchronizers and the flops of ``clk_ring`` must not share a chain with ``clk`` flops. ``scan_en`` and ``test_mode`` go to every partition.

Size
----

We synthesized the top alone with the partitions and the clock gate as black boxes (Yosys generic synthesis, mapped with ABC to the ASAP7 RVT cells at SS). It gave 23,355 cells of its own besides the 25 clock gates, of which 7,562 are flops. The flops are the 16 FIFO entries (4,416), the eight entries of the four output stages (2,208), the credit-message buffer and stage (384) and about 550 in the ring node, accepts and control. Most of the other cells are the per-bit multiplexers, a 4:1 head select per FIFO, the one-hot 4:1 select per slice and the load select of each output register. This is more than twice the estimate of 10,000 cells for the top, which counted 5,400 flops and no output stages. The count is a first estimate before timing-driven synthesis.
