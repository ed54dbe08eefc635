Lane partition
==============

A lane takes the packets of one router link, keeps their flits in a staging memory of 512 flits and writes each granted packet, word by word and in arrival order, to the crossbar. It asks the descriptor partition for an allocation per legal packet, holds the grant in a context table, counts the accepts that come back from the scratchpad ports and reports each completed packet. The lane is built from four modules.

======================= =================================================================
Module                  Contents
======================= =================================================================
``rxu_lane``            reset register, staging SRAMs and their bank multiplexers
``rxu_lane_input``      link pin registers, header decoder, held head flit, link credits
``rxu_lane_context``    context table, requests and retries, accept counting, completions
``rxu_lane_output``     output cursor, staging reads, scatter addresses, crossbar port
======================= =================================================================

Every partition input goes straight into a register and every output comes straight from one, the scan ports aside. ``rst_n`` is registered at the pin as well, and every other register uses that copy as a synchronous reset.

Pipeline
--------

The table follows a head flit through a lane with nothing else in it. Cycle 1 is the cycle in which the head flit is valid at ``link_flit``, and each row names the registers loaded at the end of that cycle.

===== ========================================================================= ==================
Cycle Lane registers loaded at the end of the cycle                              Where
===== ========================================================================= ==================
1     flit and valid input registers                                             lane
2     header decoded, staging write, held head flit, context taken, request      lane
      register (``alloc_req_*``)
3-6   request queue, arbiter, static reads, window check, grant register         descriptor
7     grant input registers                                                      lane
8     held head flit and its scatter address into the word queue, staging read   lane
      of flit 1 issued
9     lane output register (``xbar_*``), staging data of flit 1 into the queue   lane
10    lane output register loaded with flit 1                                    lane
===== ========================================================================= ==================

So ``xbar_valid`` rises in cycle 10, nine cycles after the head flit was at the pin. Flit ``k`` of the packet follows ``k`` cycles later as long as it arrived on time, and the next packet's flit 0 follows the last flit of this one with no gap once its grant is in.

In steady state every flit takes the same four steps, one cycle apart.

========== ===================================================================
Step       Action
========== ===================================================================
read       cursor issues the staging read, address and enable at the SRAM
capture    SRAM data of the bank read last cycle is written into the word queue
pop        queue head is loaded into the output register when a crossbar credit is free
out        ``xbar_valid`` is high at the lane's pin
========== ===================================================================

Input stage and header decoder
------------------------------

The input registers take ``link_flit`` and ``link_valid`` every cycle. A flit counts only once ``alloc_ready`` has been seen high after reset, so flits during the reset and the sweep are discarded. The decoder keeps the number of flits still due for the packet in progress. When that number is zero the flit is a head flit, so the first flit after reset is always one.

================= ============================== ===================================================
Length field      Flits on the link              Lane action
================= ============================== ===================================================
0                 1                              discarded, ``alloc_err_len`` pulses
1 to 3            1 to 3                         discarded, ``alloc_err_len`` pulses once
4 to 32           4 to 32                        staged, context taken, request sent
33 to 63          33 to 63                       discarded, ``alloc_err_len`` pulses once
================= ============================== ===================================================

``alloc_err_len`` is registered and pulses in cycle 3 of the illegal packet. An illegal packet writes nothing to staging and takes no context.

Link credits
------------

The lane keeps the router's outstanding credits (``O``, credits returned less flits received) within two bounds.

* Staging: ``O`` plus the flits in staging must stay at or below 512.
* Contexts: ``O`` must stay at or below four times the free contexts plus the flits still due for the packet in progress (``D``).

We count a credit as outstanding from the cycle in which the lane decides to return it, and a flit as received in the cycle in which it sits in the input register. Both counts are early, so the lane's ``O`` never falls below the router's.

The lane keeps two demands. The staging demand is ``O`` plus the staging occupancy. The context demand is ``O + 4 * used - D``, where ``used`` is the number of contexts in use. A credit may be returned when the staging demand is below 512 and the context demand below ``4 * IN_FLIGHT``. Arriving flits never raise either demand. A legal flit moves one count from ``O`` to the occupancy, and a head flit of length ``L`` changes the context demand by ``4 - L``, which is never positive. Freed slots and contexts lower the demands. Only returned credits raise them, by one each. So the lane registers both demands every cycle and compares last cycle's value, plus the credit returned in that cycle, against the limit. That keeps the adders off the credit decision. The result is at most one cycle more conservative than an exact count.

After reset and the sweep the lane returns ``min(512, 4 * IN_FLIGHT)`` credits, one per cycle (128 at ``IN_FLIGHT`` = 32). While a packet is in progress its flits still due raise the context bound, so the router can hold more than that. The most is ``4 * IN_FLIGHT + 62``, right after the head flit of an illegal packet of 63 flits, or ``4 * IN_FLIGHT + 27`` with legal packets only, and never more than the staging bound allows. With long packets the staging bound is the one that binds.

Staging
-------

Staging has two banks of 256 flits, each made of two ``rxu_sram_256x128`` macros for the low and high 128 bits of the flit.

================ ============================== =====================
Instance         Contents                       Staging slots
================ ============================== =====================
``u_stage_a_lo`` bits 127:0, bank A             even slots
``u_stage_a_hi`` bits 255:128, bank A           even slots
``u_stage_b_lo`` bits 127:0, bank B             odd slots
``u_stage_b_hi`` bits 255:128, bank B           odd slots
================ ============================== =====================

Flits are written to slots in arrival order, so consecutive flits go to alternate banks. Slot ``s`` sits at address ``s[8:1]`` in bank ``s[0]``. The write pointer and the read pointer are 10 bits wide, the top bit telling a full memory from an empty one. The read pointer frees a slot as soon as its read is issued or its packet is dropped.

Each bank is single-port. A staging write always takes its bank in cycle 2 of its flit, and any valid input flit claims its bank for the address even if the flit turns out not to be written, which keeps the length decode off the SRAM address pins. A read that meets a claim on its bank waits a cycle. Reads and writes both run through the slots in order, so after one such wait they stay on opposite banks for as long as both run every cycle. A read also waits until its slot has been written.

=========== ================== ================== ============================
Cycle       Bank A             Bank B             Note
=========== ================== ================== ============================
t           write slot 20      read slot 7
t+1         read slot 8        write slot 21
t+2         write slot 22      read slot 9
t+3         read slot 10       write slot 23
=========== ================== ================== ============================

Read data is X in the cycle after a cycle with the enable low, so the lane captures it into the word queue at the end of the cycle after the read, whatever the bank does then.

The head flit of the newest legal packet is also kept in a 256-bit register, loaded through a clock gate (``rxu_clock_gate``, test enable on ``scan_en``) whose enable is the head decode. The flit is written to staging as well.

Context table
-------------

The table holds ``IN_FLIGHT`` entries, used as a ring in arrival order. Four pointers walk it, each an entry number plus a lap bit.

================ ==================================================================
Pointer          Meaning
================ ==================================================================
allocation       next entry to take. The entry it points to is free, so it is loaded from the decoder every cycle while the table is not full, and a head flit only moves the pointer.
request          oldest entry whose first request has not been sent
cursor           packet being sent to the crossbar (in ``rxu_lane_output``)
completion       oldest entry in use
================ ==================================================================

================ ===== ==============================================================
Field            Bits  Use
================ ===== ==============================================================
tag              8     requests and the completion
seq              16    requests and the completion
length           6     cursor, last flit of the packet
left             6     accepts still expected, loaded with the length
tries            5     requests sent less one, for ``alloc_req_last``
state            2     asked, waiting, granted, dropped
phase            2     retry interval of a waiting entry
address          14    grant, word address of flit 0
stride           14    grant
generation       1     grant, returned with the completion
================ ===== ==============================================================

That is 74 bits per entry. Only the state and phase are reset. The other fields are loaded before they are read.

Requests, grants and retries
----------------------------

A request is sent from the decoder in cycle 2 when there is no older unsent request and a request credit is free. Otherwise the packet waits in the table and is sent from the request pointer as soon as a credit is free. The lane holds four request credits. One is taken by every request and one comes back with every grant, and a grant in the input register can be used again in the same cycle. First requests go ahead of retries.

=============== ========================================================================
Grant kind      Lane action
=============== ========================================================================
0 granted       address, stride and generation stored, the cursor may send the packet
1 wait          entry waits, then asks again
2 drop          the cursor skips the packet and frees its slots, no completion is sent
3               taken as a drop
=============== ========================================================================

A waiting entry moves one phase on every wrap of a 16-cycle timer and may ask again from phase 2. So the next request register is loaded at least 20 cycles after the grant register took the wait. The lowest numbered waiting entry is picked first. The pick is registered, and the entry just offered sits out one cycle so that it is never sent twice. The 32nd request of a packet carries ``alloc_req_last``. If a wait comes back for it all the same, the lane keeps asking with ``alloc_req_last`` set.

A waiting packet holds the cursor, so every later packet on the link waits behind it until it is granted or dropped.

Output stage
------------

The cursor looks at its entry, with the grant input register bypassed into the lookup, so a grant is used in the cycle after it arrives. For a dropped entry it moves to the next entry and advances the read pointer by the packet's length. For a granted entry it issues one staging read per cycle. When the cursor starts a granted packet whose head flit is still in the held register, that flit goes straight into the word queue. In the same cycle the read of flit 1 is issued, as long as no read lands in that cycle.

The scatter address starts at the grant's address and adds the stride once per flit, modulo 2^14. A read carries the address of the word before it and a flag that says whether one stride is still to be added. The addition is done from registers in the cycle in which the read lands, which keeps the adder off the cursor's table lookup. The address and the context number go into the word queue with the data.

The word queue holds two words. A read is issued only if the queue will still have room when its data lands, counting a pop in the current cycle but none in the next. With one read landing and one word popped every cycle the queue holds one word and the reads never stop. The output register takes the queue head whenever a crossbar credit is free. The lane starts with four credits (``XBAR_FIFO_DEPTH``), spends one per word and gets one back per ``xbar_credit`` cycle, which it can spend in the cycle after the pin register has it. With four credits the rate stays at one word per cycle for a credit loop of up to four cycles, counted from the output register's load to the cycle in which the returned credit can be spent.

Accepts and completions
-----------------------

Each of the four ``xbar_acc_valid`` bits comes with a context number. The lane counts the hits per entry in the cycle after the pin register and takes them off the entry's ``left`` count in the next cycle. The completion pointer looks at the oldest entry once the cursor has passed it.

=============================== ========================================================
Oldest entry                    Action
=============================== ========================================================
dropped                         freed
granted and ``left`` is 0       completion sent if a completion credit is free, then freed
otherwise                       waits
=============================== ========================================================

The completion carries the tag, the sequence number and the grant's generation. The lane holds four completion credits, returned by ``done_credit``. Completions go out in arrival order, at most one per cycle, so a packet whose words wait at a busy port also holds back the completions behind it. The completion is at the lane's pins at the earliest four cycles after the packet's last accept was.

Reset
-----

The registered reset clears the pointers, counters, credits, entry states and output valids. The lane returns no credit and takes no flit until ``alloc_ready`` has been high. Because ``rst_n`` is registered at the pin, the lane runs for one more cycle after ``rst_n`` falls, and its outputs can carry one last transfer in the first cycle of the reset.
