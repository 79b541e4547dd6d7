Cullera-PB interface
====================

Cullera-PB stores packets as chains of 64-byte cells, rewrites the head cell of each copy of a packet from an edit command, and returns a head descriptor for each command. The traffic manager reads each copy back out by its head pointer. This document gives what is seen at the ports and registers, with the outcome wherever two requests meet on one cell, entry, bank or register.

Every port except the APB, scan and test pins belongs to the ``clk`` domain. A valid/ready port transfers in a cycle in which valid and ready are both high at the rising edge of ``clk``. Once valid is asserted, the sender holds valid and the payload until the transfer. The block never makes its own valid depend on the same cycle's ready.

Byte ``k`` of a cell (0 to 63) is carried on bits ``8k+7`` to ``8k`` of a 512-bit data bus. A 16-bit field at byte offset ``2w`` is big-endian: byte ``2w`` holds bits 15 to 8.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - port
     - dir
     - bits
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``apb_clk``
     - in
     - 1
     - register clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_rst_n``
     - in
     - 1
     - register reset, active low, asynchronous assertion
   * - ``wr_valid``, ``wr_ready``
     - in, out
     - 1, 1
     - cell write handshake from the parser
   * - ``wr_data``
     - in
     - 512
     - cell bytes
   * - ``wr_sop``, ``wr_eop``
     - in
     - 1, 1
     - first and last cell of a packet (both set for a one-cell packet)
   * - ``wr_bytes``
     - in
     - 7
     - valid bytes in the cell, 1 to 64, from byte 0 upwards
   * - ``wr_copies``
     - in
     - 4
     - copies of the packet, 1 to 8, read with the first cell
   * - ``rd_valid``, ``rd_ready``
     - out, in
     - 1, 1
     - cell read handshake to the traffic manager
   * - ``rd_data``, ``rd_sop``, ``rd_eop``, ``rd_bytes``
     - out
     - 512, 1, 1, 7
     - cell bytes, first and last cell of the copy, valid bytes
   * - ``rq_valid``, ``rq_ready``
     - in, out
     - 1, 1
     - read request handshake from the traffic manager
   * - ``rq_head``
     - in
     - 10
     - head pointer of the copy to read, from a descriptor
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - edit command handshake from the match-action stage
   * - ``cmd_data``
     - in
     - 128
     - edit command
   * - ``hd_valid``, ``hd_ready``
     - out, in
     - 1, 1
     - head descriptor handshake to the queue manager
   * - ``hd_data``
     - out
     - 48
     - head descriptor
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1, 1, 1
     - APB control, ``apb_clk`` domain
   * - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - APB byte address and write data
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB read data, ready and error
   * - ``irq``
     - out
     - 1
     - level interrupt, ``apb_clk`` domain
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - scan shift enable and test mode, held low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain inputs and outputs

Writing packets
---------------

A packet is a run of cells from a cell with ``wr_sop`` to the next cell with ``wr_eop``. Every cell is stored with its own ``wr_bytes``, so cells other than the last normally carry 64. ``wr_copies`` is read from the first cell and gives the number of edit commands, and of reads, that the packet will receive. A ``wr_copies`` outside 1 to 8, a cell without ``wr_sop`` outside a packet, and a ``wr_sop`` inside an open packet are protocol errors, with an undefined result.

A packet is complete when its last cell has been transferred. A packet of at most 63 cells is stored whole. The 64th cell of a packet fires the chain-length checker, whatever its ``wr_eop``. That cell and every later cell up to ``wr_eop`` are accepted and discarded, and the packet is marked truncated. The first 63 cells stay stored, with the 63rd marked last, until the packet's commands, which are carried out as drops, free them. A packet of exactly 64 cells is therefore truncated as well, so a stored chain has at most 63 cells and a copy with a prepend at most 64.

``wr_ready`` is low while fewer than four cells would stay free after the next cell, or while fewer than two banks have four or more free cells. The count includes the cells already accepted and the new cells of a rewrite result that is waiting to be written, whether or not they are written in that cycle. These cells are kept for the rewrite unit, so that a full buffer back-pressures the parser and never blocks the commands that drain it. ``wr_ready`` is also low while the packet queue holds 32 complete packets that still lack commands. A packet whose last command is accepted still counts in the cycle after the acceptance, so after such a command ``wr_ready`` rises one cycle later than the count alone would allow. ``wr_ready`` can also fall for a cycle when no bank port is free for the writer.

Edit commands
-------------

Commands bind to packets in the order in which the packets were completed. The k-th command that binds to a packet acts on copy k (from 0). Once a packet has received ``wr_copies`` commands, the next command binds to the next packet. ``cmd_ready`` is low unless a complete packet still lacks commands, so a command is accepted only when it has a packet to act on. At most one command is accepted in any two consecutive cycles.

.. list-table:: Edit command fields (``cmd_data``)
   :header-rows: 1
   :widths: 20 12 68

   * - field
     - bits
     - meaning
   * - drop
     - 0
     - 1: the copy is dropped, 0: the copy is forwarded
   * - queue
     - 8:1
     - queue number, copied to the descriptor
   * - template
     - 14:9
     - template index, 0 to 63
   * - encapsulation length
     - 21:15
     - bytes of template to prepend, 0 to 64 (above 64 is a protocol error)
   * - TTL enable
     - 22
     - 1: decrement the TTL and update the checksum
   * - TTL offset
     - 28:23
     - byte offset of the TTL in the head cell
   * - checksum word
     - 33:29
     - the checksum is the 16-bit word at byte offset ``2 * checksum word``
   * - edit count
     - 36:34
     - number of byte edits, 0 to 6 (7 acts as 6)
   * - edit i, i = 0 to 5
     - 37 + 14i + 13 : 37 + 14i
     - byte offset in bits 5:0 and byte value in bits 13:6 of the 14-bit group
   * - reserved
     - 127:121
     - ignored

A forwarded copy is processed from its head cell H, of ``B`` valid bytes, as follows.

1. Edits ``i`` = 0 up to the edit count minus one, in that order, set byte ``offset`` of the head cell to ``value``. A later edit of the same byte wins. Offsets refer to the 64 bytes of the head cell as written, and an edit at an offset at or above ``B`` changes nothing that is read out.
2. With TTL enable set, the TTL byte ``T`` at the TTL offset of the edited cell is replaced by ``T - 1``, unless ``T`` is zero, in which case nothing is changed. The checksum word ``HC`` is then updated incrementally as ``HC' = ~(~HC + ~m + m')`` in 16-bit one's complement arithmetic, where ``m`` and ``m'`` are the 16-bit word that holds the TTL (at byte offset ``TTL offset & ~1``) before and after the decrement. A TTL byte inside the checksum word is a protocol error.
3. The result is the first ``L`` bytes of the template, followed by the ``B`` bytes of the edited head, where ``L`` is the encapsulation length. The template is the one stored at the template index when the command is accepted.
4. When ``B + L`` is at most 64, the result is one cell of ``B + L`` bytes. Otherwise it is a full new head cell N of 64 bytes followed by a cell of the last ``B + L - 64`` bytes.

Where the result takes the place of H depends on the copy. The last copy of a packet (copy ``wr_copies - 1``, so every unicast packet) rewrites H in place. A one-cell result is written into H. A two-cell result is a newly allocated N, linked to H, and H keeps the last ``B + L - 64`` bytes, moved to byte 0. An earlier copy never changes H. It writes its result into one or two newly allocated cells, links the last of them to H's successor (or marks it last in the packet, where H was), and gives up its claim on H.

A dropped copy gives up its claim on every cell of the packet, and nothing of it can be read.

Every command returns one descriptor, in command order. A descriptor is valid for exactly one read, through ``rq_``.

.. list-table:: Head descriptor fields (``hd_data``)
   :header-rows: 1
   :widths: 20 12 68

   * - field
     - bits
     - meaning
   * - head
     - 9:0
     - pointer of the copy's first cell ``{bank[1:0], index[7:0]}``, 0 for a drop
   * - queue
     - 17:10
     - queue number from the command
   * - bytes
     - 30:18
     - bytes in the copy, prepended bytes included, 0 for a drop
   * - cells
     - 37:31
     - cells in the copy, 0 for a drop
   * - drop
     - 38
     - the copy was dropped
   * - truncated
     - 39
     - the packet was truncated at 63 cells, and the copy was dropped
   * - copy
     - 42:40
     - copy index of the command
   * - reserved
     - 47:43
     - zero

Latency and rate
~~~~~~~~~~~~~~~~

The edit stage applies ``EDIT_ENGINES`` edits a pass (a build option of the block, 2 to 6, set in ``pb_pkg``) and makes two passes in a command slot of two cycles. A command with more than ``2 * EDIT_ENGINES`` edits recirculates and takes a second slot.

With ``hd_ready`` held high and no other command in flight, ``hd_valid`` rises at most 12 cycles after the cycle in which the command is accepted (counted as cycle 0, so ``hd_valid`` in cycle n is first sampled high at the n-th ``clk`` edge after the edge at which the command transfers), whatever the command's edit count and encapsulation length. A command whose edits fit one slot gives ``hd_valid`` in cycle 10 where its head cell is in the head buffer, which holds the heads of the three oldest packets that still lack commands. A command that recirculates gives it two cycles later.

At the sustained rate the block accepts one cell on ``wr_``, sends one cell on ``rd_`` and accepts one command every two cycles, for commands whose edits fit one slot. A command slot is lost when the head cell is not in the head buffer in time, or when bank ports are not free for the command's writes in its slot. While ``hd_ready`` holds back descriptors, commands are accepted until the descriptor queue and the rewrite pipeline are full, and ``cmd_ready`` then stays low.

Reading packets
---------------

Each accepted ``rq_head`` reads one copy. Requests are served in the order accepted, and the cells of one copy leave on ``rd_`` in chain order, with ``rd_sop`` on the first and ``rd_eop`` on the last, and no cell of another copy between them. ``rd_valid`` may fall between cells. ``rd_bytes`` gives the cell's valid bytes, and bytes above them in ``rd_data`` are undefined.

A cell is freed when every copy that can reach it has been read or dropped. A request for a descriptor that has already been read, or for a pointer that is not the head of a live descriptor, is a protocol error. Where it meets a cell whose count is already zero, the reference-count checker fires, the count stays zero and the read goes on. A walk that passes 64 cells without a cell marked last fires the chain-length checker and ends the copy, with ``rd_eop`` on the 64th cell.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - a read of a copy whose descriptor has just left, while its in-place write has not reached the bank
     - the read returns the rewritten cell
   * - reads of several copies of one packet, in any order, before or after later copies' commands
     - each read returns its own copy's head and the shared cells as written
   * - a command for the last copy while an earlier copy's read or drop is still walking the shared cells
     - both complete, and the shared cells are freed when the last of them has passed
   * - the count decrement of an earlier copy's command and a read decrement of the same cell in one cycle
     - both take effect, in either order
   * - two cell allocations in one bank in one cycle, or the allocation of a cell that is not free
     - cannot arise from the ports, and fires the double-allocation checker
   * - a template load while a command reads that template
     - each 32-byte half is read whole, old or new. A command accepted after the load's APB transfer ends sees the new template
   * - a cell written by the writer and a command's cell write aimed at one bank in one cycle
     - the bank scheduler serves one and delays the other, with no loss
   * - an APB access to a core-side register while the core is in reset, or a core reset during such an access
     - the access ends with ``apb_pslverr``, or completes without error where the core acted on its request outside the reset. One that ends with ``apb_pslverr`` has no effect, except that a TEMPLATE_LOAD may have written its half
   * - a clear and a new firing of the same checker in one cycle
     - the firing wins, and the flag stays set

Registers
---------

The registers are 32 bits wide at word addresses of ``apb_paddr``. Reserved bits read 0 and ignore writes. An access to an unmapped or unaligned address ends with ``apb_pslverr`` and has no effect. A read of a write-only register returns 0, and a write to a read-only register is ignored, both without error in the first access cycle, except that such an access to a core-side register ends with ``apb_pslverr`` while the core is in reset. Registers marked core-side are reached through a request and acknowledge handshake to the ``clk`` domain, so their access holds ``apb_pready`` low for a few ``clk`` and ``apb_clk`` cycles. Every other access completes with ``apb_pready`` high in its first access cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - STATUS
     - RO
     - bit 0 chain-length flag, bit 1 double-allocation flag, bit 2 reference-count flag, bit 3 core in reset
   * - 0x004
     - IRQ_ENABLE
     - RW
     - bits 2:0 enable ``irq`` for the flag of the same bit, reset 0
   * - 0x008
     - CLEAR
     - WO, core-side
     - a 1 in bit ``n`` (2:0) clears flag ``n``, its count, and the first-failure code where it names checker ``n``
   * - 0x00C
     - INJECT
     - WO, core-side
     - a 1 in bit ``n`` (2:0) fires checker ``n`` once, as if its condition had occurred
   * - 0x010
     - FIRST
     - RO, core-side
     - bits 1:0 the checker whose firing set a flag while FIRST was 0 (0 none, 1 chain length, 2 double allocation, 3 reference count), the lower checker where two fire in one cycle. It returns to 0 when CLEAR clears the flag of the checker it names
   * - 0x014
     - COUNTS
     - RO, core-side
     - bits 7:0, 15:8 and 23:16: firings of checkers 0, 1 and 2 after the first, saturating at 255
   * - 0x020 to 0x03C
     - TEMPLATE_DATA0 to 7
     - RW
     - 32 bytes of template staging, byte ``4k + j`` of the half in bits ``8j+7:8j`` of TEMPLATE_DATAk, reset 0
   * - 0x040
     - TEMPLATE_LOAD
     - WO, core-side
     - bits 5:0 template index, bit 8 half (0: bytes 0 to 31, 1: bytes 32 to 63). Writes the staged 32 bytes into that half of the template

A checker's flag is set by its first firing and stays set until it is cleared. A firing while the flag is set only increments the count. ``irq`` is high while any flag is set whose bit is set in IRQ_ENABLE. The flags and the reset status in STATUS pass through two-stage synchronisers, so STATUS follows the core by up to three ``apb_clk`` cycles. FIRST and COUNTS are read from a snapshot taken in the ``clk`` domain when the read is requested. A write to TEMPLATE_LOAD completes once the template macro has been written.

The three checkers fire on:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - checker
     - condition
   * - chain length (0)
     - the 64th cell of a packet is written, or a read or drop walk passes 64 cells without a cell marked last
   * - double allocation (1)
     - two allocations of one cell in one cycle, the allocation of a cell that is not free, or the free of a cell that is already free
   * - reference count (2)
     - a decrement of a cell's count that is already zero

From the ports, a packet over 63 cells reaches the chain-length checker and a second read of a copy reaches the reference-count checker. Nothing at the ports reaches the double-allocation checker, so INJECT is its only test.

Resets
------

``rst_n`` resets the slice, and the parser, match-action stage, queue manager and traffic manager of the slice are reset with it. A core reset discards every stored packet, pending command and descriptor, frees every cell, and clears the checker flags, counts and first-failure code. Template contents are kept. From the assertion of ``rst_n``, ``wr_ready``, ``rq_ready`` and ``cmd_ready`` are low and ``rd_valid`` and ``hd_valid`` are low. They stay so up to and including the sixth ``clk`` edge after ``rst_n`` rises, and the block then accepts transfers as usual. APB accesses to core-side registers end with ``apb_pslverr`` while the core is in reset, and STATUS bit 3 is set. Because the reset status is synchronised, this lasts until STATUS bit 3 reads 0, up to three ``apb_clk`` cycles after the core's reset synchroniser releases, two ``clk`` edges after ``rst_n`` rises. The checker flags are cleared on the fourth ``clk`` edge of a core reset and are undefined in STATUS before it. A core-side access that meets a core reset ends as given in Requests that meet.

``apb_rst_n`` resets the APB registers, IRQ_ENABLE, the template staging and the APB side of the crossings. ``irq``, ``apb_pready`` and ``apb_pslverr`` are low from its assertion up to and including the fifth ``apb_clk`` edge after it rises, so no access completes in that time. Traffic on the ``clk`` ports is not affected. An access that has not completed when ``apb_rst_n`` asserts and is still held after the reset ends with ``apb_pslverr``, and the action of a core-side access may or may not have been taken. This includes an access whose setup phase is first sampled at the first rising ``apb_clk`` edge after the assertion. After a pulse of ``apb_rst_n`` that holds no rising ``apb_clk`` edge, an access whose setup phase is sampled at the first rising edge after it therefore also ends with ``apb_pslverr``, because the register unit cannot tell it from one that the pulse cut. At power-up, an access whose setup phase is sampled at the first ``apb_clk`` edge may end either way. The checker state in the ``clk`` domain is kept, so STATUS shows the flags again within three ``apb_clk`` cycles of the reset's end. Any other access can start in the first ``apb_clk`` cycle after ``apb_rst_n`` rises, and it is held with wait states until the register unit has left reset.

Both resets are synchronised inside the block. ``rst_n`` and ``apb_rst_n`` may assert at any time and release at any time. At power-up both must be asserted, and either can be released first, also before ``apb_clk`` has started.

Test
----

``scan_en`` and ``test_mode`` are low in functional operation. With ``test_mode`` high, the reset synchronisers are bypassed from the pins. With ``scan_en`` high, every flip-flop shifts from ``scan_in[n]`` to ``scan_out[n]`` along chain ``n``, in a chain order that the layout sets.
