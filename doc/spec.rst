Cullera-PB specification
========================

Cullera-PB is the packet buffer slice of the router network processor, one slice for each 400 Gb/s port and eight on the chip. It stores packets as chains of 64-byte cells in four banks of SRAM, rewrites the head cell of each copy of a packet from an edit command, and returns a head descriptor to the queue manager. The traffic manager then reads each copy back out by its head pointer. The block is closed flat in ASAP7 at 1.0 GHz with 22 SRAM macros and 84,655 cells at synthesis, and is then carried through a late kit update by an ECO on the closed database.

What is seen at the ports and registers, with the outcome wherever two requests meet, is given in Cullera-PB interface. This specification gives the structure behind it, the physical plan and the targets.

Function
--------

Cells arrive from the parser on the ``wr_`` port, one a cycle, and each packet is stored as a chain of cells linked by next pointers. A packet that has received its last cell enters the packet queue (32 entries) and waits there for its edit commands, one for each of its ``wr_copies``. Commands from the match-action stage bind to packets in arrival order. For each command the rewrite unit applies the byte edits, the TTL decrement with its incremental checksum update and the prepend of up to 64 template bytes, writes the result into the buffer and returns a 48-bit descriptor on ``hd_``. The traffic manager sends each copy's head pointer back on ``rq_`` and receives the copy's cells on ``rd_``. A cell is freed once every copy that can reach it has been read or dropped.

The sustained rate is one cell in and one cell out every cycle and one command every two cycles. A 400 Gb/s port with 25% header growth needs 500 Gb/s, which is 977 million 512-bit cells a second, so the 1.0 GHz clock leaves 2.4%. A command slot may be lost to bank conflicts in at most 5% of slots, so the rewrite rate is at least 0.5 x 0.95 = 0.475 commands a cycle.

Cell storage and reference counts
---------------------------------

A cell address is ``{bank[1:0], index[7:0]}``. Each of the four banks holds 256 cells in four ``fakeram_256x128`` data macros, one for each 128-bit lane, so a cell is read or written in all four macros of its bank at the same index. Each bank also has one ``fakeregfile_128x64`` link macro, which holds two 32-bit link entries in each 64-bit word and is written under a bit mask, and a 256-bit free bitmap in flip-flops. The template store is two ``fakeram7_64x256`` macros, one for bytes 0 to 31 and one for bytes 32 to 63 of each of the 64 templates. The block therefore has 16 + 4 + 2 = 22 macros.

.. list-table:: Link entry
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - next
     - 9:0
     - address of the next cell of the chain
   * - bytes
     - 16:10
     - valid bytes in the cell, 1 to 64
   * - end
     - 17
     - last cell of the chain
   * - refs
     - 21:18
     - copies that still have to pass the cell, 0 to 8
   * - drops
     - 24:22
     - in a head rewritten in place, the packet's earlier copies that were dropped, 0 to 7
   * - unused
     - 31:25
     - written as zero

The writer allocates one cell for each arriving cell, steered to a bank as described under Bank scheduling, and writes its data. A cell's link entry is written when the packet's next cell has been allocated, or with the end flag at the packet's last cell. The writer counts the cells it has stored for the open packet. The 64th cell, whether or not it carries ``wr_eop``, fires the chain-length checker, is not stored, and marks the packet truncated. Its 63rd cell's entry is then written with the end flag, and every later cell up to ``wr_eop`` is discarded without a further firing. Every command of a truncated packet is carried out as a drop, so a stored chain has at most 63 cells and a copy with a prepend at most 64. Every cell is written with ``refs`` equal to ``wr_copies``. The packet queue entry keeps the head cell H's address and H's link entry as written, the packet's cell and byte counts, its number of copies, the number of commands it has received and its truncated flag. A rewrite therefore needs no link read.

Rewrite in place and copy-on-write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result of a command is the edited head of ``B`` bytes behind ``L`` template bytes, as defined in Cullera-PB interface, section Edit commands. It fills one cell when ``B + L`` is at most 64, and otherwise a full cell N followed by a cell of ``B + L - 64`` bytes. Because a cell has no start offset, the bytes that spill out of N always start a cell of their own. The last copy of a packet works in place, while an earlier copy never changes H, so that H stays intact for the copies still to come.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 30 28

   * - copy
     - result
     - new cells
     - H
     - links written
   * - last
     - one cell
     - none
     - rewritten with the result
     - H's byte count
   * - last
     - two cells
     - N
     - keeps the last ``B + L - 64`` bytes, moved to byte 0
     - N to H, H's byte count
   * - earlier
     - one cell
     - R
     - unchanged, count decremented
     - R to H's successor, or R marked last
   * - earlier
     - two cells
     - N, S
     - unchanged, count decremented
     - N to S, S to H's successor, or S marked last
   * - earlier, dropped
     - none
     - none
     - unchanged, count decremented
     - none
   * - last, dropped
     - none
     - none
     - count decremented
     - none, and a drop walk from H's successor

A command thus needs at most two new cells, and every new cell is written with a count of 1, because only its own copy can reach it. No write ever changes a cell that another copy can still reach. An earlier copy reads its own new cells and then H's successor, so H's data is read only by the last copy.

H's count is changed in command order. It is set to ``wr_copies`` by the writer. Every earlier copy, forwarded or dropped, decrements H's count by one when its command issues in cycle 9, through the decrement queue of the rewrite unit and ``pb_link``. The queue has four entries, each holding a cell and an amount. A decrement of the cell in the newest entry is added to that entry while an older entry stands ahead of it, so the earlier copies of a packet usually share one entry, and ``pb_link`` takes the whole amount off H's count in one read-modify-write. A dropped earlier copy touches no other cell. The rewrite unit counts these drops, and the packet's last command takes them down the rest of the chain together with its own copy, so that every cell after H is decremented by 1 plus the number of dropped earlier copies:

- a forwarded last copy writes the drop count into the ``drops`` field of H's entry with its in-place relink, and its read walk decrements each cell after H by 1 plus the ``drops`` it has met;
- a dropped last copy decrements H through the decrement queue and enters a drop walk, which starts at H's successor and decrements each cell by 1 plus the drop count.

The drop walk waits in the read engine's drop queue and uses the link read ports that the read walks, the count decrements and the queued entry writes leave free. The last copy's read or drop walk always starts after its command has issued, so it finds the earlier copies' decrements ahead of it, and H reaches zero only when the last copy passes it. The drop count has three bits, which covers the seven earlier copies of an eight-copy packet.

Every link write carries a mask of the fields it changes. A count decrement writes only ``refs``, an in-place relink writes only ``bytes`` and ``drops``, and only a new cell's entry is written whole. Because the link entry held in the packet queue has the count as written, the in-place relink must never write ``refs`` from it, and the mask guarantees that it cannot.

A read or drop walk that brings a count to zero frees the cell. The cell returns to its bank's bitmap only when its last operation has retired (row 4 of the hazards table).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - function
   * - ``pb_lane`` (4)
     - one 128-bit lane: input and output registers beside the pins, the lane's four data macro wrappers, write steering from the writer and the rewrite unit, a 4:1 read mux to the read port, a second 4:1 read mux to the head buffer, and the lane's 128 bits of the three head buffer entries
   * - ``pb_write``
     - cell assembly, allocation requests, link entry writes, cell count per packet, chain-length check at the 64th cell, truncation
   * - ``pb_packet_queue``
     - 32 packet entries, command binding, head buffer capture and prefetch control
   * - ``pb_alloc``
     - free bitmaps, one prefetched free index per bank, frees, reserve, double-allocation check
   * - ``pb_bank_sched``
     - grants of each bank's data port every cycle, steering, write-back control
   * - ``pb_link`` (4)
     - link macro wrapper and read-modify-write pipeline with same-entry forwarding, reference-count check
   * - ``pb_read``
     - request queue, chain walk, output sequencing, count decrements and frees, drop walks, walk-length check
   * - ``pb_rewrite``
     - command pipeline with ``pb_edit_engine`` (``EDIT_ENGINES`` instances), ``pb_ttl_csum``, ``pb_align_shift`` and ``pb_template_merge``, allocation, relink, descriptor
   * - ``pb_template``
     - template macro wrappers and the load path from APB
   * - ``pb_hazard``
     - scoreboard of cells with reads or writes in flight
   * - ``pb_status``, ``pb_apb``
     - checker flags, first-failure code, counts, APB registers and the clock-domain crossings
   * - wrappers
     - ``pb_sram_data``, ``pb_sram_link``, ``pb_sram_template``, ``pb_clock_gate``, ``pb_sync``, ``pb_reset_sync``

Rewrite pipeline
~~~~~~~~~~~~~~~~

A command moves through the rewrite unit in the following cycles, counted from the cycle in which it is accepted. The edit stage holds each command for two cycles, so one command enters every two cycles and up to five are in flight.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - command accepted into the command register
   * - 1
     - decode, packet queue entry read (and released with the last copy), head buffer entry selected, template read issued to both template macros
   * - 2
     - edit engines, first pass: edits 0 to ``EDIT_ENGINES - 1``
   * - 3
     - edit engines, second pass: the remaining edits
   * - 4
     - TTL decrement and incremental checksum
   * - 5, 6
     - alignment shifter, which moves the edited head by ``L`` bytes over two cycles
   * - 7
     - template merge, which forms N or the one-cell result and the remainder kept by H
   * - 8
     - result in the datapath output registers, cells planned: banks chosen for the new cells and the write of H
   * - 9
     - allocation and cell writes issued, link writes staged, H's count decrement or the drop walk queued, descriptor written into the descriptor queue
   * - 10
     - link writes pushed to ``pb_link``, ``hd_valid`` high

The plan is made from registers in cycle 8 and carried out in cycle 9 while the datapath output registers still hold the result, so the datapath leaves a bubble after each result. If the planned banks cannot take the cells in cycle 9, the result is held and planned again, and the pipeline behind it waits. The issue check in cycle 9 reads what the plan needs from registers loaded in cycle 8 (the banks of the new cells, the bank of H where it is rewritten in place, whether the command forwards, decrements H's count or walks a dropped chain, and whether H is the cell in the decrement queue's newest entry). The result is held in the output registers, so these are the fields of the same command. The hold that stops the pipeline, and the edit stage's clock gate behind it, therefore starts from registers and not from the selection of the command's fields by its tag.

The bound is 12 cycles, so two cycles remain for a head that is not in the head buffer. Such a head is read from its bank in cycles 1 and 2 and every later stage moves two cycles on, so ``hd_valid`` rises in cycle 12.

TTL, checksum, shift and merge are applied once, after the last edit pass. ``EDIT_ENGINES`` sets the edits applied in each pass, and a slot has two passes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - ``EDIT_ENGINES``
     - edits in one slot
     - commands with more edits
   * - 2
     - 4
     - five or six edits recirculate once in the edit stage and take a second slot, so ``hd_valid`` rises in cycle 12
   * - 3 to 6
     - 6 or more
     - none

At 2 engines a six-edit command meets the 12-cycle bound only with its head in the head buffer, since both spare cycles go to the recirculation. A slot taken by recirculation is not counted as lost, but it lowers the rate, to 0.5 / (1 + f) commands a cycle where f is the share of commands with five or six edits. The rate of 0.475 then allows f up to 5.3% before any slot is lost to bank conflicts.

Timing loops
~~~~~~~~~~~~

Three loops must close within one cycle, and everything else is pipelined:

- the link read-modify-write, whose forwarding compare and mux feed a write in one bank to an operation on the same entry in the next cycle;
- the chain walk, from the link macro's next pointer to the next cell's link and data addresses;
- the bitmap update and the next prefetched free index of each bank.

The four link macros therefore sit together beside ``pb_read`` and ``pb_alloc``.

Bank scheduling
---------------

Each bank has three ports a cycle: the data port, which reads or writes one cell in the bank's four data macros, and the link macro's read and write ports. The read engine issues a cell's data read and link read in the same cycle, so it holds one bank a cycle. ``pb_bank_sched`` grants each bank's data port every cycle in this order:

1. the read engine;
2. a rewrite write that was loaded into the bank's write-back register and did not issue in that cycle;
3. the head prefetch, which is not granted a bank that the rewrite unit has planned for the cycle while its packet has not entered the packet queue (section Head buffer);
4. the writer;
5. the rewrite unit's writes loaded in this cycle, new cells and the in-place write of H.

The link ports are granted in ``pb_link``. The read port takes the read engine's walk first, then a count decrement of the rewrite unit, then a step of a drop walk. A decrement or a drop walk step is held while entry writes are queued for the bank. It is also held in the cycle of a push whose entry cannot be written in the next cycle, which happens when a count write is due then or two entries arrive together, because its count write two cycles later would otherwise go ahead of the waiting entry. A single entry pushed with no count write due is written in the next cycle, so a decrement granted with it does not delay it. The write port takes the count write of a decrement in flight first and otherwise drains the bank's four-entry queue of entry writes, in which the writer's entry goes ahead of the rewrite unit's when both arrive in one cycle.

New cells of the writer and of the rewrite unit are steered to a bank that has a free cell and a free data port in that cycle and is not the bank of a cell that the new cell links to or from. Consecutive cells of a chain therefore lie in different banks, which spreads the walk and the writes over the banks. The writer also avoids the banks that the rewrite unit has planned for the cycle, any bank with a waiting write-back and the bank granted to the head prefetch. Among the banks left it searches from the bank after the one it last used, with first cells of packets searching on their own so that heads spread over every bank. The rewrite unit takes the lowest eligible bank, preferring one that the read engine does not use in the next cycle.

Write-back
~~~~~~~~~~

Each bank has one write-back register in every lane, which holds a cell of the rewrite result from the plan until it is written. The register is loaded as the command issues in cycle 9, and the write normally reaches the bank in the next cycle. A read or a head prefetch granted the bank's port in cycle 9 delays the write, which then waits at priority 2 and keeps the writer off the bank. A write that waits three cycles behind reads pauses the read engine until it has issued. The rewrite unit plans a bank only where the write-back register is free or is writing in that cycle. A command slot is lost when the command in cycle 9 cannot issue its cells within its two-cycle slot, or when the command in cycle 1 has no head. The whole pipeline then holds for one slot.

Head buffer
~~~~~~~~~~~

The head buffer holds the heads of the three oldest packets in the packet queue that still lack commands, one slot each in turn. A packet's head is captured from the writer register as its first cell is written, when its slot is free or is released in the same cycle. In the second case the rewrite unit reads the old head in that cycle and the new head is stored at the clock edge. A first cell that arrives one place past the three owners while the oldest still holds its slot stays in the writer register for as long as no further cell is loaded there, and it is captured in the cycle that releases the slot. With four packets waiting, the release often comes one cycle after the first cell. A slot released without a head, which happens only for a truncated packet, does not take a capture in its release cycle. Otherwise the head is prefetched from its bank, at priority 3, once the slot frees, which happens when the packet ahead has received its last command. One capture serves every copy of a packet, since every copy starts from H as written.

The writer hands a packet to the packet queue in the cycle after its last cell, and the packet enters the queue once every link entry that the writer made for it has been written. The read walks' count writes take the link write port first, so a packet enters two to four cycles after its last cell. A command can bind to a packet that has been handed over but has not entered, because the queue entry already holds H's address and link entry, so a head captured from the writer serves a command from the cycle after the handover. The result of such a command stays marked in ``pb_hazard`` until its packet has entered (row 1 of the hazards table). The head prefetch also takes a packet from its handover. A request for a packet that has not entered gives way to the rewrite unit's planned writes, so that it never delays a write-back, which could then lose its bank to the read engine for several cycles and hold up the heads behind it.

The unicast cases of the command-rate phase of ``workload`` measure the command rate with few packets waiting, with one-cell packets of 64 bytes and a 64-byte prepend, so that every result has two cells. The next packet is offered for the first or the second edge after a command transfers, and each copy is read a fixed number of cycles after its descriptor. Every case stays within the 5% of section Function. With five packets waiting and the first feed, the newest packet has usually not entered when the look-ahead prefetch takes it, and the early request then waits for banks that the rewrite unit has not planned, so that case has the least margin.

.. list-table::
   :header-rows: 1

   * - packets waiting
     - read after descriptor (cycles)
     - slots lost, first feed
     - slots lost, second feed
   * - 3
     - 4
     - 0.00%
     - 2.10%
   * - 3
     - 6
     - 0.00%
     - 0.00%
   * - 4
     - 3
     - 2.47%
     - 1.97%
   * - 5
     - 4
     - 4.47%
     - 0.00%

Reserve of free cells
~~~~~~~~~~~~~~~~~~~~~

The writer accepts a cell only while at least four cells stay free after it once every allocation in flight is counted: the cells accepted and not yet placed, the cell accepted in the same cycle and the new cells of the rewrite result in cycle 9. These are counted in every cycle in which the result waits in cycle 9, whether or not it issues in that cycle, because the issue decision comes too late in the cycle for ``wr_ready``. At least two banks must also have four or more free cells (``OPEN_BANK_CELLS``), counted a cycle earlier. ``wr_ready`` is also low while the packet queue holds 32 complete packets, where a packet leaves the count in the cycle after the acceptance of its last command, so that ``wr_ready`` never depends on the command port in the same cycle. The rewrite unit allocates from the reserve without limit.

The bank half of the rule is applied again when the cell is placed. The writer takes the last free cell of a bank only while three other banks each had at least two free cells in the previous cycle. Since a bank loses at most one cell a cycle, each of them still has one, and the writer on its own never leaves fewer than three banks with free cells. Where no bank is allowed, the cell waits in the writer's input queue, which also holds ``wr_ready`` low, until a free or a read makes a bank allowed.

This prevents the deadlock of a full buffer. A command needs at most two new cells, and they must lie in different banks from each other and from the cells they link to, which two banks with free cells always allow. Apart from the writer, cells are taken only by commands whose descriptors have left or are about to leave, and the read of each such copy returns every cell its command took, to the same banks. The rewrite unit can therefore always complete the next command, either at once or after the traffic manager has read copies already described, and no wait depends on the writer. A full buffer back-pressures the parser and never stops the commands that drain it.

The bank rule must hold after the allocation, because a check of the free banks before it is not enough. Take six free cells, five in bank 0 and one in bank 1, with every stored packet waiting for commands. The writer places a cell in bank 0, and four cells would still be free after the next one, so the next cell is accepted. If that cell follows one in bank 0 it can go only to bank 1, and taking bank 1's last cell would leave four free cells, all in bank 0. A last copy whose prepend gives a two-cell result, with H in bank 0, then cannot place N, and no read is pending that could free a cell. The placement rule refuses bank 1, because only bank 0 has two free cells, so the cell waits and bank 1 keeps its cell for N. A cell that waits so is already accepted, and it waits until a read frees a cell in another bank. The traffic manager may hold the copies stored in the other banks, so the wait has no bound, and the packet that the cell belongs to can never complete. The acceptance rule therefore also asks for two banks with at least four free cells each. One of them is never the predecessor's bank, and with one take per bank a cycle it keeps at least two free cells through the cycle of the registered count, the cell ahead in the input queue and one command's allocations. A cell that waits longer for a bank port while further commands allocate from the same two banks is not covered by this argument, and the testbench's reserve rounds are its only evidence. The rule costs at most eight cells of capacity when the banks fill evenly.

The scheduling model measures lost slots for this policy, with packet boundaries included, and the workload run measures them on the RTL against the limit of 5%.

.. list-table:: Lost slots in the scheduling model (``python3 model/pb_schedule.py``)
   :header-rows: 1
   :widths: 52 24 24

   * - policy
     - two-cell unicast, worst of 256 alignments
     - workload mix, 40,000 cycles
   * - prefetch at the lowest priority, write-back queue of 2
     - 0.00%
     - 6.10%
   * - prefetch at the lowest priority, new cells steered around a pending prefetch
     - 3.75%
     - 0.59%
   * - oldest head's prefetch raised to priority 2
     - 0.00%
     - 0.22%
   * - both, write-back queue of 2
     - 0.00%
     - 0.05%
   * - both, write-back queue of 1
     - 1.25%
     - 0.16%
   * - no head buffer, head read by the rewrite unit
     - 20.70%
     - 11.76%

Nearly every lost slot in the model is a head that is not in the head buffer in time, not a write that cannot issue. With the prefetch left at the lowest priority, bursts of short packets leave more than two packets waiting, and the prefetch loses the head's bank to the reader, the writer and the write-backs. The design therefore grants the prefetch ahead of the writer and the rewrite unit's writes, so that the writer's new cells avoid the bank of the prefetch. The RTL has one write-back register a bank. The workload run of the testbench measures the lost slots of the RTL itself. In every case of the table the writer and the reader keep exactly one cell a cycle, so lost slots are the only cost. The model leaves out back-pressure, latency and recirculation.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 5 28 38 29

   * - row
     - ordering
     - case
     - enforced by
   * - 1
     - a read of a cell after a pending in-place write of that cell returns the written data
     - the traffic manager requests a rewritten copy before the write-back of H has reached its bank
     - ``pb_hazard`` keeps the copy's head marked until every data and link write of its result has reached the banks and its packet has entered the packet queue, and the read engine holds a request for a marked head
   * - 2
     - a write-back does not pass an earlier read of the same cell that has not issued
     - a head read or prefetch of H has not issued when a write-back of H is queued. The in-order pipeline already keeps this from happening, and the scoreboard guards it.
     - ``pb_hazard`` holds the write-back in its queue until the read has issued
   * - 3
     - count updates of one entry are applied one at a time
     - an earlier copy's decrement of H and the last copy's read or drop walk decrement of H, or a decrement and a byte-count update
     - ``pb_link``, which accepts one operation a cycle and forwards a write in flight to the next operation on the same entry
   * - 4
     - a freed cell is not reused while an operation on it is in flight
     - a read frees H while H's write-back is still queued
     - ``pb_hazard`` and ``pb_alloc``, which return the cell to the bitmap only when its last operation retires

Model checking
~~~~~~~~~~~~~~

The link protocol and the ``pb_link`` pipeline are model-checked in Murphi, and ``make model`` runs both outside CI. The message model (``model/link_protocol.m``) covers the writer, the rewrite in place and by copy-on-write, read walks, drop walks, frees and allocation at two packets, two copies and four cells. It checks that no reachable cell is free, that each cell's count equals the copies still to pass it, that H's count changes in command order, that every read returns its own copy's data, that no write-back meets a free cell, and that every packet is eventually freed. It has no banks and scales the reserve to the two cells that one command needs, so the bank half of the reserve rule rests on the argument above. The pipeline model (``model/link_pipeline.m``) steps one bank's ``pb_link`` pipeline cycle by cycle with its forwarding, and checks that every update reaches its entry in order and none is lost. Each counterexample that a model finds becomes a testbench run, and a model that runs past five minutes is cut down, with the cut stated here.

Checkers
--------

Three checkers stay in silicon: chain length (code 1 in FIRST), double allocation (2) and reference count (3). Their conditions and register fields are given in Cullera-PB interface, section Registers. The chain-length condition comes from ``pb_write`` and ``pb_read``, the double-allocation condition from ``pb_alloc`` and the reference-count condition from ``pb_link``. Each checker fires at most once a cycle, whatever number of its conditions hold.

Each checker has a transition detector in the ``clk`` domain. Its first firing sets its flag, and a firing while the flag is set only increments its 8-bit count, which saturates at 255. FIRST takes the code of a checker whose firing sets its flag while FIRST reads 0, and where two fire first in the same cycle, the lower code wins. A clear and a firing of the same checker in one cycle count as a first firing, which leaves the flag set, the count at zero and FIRST naming the checker if it read 0. A decrement that would take a count below zero fires the reference-count checker and changes nothing, so it frees no cell and cannot also fire the double-allocation checker.

An INJECT write makes one firing of each checker named, in the ``clk`` domain, without any effect on traffic. The neighbours reach two checkers by breaking their protocol:

- a packet of more than 63 cells from the parser fires the chain-length checker at its 64th cell;
- a second read of a copy, or a read of a pointer that is not a live head, fires the reference-count checker where the walk meets a count of zero;
- nothing at the ports reaches the double-allocation checker, so INJECT is its only test.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks everything except the APB registers, the template staging and the APB side of the crossings, which run on ``apb_clk`` (100 MHz). The two clocks are asynchronous. Every crossing uses one of the schemes below, and no other signal crosses.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - signals
     - direction
     - scheme
   * - checker flags, core-in-reset status
     - ``clk`` to ``apb_clk``
     - two-stage synchroniser for each bit
   * - CLEAR, INJECT, TEMPLATE_LOAD with the 256 staged bits
     - ``apb_clk`` to ``clk``
     - four-phase request and acknowledge, data held by the sender until the acknowledge
   * - FIRST and COUNTS snapshot, error status
     - ``clk`` to ``apb_clk``
     - returned with the acknowledge, held until the request falls
   * - ``rst_n``, ``apb_rst_n``
     - pin to domain
     - reset synchroniser in each domain

Each reset is synchronised in its own domain by ``pb_reset_sync``, with asynchronous assertion and release after two clock edges. The synchroniser output can assert at any point in a cycle, so exactly one flip-flop samples it, and a second one settles that sample before any reset copy takes it. The two are a ``pb_sync`` with its reset tied off. Copies that sampled the synchroniser output directly could enter reset a cycle apart, for example with held load data already cleared while its request is still set. The settled reset is distributed to the logic as a synchronous reset, because the kit's scan flip-flops have no reset pin. In the ``clk`` domain it feeds 17 registered copies, one for each of nine units, four lanes and four link pipelines, and in the ``apb_clk`` domain it drives the register unit directly.

Every register of a domain therefore enters reset on one edge and leaves it on one edge:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - ``clk`` domain
     - ``apb_clk`` domain
   * - synchroniser output asserts
     - at the pin's assertion
     - at the pin's assertion
   * - first edge that resets the logic
     - fourth after the assertion
     - third after the assertion
   * - first edge at which the logic runs
     - sixth after the pin rises
     - fifth after the pin rises

The ports are closed for the whole of this time. In the ``apb_clk`` domain ``apb_pready``, ``apb_pslverr`` and ``irq`` are forced low while the synchroniser output or the settled reset is asserted. The settled reset reaches the register unit two edges after the synchroniser output, and over the same time the unit takes no new access and holds its requests to the core low. Its access state therefore also samples the synchroniser output, and no power-up state of the unit reaches the core before its first reset edge. In the ``clk`` domain ``wr_ready``, ``rq_ready``, ``cmd_ready``, ``rd_valid`` and ``hd_valid`` are forced low while the synchroniser output, the settled reset or the first reset copy is asserted, because a ``rst_n`` pulse across a single ``clk`` edge releases the synchroniser before the copies have reached the units. Each of these outputs is also a register that its own unit's reset holds low, so it stays low until the logic behind it has left reset. The core's valid inputs are closed from the settled reset, and anything a unit takes or pops in the cycles before its copy arrives is cleared by that reset. The data macros, link macros and template macros are not reset. No cell or link entry is read before it has been written after a reset, and template contents are kept.

A core reset alone discards every packet, command and descriptor, marks every cell free, and clears the checker flags, counts and FIRST. ``wr_ready``, ``rq_ready`` and ``cmd_ready`` are low and ``rd_valid`` and ``hd_valid`` are low from the assertion of ``rst_n`` until the sixth ``clk`` edge after it rises, as in the table above. The APB domain keeps running. Core-side accesses end with ``apb_pslverr``, and STATUS shows the core in reset and the cleared flags within three ``apb_clk`` cycles. A core reset shorter than about two ``apb_clk`` cycles can pass without showing in STATUS. An access that a core reset meets ends as Cullera-PB interface, section Requests that meet, gives. Because ``rst_n`` is the slice reset, the neighbours are reset with the block, and arrival-order binding restarts with the first packet written afterwards.

An APB reset alone resets the APB registers, IRQ_ENABLE, the template staging and the APB side of every crossing, and holds ``irq`` and ``apb_pready`` low. The ``clk`` domain, its traffic and the checker state are not affected, so STATUS shows the flags again within three ``apb_clk`` cycles of the release.

Both sides of a handshake are reset with their own domain, and a reset on either side leaves the handshake able to run again:

- The APB side refuses a core-side access with ``apb_pslverr`` while the core-in-reset status is set. An access already waiting for its acknowledge ends with ``apb_pslverr`` when the status is seen set after the first eight ``apb_clk`` cycles of the wait, or after 31 cycles without an acknowledge.
- The core side leaves reset with its previous-request register set, so a request still high from before the reset is neither acted on nor acknowledged.
- An access with ``apb_psel`` high on the first ``apb_clk`` edge after the assertion of ``apb_rst_n`` may have been set up or taken before the assertion. It ends with ``apb_pslverr`` once the register unit has left reset, also when its response was hidden by the forced-low ``apb_pready``, and it is not served. The mark is kept until the access ends at the ports. An access whose setup phase is first sampled at a later edge waits until the unit has left reset and is then served. The register unit marks the first case from a register that holds whether it was open on the previous edge, because its own state is undefined at power-up. That register is undefined too at the first edge after power-up, so an access set up for that edge may end either way.
- After an APB reset the request is low. The core side completes any operation whose request it had already taken, then drops its acknowledge when it sees the request low, and the APB side raises no new request until it sees the acknowledge low. Whether the core-side effect of the abandoned access took place is not defined.

In ``test_mode`` each reset synchroniser is bypassed from its pin, so that the tester controls both resets directly. The two flip-flops of each reset synchroniser are the kit's flip-flop with asynchronous reset, which has no scan input, and these four are the only flip-flops outside the scan chains.

Test
----

The block has full scan with 16 chains, from ``scan_in[n]`` to ``scan_out[n]``. The chains are stitched by location after global placement with an OpenDB script of the flow, and their lengths lie within 5% of each other, that is, the longest chain has at most 1.05 times the flip-flops of the shortest. The flip-flop count comes from the synthesis, and each chain takes about a sixteenth of it. A chain that holds ``apb_clk`` flip-flops takes them first, and where it passes to ``clk`` flip-flops a lockup latch, transparent while ``apb_clk`` is low, holds the last ``apb_clk`` bit for half a cycle against the skew between the two trees. No chain ends on a synchroniser's first stage, since the last element drives the wire to its ``scan_out`` pin and a first stage must drive only its second stage.

``pb_clock_gate`` is the kit's integrated clock gate with ``scan_en`` on its SE input, so every gated register receives the clock during shift. The shift mode runs both clocks at 200 MHz (5.000 ns) from the tester with ``scan_en`` and ``test_mode`` high. At 5 ns the shift paths have ample setup margin, and their hold is fixed with buffers in layout. The shift constraints hold the SE pin of every scan flop at 1 rather than ``scan_en``, because OpenSTA passes no clock through a clock gate whose SE is held at 1, and ``scan_en`` has the 2 ns budget of the other tester pins. The flow and sign-off read the same file.

Floorplan
---------

The outline is a rectangle of about 1.6:1 at a starting utilisation of 54%, counted as OpenROAD counts it, as the area of standard cells and macros over the core area. The macro area follows from the LEF sizes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 17 17

   * - macro
     - size (um)
     - count
     - area each (um2)
     - area (um2)
   * - ``fakeram_256x128``
     - 16.72 x 84.0
     - 16
     - 1,404.48
     - 22,471.68
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - 280.90
     - 1,123.58
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 2
     - 1,556.10
     - 3,112.20
   * - total
     -
     - 22
     -
     - 26,707.46

With the planned 7,500 um2 of standard cells, the core is (7,500 + 26,707) / 0.54 = 63,347 um2. At 1.6:1 its width is the square root of 1.6 x 63,347, or 318.4 um, and its height is 199.0 um, which is 737 rows of 0.27 um. The first synthesis corrects the cell area, and the core is then recomputed by the same rule. The macros take 42% of the core, and the cells start at 20.5% of the area outside them (7,500 of 36,640 um2), which leaves room for the cells that layout adds.

Macros
~~~~~~

The 16 data macros stand in one row along the north edge, without rotation, in lane-major order from west to east: lane 0 banks 0 to 3, then lanes 1, 2 and 3. They form eight back-to-back pairs, in which the western macro is placed R0 and the eastern one mirrored (MY), so that each pair's pin edges face outwards. Each macro has its pins on M4 along the left edge of its LEF, and they are reached from M5 over the macros, which block only M1 to M4. The row is 16 x 16.72 = 267.5 um long and 84 um deep, which leaves 50.9 um of the core width for the seven narrow gaps between pairs and the two ends. The gaps carry hard placement blockages, so that no cell is stranded in them.

The two template macros sit side by side south of the row at the centre (66.5 x 46.8 um), and the four link macros south of them (33.4 x 33.6 um) beside ``pb_read`` and ``pb_alloc``. This centre column reaches 84 + 46.8 + 33.6 = 164.4 um below the north edge, which leaves 34.6 um above the south edge. The band below the row is taken by the rewrite unit on either side of the centre column, because its shifter spans all four lanes, and each lane's registers, read muxes and write steering sit along the south edge in front of that lane's pins.

Pins
~~~~

The south edge carries the four wide interfaces in this order from west to east:

1. lane 0: ``wr_data`` and ``rd_data`` bits 0 to 127, interleaved by bit;
2. lane 1: bits 128 to 255, interleaved in the same way;
3. the narrow signals: ``wr_`` control, ``rd_`` control, ``rq_``, ``cmd_`` and ``hd_``;
4. lane 2: bits 256 to 383;
5. lane 3: bits 384 to 511.

The RTL is frozen after the first full pass of the flow, and the order of both edges is recorded in ``flow/cullera_pb.pins`` as the neighbour's order. The freeze was first made at commit 2f3675f and moved to commit 75eae6f for the port paths that failed in the sign-off timing of run ``next-2`` (Cullera-PB design review, row 22), then to commit e13f8a7 for the edit clock gate's enable, which failed setup on the clean route of run ``next-6`` (row 23), then to commit e75c7ee for the faults found at the ports and in the shift constraints (rows 19 and 24 to 28), then to commit 47c9149 for an APB access set up as its reset asserts and for the multicast decrement queue (rows 29 and 31), and then to commit 36b2bda for the unicast command rate (row 32). Neither the ports nor their order changed. The pin script places the pins from that file, and ``scripts/check_layout.py`` compares the layout with it. The south edge has 1,242 pins: 1,024 data bits and 218 narrow signals (15 of ``wr_`` control, 11 of ``rd_`` control, 12 of ``rq_``, 130 of ``cmd_`` and 50 of ``hd_``). Over the 318.4 um edge this allows an average pitch of 0.256 um. On M5, with its 0.048 um tracks, the pins are placed one every five tracks (0.240 um) and take 298.1 um, which leaves 20.3 um of the edge. A lane's 256 pins then span 61.4 um, against the 66.9 um of its four macros, and the narrow signals 52.3 um at the centre.

The north edge carries the 120 remaining pins: the APB port with ``apb_clk`` and ``apb_rst_n`` (83), ``irq``, ``clk`` at the centre, ``rst_n``, and the 34 scan and test pins. Their wires cross the macro row on M5 to M7.

Power grid
----------

Signals are routed on M1 to M7, and M8 and M9 carry the chip grid. The block's grid has M1 and M2 rails along the rows, M5 straps every 5.4 um for each rail, M6 and M7 straps every 5.4 um for each rail, and M8 and M9 straps at the chip grid's pitch, with the VDD and VSS pins on M9. The macros' supply pins are M4 stripes across each macro, which M5 straps of the macros' own grid, 2.16 um apart for each rail, cross and join; the static drop is held to 2% of the supply on each rail (``flow/pdn.tcl`` gives the measured figures behind these pitches).

The static IR drop must stay within 2% of the supply on each rail at the SS corner, that is 12.6 mV of 0.63 V, with the workload's activity and the macro power figures of the specification. Those figures (4 mW for each data macro and 1.5 mW for each link or template macro at 1.0 GHz) are estimates, not characterised values, and every drop figure that uses them is an estimate as well.

.. list-table:: Current budget at 0.63 V
   :header-rows: 1
   :widths: 40 30 30

   * - load
     - power (mW)
     - current (mA)
   * - 16 data macros
     - 64.0
     - 101.6
   * - 4 link macros
     - 6.0
     - 9.5
   * - 2 template macros
     - 3.0
     - 4.8
   * - standard cells, estimate
     - 45.0
     - 71.4
   * - total
     - 118.0
     - 187.3

The standard-cell figure assumes about 0.78 uW an instance at 1.0 GHz over the 58,000 instances expected after layout, and the workload's power analysis replaces it. At 187 mA the grid must keep the effective resistance from the M9 pins to the worst cell below 12.6 mV / 187 mA = 67 mOhm on each rail. The data macros draw 54% of the current from the north row alone, which makes the row the critical area for drop.

Clock tree
----------

``clk`` has one tree from its pin at the centre of the north edge, with a trunk over the macro row to the centre band and on to the south logic. The macros' clock pins are left off the tree while it is built and are then hung on the register tree, so that no separate macro tree runs early. The data macros' 2,208 signal inputs are driven from 100 um or more away, while the link and template macros' 1,104 inputs are driven from beside them. Each group of macro clock pins within 15 um gets a pair of buffers, one beside the nearest register leaf and one at the pins, and the pair is fed from the top of the register tree to keep hold buffers few. Fed two levels above the leaf instead, a data macro was clocked 170 ps after the register that drives its address, and the tree stage needed 1,600 more hold cells (runs/sixth_pass.rst). The register groups that hold 512-bit cells (lane registers, head buffer, write-back registers and rewrite pipeline stages) are gated by ``pb_clock_gate``. ``apb_clk`` has its own small tree in the APB logic beside the template macros.

Port budgets count from the mean clock arrival at the block's registers, so the insertion delay of the tree is not charged to them, and the registers on port paths are balanced to that mean.

Timing constraints
------------------

.. list-table:: Clocks and settings by mode
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.000 ns
     - 5.000 ns from the tester
   * - ``apb_clk``
     - 10.000 ns, asynchronous to ``clk``
     - 5.000 ns from the tester, in phase with ``clk``
   * - ``scan_en``, ``test_mode``
     - 0
     - 1
   * - uncertainty, setup and hold
     - 30 ps and 8 ps
     - 30 ps and 8 ps
   * - port budgets
     - by interface, below
     - 2.0 ns in and out on every port

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation, early and late, on cells and nets. The macros have only a typical timing view, so they carry a derate of 10%, and every timing figure that rests on them is an estimate. Crossings between ``clk`` and ``apb_clk`` are bounded by ``set_max_delay`` of at most 1.0 ns without clock latency and are excluded from hold, and so is the path from each reset pin into its synchroniser (``apb_rst_n`` also falls under the APB budget). Every exception has a written reason in the constraints.

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 18 22 14 14 14 18

   * - interface
     - ports
     - input delay
     - output delay
     - clock
     - left inside
   * - write
     - ``wr_*``
     - 400 ps
     - 400 ps
     - ``clk``
     - 570 ps
   * - read
     - ``rd_*``, ``rq_*``
     - 450 ps
     - 450 ps
     - ``clk``
     - 520 ps
   * - command
     - ``cmd_*``
     - 500 ps
     - 500 ps
     - ``clk``
     - 470 ps
   * - descriptor
     - ``hd_*``
     - 400 ps
     - 400 ps
     - ``clk``
     - 570 ps
   * - APB
     - ``apb_*``, ``irq``
     - 5.0 ns
     - 5.0 ns
     - ``apb_clk``
     - 4.97 ns
   * - test
     - ``scan_*``, ``test_mode``
     - 500 ps
     - 500 ps
     - ``clk``
     - 470 ps

The share left inside is the period less the outside delay and the setup uncertainty. It must hold the port buffer, the wire and the register's setup or clock-to-output time, under the 5% derate. Every output is therefore driven straight from a register. The only gates after an output register are the reset gates of the handshake outputs (``wr_ready``, ``rq_ready``, ``cmd_ready``, ``rd_valid``, ``hd_valid``, ``apb_pready``, ``apb_pslverr`` and ``irq``), each an AND with its domain's reset state, because these outputs must fall at the assertion of the reset pin (Clocks and resets). The descriptor queue and the output buffers of the read port hold their oldest entry in the output register, and the entries behind it refill that register. The minimum input and output delays are 0. Inputs are driven by ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on the clocks), and every output drives 5 fF.

Kit update and ECO
------------------

The kit update arrives after routed closure and changes two things. It bans every SLVT cell of xp33 drive (30 cells, such as ``NAND2xp33_ASAP7_75t_SL``) and the SLVT XOR and XNOR gates (``XOR2*`` and ``XNOR2*`` with the ``_SL`` suffix). It raises wire capacitance by 10% on M1 to M3 and by 15% on M4 to M7. A script of the flow writes the updated don't-use list, layer RC and extraction rules at build time. The closed database is built with the original cell lists, which allow every drive and flavour that is not excluded for a recorded reason, and SLVT cells stay at most 35% of the standard cells for the chip's leakage budget.

Closure keeps margin for the update. Every run reports the instances that the update would ban, held to 4% of the standard cells, and a what-if timing run on the closed database with the updated RC measures the setup margin left. With the estimate of 58,000 instances after layout, 15% allows 8,700 changed or moved instances and 4% is 2,320, so the swaps use at most 4/15 of the ECO's allowance and about 6,400 instances remain for timing repair.

The ECO starts from the closed database without re-synthesis. It swaps each banned instance for the LVT cell of the same function and drive, which has the same footprint, repairs timing under the new RC and routes incrementally. The first repair judges the nets that it changes from placement, so their routes come out slower, and a second repair then works on the routed ECO database with the route's own parasitics and routes only what it changes. The outline, macros and pins stay fixed, and at most 15% of the standard-cell instances may change or move, counted against the closed database. The ECO's sign-off uses the same limits on the updated kit, with a frozen comparison against the closed database.

The share of changed cells is taken over the standard cells of the closed database, the macros, tap cells, filler and decap cells aside. A standard cell counts once, under the first of these that applies to it:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - kind
     - cell
   * - added
     - its name is not in the closed database, such as a hold buffer
   * - removed
     - its name is not in the ECO database
   * - resized
     - its master differs, the swaps of banned cells included
   * - moved
     - same master, another place or orientation

Filler and decap cells are removed before repair and placed again after routing. Unchanged cells are locked while new and resized cells are legalised. A banned instance is one whose master is named in the update's don't-use list. The list's wildcard patterns are the flow's own exclusions, which hold repair lifts for the delay cells on purpose, so they are not counted. The ECO database must hold no banned instance. The frozen comparison of the ECO's sign-off gives the same share from its own figures, where a resized cell that also moved counts twice, so it can read slightly higher. Standard-cell places are left out of the frozen comparison, because the legaliser shifts a different set of resized cells in every run. They count in the share, and ``eco/eco_share.py`` also fails when an SRAM is added, removed or moved.

Sizes
-----

The planned size is the synthesised count at two edit engines: 86,109 cells, of which 19,743 are flip-flops and 79,640 are neither buffers nor ties. The 22 macros are not counted. The count is that of the flow's flat synthesis (``make synth``) of the RTL of commit 36b2bda, with ``EDIT_ENGINES`` = 2, mapping for the 1,000 ps period and the flow's don't-use list. The list leaves out seven complex gates that the router reaches poorly. The RTL of commit 2f3675f gave 82,053 cells before they were left out (runs ``next-1`` and ``next-2``) and 84,655 after.

``make size-table`` derives the count by unit. It repeats the flow's synthesis with the hierarchy kept, so each unit is mapped on its own, and its total of 91,234 cells lies 5,125 cells (6.0%) above the flat count. For the RTL of commit 75eae6f, whose totals were 85,288 and 89,855 cells, 526 cells of the difference were optimisation across unit boundaries before mapping, such as constant or unread bits passed between units. They are the difference between the two syntheses' cell counts just before the ABC step. The other 4,041 cells were the mapping itself, which in the flat synthesis restructures logic across the boundaries. The flip-flops differ by seven. The command fails if the two totals differ by more than 8% in cells or 0.5% in flip-flops.

.. list-table:: Synthesis by unit, two edit engines (``make size-table``, RTL of commit 36b2bda)
   :header-rows: 1
   :widths: 34 36 15 15

   * - unit
     - modules
     - cells
     - flip-flops
   * - lanes
     - ``pb_lane`` x4
     - 35,008
     - 7,916
   * - writer
     - ``pb_write``
     - 1,644
     - 393
   * - allocator
     - ``pb_alloc``
     - 10,336
     - 1,193
   * - bank scheduler
     - ``pb_bank_sched``
     - 547
     - 64
   * - link pipelines
     - ``pb_link`` x4
     - 4,726
     - 812
   * - read engine
     - ``pb_read``
     - 1,355
     - 258
   * - edit engines
     - ``pb_edit_engine`` x2
     - 2,644
     - 0
   * - TTL and checksum
     - ``pb_ttl_csum``
     - 4,555
     - 548
   * - alignment shifter
     - ``pb_align_shift``
     - 7,264
     - 1,024
   * - template merge
     - ``pb_template_merge``
     - 7,681
     - 3,592
   * - rewrite datapath
     - ``pb_rewrite_datapath``
     - 3,333
     - 725
   * - rewrite control
     - ``pb_rewrite``
     - 2,778
     - 790
   * - template store
     - ``pb_template``
     - 564
     - 271
   * - hazard scoreboard
     - ``pb_hazard``
     - 646
     - 68
   * - status
     - ``pb_status``
     - 291
     - 68
   * - APB registers
     - ``pb_apb``
     - 1,824
     - 336
   * - packet queue
     - ``pb_packet_queue``
     - 5,449
     - 1,667
   * - SRAM wrappers
     - ``pb_sram_data`` x16, ``pb_sram_link`` x4, ``pb_sram_template`` x2
     - 0
     - 0
   * - reset synchronisers
     - ``pb_reset_sync`` x2, ``pb_sync`` x2
     - 24
     - 8
   * - top glue
     - ``cullera_pb``
     - 565
     - 17
   * - total
     -
     - 91,234
     - 19,750

Clock gates count as cells. The macros belong to the lanes (data), the link pipelines (link) and the template store (template), and their wrappers hold no cells. The rewrite datapath row is the edit stage and the stage control of ``pb_rewrite_datapath``, without the four units above it.

Against the RTL of commit 2f3675f, the lanes gained 572 cells for the output register that now drives the ``rd_`` pins alone, with its mux and clock gate. Units whose RTL did not change moved by up to 222 cells (4.7%, link pipelines) with the same netlists before the ABC step, and a unit's count is good to a few percent only.

An edit engine is 1,322 cells, 1.6% of the block, and the shifter and the merge around it are far larger, so the engine count moves the size little. ``EDIT_ENGINES`` is 2, the smallest value allowed. A command with five or six edits then takes a second slot, which the specification accepts for packets that need more edits than a pass applies.

Registers of 512 bits or more hold 14,336 of the flip-flops. Each stage of the rewrite datapath is one cycle of the 12-cycle rewrite path (section Rewrite pipeline), because a 512-bit edit pass, shift or merge leaves no room in the 1.0 ns cycle for the next one.

.. list-table:: Register groups of 512 bits or more
   :header-rows: 1
   :widths: 34 10 56

   * - registers
     - bits
     - reason
   * - lane output buffers, five entries (``pb_lane``, ``read_data``, ``g_output``)
     - 2,560
     - the output register that drives the ``rd_`` pins alone, and the four entries that refill it. Five entries hold every cell that the read engine has issued and not yet sent, so the read port keeps one cell a cycle while ``rd_ready`` is low at times.
   * - write-back registers, one a bank (``pb_lane``, ``g_bank``)
     - 2,048
     - hold a bank's cell of a rewrite result from the issue in cycle 9 until the bank's port takes it (section Write-back), while the datapath output registers take the next result
   * - head buffer, three slots (``pb_lane``, ``g_head``)
     - 1,536
     - the heads of the three oldest packets that lack commands, which a command takes in cycle 1 without a bank read (section Head buffer)
   * - template slots (``pb_template_merge``, ``g_slot``)
     - 2,048
     - a template read in cycle 1 waits here for its merge in cycle 7, and also while its command waits in the command register. Takes are at least two cycles apart, so three slots hold the templates of taken commands and the fourth that of the waiting command. The template macros are read once for each command, and a template load never waits more than one cycle for a read.
   * - free bitmaps, 256 bits a bank (``pb_alloc``, ``free_map``)
     - 1,024
     - the bitmap update and the search for the next free index close in one cycle (section Timing loops), and the search reads every bit
   * - lane input queue, two entries (``pb_lane``, ``g_input``)
     - 1,024
     - the input registers beside the ``wr_`` pins. A cell is taken at the pin whatever the writer does in that cycle, and the second entry holds a cell accepted while the first waits for a bank.
   * - writer register (``pb_lane``, ``writer_cell``)
     - 512
     - the cell at the head of the input queue, registered in front of the data macros, and the source of the head capture
   * - edit stage (``pb_rewrite_datapath``, ``edit_head``)
     - 512
     - cycles 2 and 3: the head through both edit passes, and through the recirculation of a command with five or six edits
   * - TTL and checksum stage (``pb_ttl_csum``, ``head``)
     - 512
     - cycle 4
   * - alignment shifter, coarse and fine stages (``pb_align_shift``, ``coarse_head``, ``fine_head``)
     - 1,024
     - cycles 5 and 6
   * - merge stage (``pb_template_merge``, ``head``)
     - 512
     - cycle 7
   * - datapath output registers (``pb_template_merge``, ``first``, ``second``)
     - 1,024
     - cycle 8: N or the one-cell result, and the remainder kept by H, held while the plan of cycle 9 loads the write-back registers

Layout adds hold buffers, port buffers and the clock tree. Run ``next-2`` grew from 82,053 cells at synthesis to 118,034 in its final database, 21,223 of them hold cells.

Verification
------------

The Python reference model (``model/pb_model.py``) gives the expected results, and the scheduling model estimates lost rewrite slots for the policy above. The self-checking testbench is written from this specification and Cullera-PB interface. Each run is selected by ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - content
   * - ``workload``
     - sustained traffic in which the cells written equal the cells read, and the activity for power. It prints ``FIGURE cells_in_per_cycle``, ``cells_out_per_cycle``, ``rewrites_per_cycle`` and ``rewrite_slots_lost_pct``, and never the latency figure. A further phase holds commands back until ten two-cell packets wait, so that every head is prefetched, and fails if more than 5% of its rewrite slots pass without a command accepted. Four further phases apply the same check to one-cell packets of 64 bytes with a 64-byte prepend, so that every result has two cells, with 32 packets waiting and each copy requested 3 cycles after its descriptor, with 8 packets waiting and requests 1 cycle after, and with 3 and then 4 packets waiting and requests 4 cycles after. In the last two of them the next packet is offered for the edge at which a command transfers, so its first cell is often written in the cycle that releases its head slot or in the cycle before. The command-rate phases keep a fixed number of complete packets waiting for commands, the one being written counted, and offer the next packet for the first or the second edge after the edge at which a packet's last command transfers. A command is offered in every cycle and each copy is requested a fixed number of cycles after its descriptor. Each case prints ``FIGURE rate_CASE_rewrites_per_cycle`` over 6,000 cycles after 1,000 of warm-up and fails if more than 5% of its slots are lost. The cases, with 3 packets waiting, are one-cell packets of 4 copies requested 2 cycles after the descriptor, two-cell packets of 4 copies requested after 4, one-cell packets of 64 bytes with a 64-byte prepend in 2 copies requested after 4, and the same packets in 8 copies with 10 packets waiting, requested after 2. The unicast cases are one-cell packets of 64 bytes with a 64-byte prepend, so that every result has two cells, with 3 packets waiting and requests 4 and 6 cycles after the descriptor, 4 waiting with requests after 3, and 5 waiting with requests after 4, each with both feeds (section Head buffer). A last phase builds a backlog of multicast copies in three cases (two-cell packets of 4 copies, one-cell packets of 8 copies with a 64-byte prepend, three-cell packets of 8 copies). The traffic manager holds back requests until 60 copies are described and then requests them oldest first. The phase prints ``FIGURE backlog_CASE_cells_out_per_cycle`` and fails below 0.977 cells a cycle, counted in the cycles that follow a cycle with four or more described copies not yet requested.
   * - ``latency``
     - single commands without contention, a six-edit command and a prepend included. It prints ``FIGURE rewrite_latency_max``.
   * - ``multicast``
     - multicast packets with a prepend on every copy
   * - ``drop``
     - dropped copies, earlier and last
   * - ``backpressure``
     - ``rd_ready`` and ``hd_ready`` held low at times in mid-traffic, so that reads stall while write-backs are queued. A template half is then loaded while commands with prepends are held back, once by ``hd_ready`` and once by a read stall that leaves no free cell. The load must complete without ``apb_pslverr`` within six wait states, and every command must use the template stored when it was accepted.
   * - ``full``
     - the buffer filled with commands held back, then an eight-copy command with a prepend, and four reserve rounds in which the copies stored in two banks stay unread while the last free cells are taken and the prepends must still complete
   * - ``chain``
     - packets of 63, 64 (ending on its 64th cell) and 65 cells or more, with the checker, the drops and the free cells checked after each
   * - ``underflow``
     - a second read of a copy
   * - ``inject``
     - each checker fired through INJECT, with FIRST, COUNTS, CLEAR and ``irq``
   * - ``reset_core``
     - a core reset alone in mid-traffic, with the neighbour models reset too, and an access in the first cycle after it ends
   * - ``reset_apb``
     - an APB reset alone in mid-traffic, and an access in the first ``apb_clk`` cycle after it ends, and APB resets at phases across the ``apb_clk`` period during template loads, after which template 0 must be intact

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The sign-off mutant check leaves four mutants alive. None of them changes a result that this specification or Cullera-PB interface defines, so no run of the testbench can fail on them. One of them moves the cycles of some port transfers within the freedom that the interface leaves, one changes how long a rewrite result stays marked, one could start a read one cycle earlier but did not change any run, and one changes nothing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - place
     - change
     - effect at the ports
   * - ``pb_hazard.sv:49``
     - slot 1 of the bank 2 link queue is not counted for writer tag 0
     - ``cmd_ready`` and the transfers after it can come earlier
   * - ``pb_hazard.sv:94``
     - a marked result's packet sequence number is loaded in every cycle except the one that marks it
     - read requests of a marked head can be held in other cycles, within the interface's freedom
   * - ``pb_bank_sched.sv:177``
     - the write-back age wraps from 3 to 0 instead of holding at 3
     - none seen, at most one cycle earlier for a read after a write-back pause
   * - ``pb_read.sv:387``
     - bit 0 of the drop walk's next position is inverted, which holds the position at 0
     - none

The figures for the third and fourth below come from the twelve runs of the testbench at seeds 1 to 8 on the RTL of commit 656d377, with the design's signals probed from outside the bench, and from the same runs with each mutant applied to a copy of the RTL. The probes were not repeated on the present RTL, and the arguments for the first two rest on the reasoning given.

A packet is handed to the packet queue in the cycle after its last cell and enters the queue once every link entry it wrote has left the bank queues. The first mutant lets a packet of tag 0 enter while its entry still waits in slot 1 of bank 2's queue. Nothing reads that entry before it is written. A count decrement and a drop walk step are held while the bank has queued entry writes or a push that must wait, and the rewrite unit takes H's entry from the packet queue, so only the read walk of a copy can read it. While entries are queued, only read walks make count writes, and after three such cycles the queue's stall pauses the read engine. Even the last of four queued entries is therefore written by the end of the 13th cycle after its push, and every entry of a packet is pushed by the cycle of its handover. The first command of the packet is accepted in the cycle after the handover at the earliest, its descriptor is taken in cycle 10 and the request in cycle 11, so the read walk issues its head's link read no sooner than the 14th cycle after the handover and the entry is written first. An early entry also ends the mark that ``pb_hazard`` keeps on the result until its packet has entered, which the same count makes redundant, and it lets the packet's head prefetch compete for banks that the rewrite unit has planned, which moves only the cycle in which the head lands.

The second mutant loads a marked result's sequence number in every cycle except the one that marks it. The mark then starts with the number that the rewrite unit presented in the cycle before, and later loads take the numbers of newer results, so it can end earlier or later than it should. Since the mark is not needed for order (the count above), only the cycles of read transfers can move.

A write-back that has lost its bank to the read engine for three cycles raises ``writeback_stalled``. The read engine issues nothing in that cycle, so the bank has no read in the next cycle and the write-back takes it then. The saturation holds the age at 3 through that next cycle and pauses the read engine once more. With the third mutant the age wraps to 0 and the read engine may issue in that cycle. The write-back is written in the same cycle in both cases, so only the start of a later read can move, by one cycle, and ``rd_valid`` may fall between cells. The age held at 3 in 33 cycles of the probed runs, all of them in the ``drop`` run, and with the mutant every run took exactly as many cycles as without it.

A drop walk starts at H's successor at position 0 and ends at a cell marked last, or at position 63, where it also fires the chain-length checker. The fourth mutant keeps the position at 0, so the walk ends only at a cell marked last. The writer stores at most 63 cells of a packet and marks the last one stored, and a rewrite changes no link entry after H, so a drop walk meets its last cell at position 61 at the latest and never reaches position 63. A drop walk of 64 cells without a last cell needs a corrupted link entry, or cells that protocol errors have freed early and the writer has taken again, and the interface defines no outcome for either. The highest position that a drop walk reached in the probed runs is 61, in the ``chain`` and ``random`` runs.

