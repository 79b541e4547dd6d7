Link protocol models
====================

The link entries of the four banks carry the whole cell ownership scheme of Cullera-PB. Each entry holds a count of the copies that still have to pass the cell. The writer, the rewrite unit and the read engine change the entries through the ``pb_link`` read-modify-write pipeline of each bank. Two Murphi models check the scheme. ``model/link_protocol.m`` checks the messages that the units exchange about cells. ``model/link_pipeline.m`` checks one bank's ``pb_link`` pipeline cycle by cycle. Both are checked exhaustively with Rumur by ``make model``.

Message model
-------------

The message model stores two packets at a time in four cells. Each packet has two copies and is one or two cells long as written. The two packet slots are reused without limit, so the model covers every order in which cells are freed and reallocated to the next packet. Each command binds to the oldest packet that still lacks commands and is one of three kinds: a forwarded copy whose edited result fits in one cell, a forwarded copy whose result needs two cells (a prepend), or a drop. The rewrite unit carries out one command at a time.

The messages are the ones that the units send about a cell.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - message
     - effect in the model
   * - allocate
     - takes a free cell from the bitmap for the writer or for a command
   * - write
     - the writer stores an original cell and writes its link entry with the count equal to the number of copies
   * - rewrite in place
     - the last copy relinks H, keeping its count, queues H's new data, and for a two-cell result allocates N with count 1, linked to H
   * - copy on write
     - an earlier copy allocates one or two cells with count 1, links the last of them to H's successor (or marks it last), queues their data and decrements H's count without writing H
   * - read walk
     - follows the chain from the descriptor's head, checks each cell's data, decrements each count and frees a cell at zero
   * - drop walk
     - the same walk without output, started by a drop command
   * - free
     - returns a cell to the bitmap, at once or when its queued write-back retires

Data writes of the rewrite unit wait in the bank's write-back queue and drain in any order and at any later time. A read of a cell with a queued write-back is served from the queue. Read and drop walks share one request queue and one walker. Each message checks that the cell is in a state that expects it, so a relink of a free cell or a second link write of a cell in use is an error. The writer takes a cell only while more than two cells are free, two being the most that one command allocates.

Cell contents are labels that name the packet, the slot's generation, and the part of the packet (original cell ``k``, one-cell result of copy ``c``, first or second cell of a two-cell result). The model derives the chain that each copy must still walk from the commands it has seen, and compares the hardware state against it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - property
     - check
   * - ownership
     - a cell is never allocated or freed twice. No cell on the remaining chain of a live copy is free. The count of every linked cell equals the number of live copies whose remaining chain contains it, so a cell is neither freed early nor leaked
   * - data
     - every cell of every read walk is the cell the copy expects and holds the expected label (the copy's own edited head, the original successors). The rewrite unit always edits the head as written
   * - order
     - every earlier copy changes H's count before the last copy does, whether by a copy-on-write decrement or by its drop walk
   * - deadlock
     - no state lacks a successor, and from every reachable state a state with no packet stored and every cell free can be reached

The liveness property is Rumur's, which asks that the drained state be reachable from every state. It does not assume fairness, so it shows that the protocol can always drain, given that the traffic manager eventually reads every descriptor.

Pipeline model
--------------

The pipeline model is one bank's link macro reduced to two words of two 32-bit entries, with a registered read port and a separate write port written by entry mask. One operation is accepted in each cycle or the cycle is idle. The operations are a read, a count decrement, a relink that overwrites next, bytes and end, and a fresh write of a whole entry. An operation accepted in cycle ``t`` presents its word address to the read port in cycle ``t`` and receives the word in cycle ``t + 1``. In that cycle the forward mux chooses its entry and the new entry is computed into the write register. The write port writes it at the end of cycle ``t + 2``.

The forward mux takes the entry from the write under way if it has the same word and half, else from the entry written at the last edge if that matches, else from the macro. The two compares are the ones that the timing has to close in one cycle, with the decrement behind them.

The macro's read of an entry that is written at the same edge may return either the old or the new value. The model tries both. A decrement of a zero count leaves zero, as the reference-count checker requires. Next, bytes and end are reduced to one bit and the count to 0 to 2, which is enough to tell every update apart. Words and halves are symmetric in the model, which Rumur uses to reduce the states.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - check
   * - latest value
     - the entry that each read, decrement or relink uses equals the entry left by all operations accepted before it
   * - no update lost
     - after every edge, every entry holds the value left by all operations whose writes are done, and no write is missing
   * - other entry survives
     - the other entry of the word written at the last edge still holds its own value

Results
-------

``make model`` generates each verifier with Rumur (2025.02.02, the distribution package), compiles it, runs it with four threads under a 300 s limit and prints the state count of each model. A failing property, an unreached cover, a time-out or a missing tool fails the target. Both models also carry cover properties that must be reached, which shows that the checks see the meeting cases. Among them are a read served from a queued write-back, a freed cell waiting for its write-back, the last copy's rewrite while an earlier copy is walking, a command waiting for a free cell, and operations that take each of the two forwarded entries. The run recorded here took 119 s of wall time, compilation included.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - model
     - states
     - rules fired
     - run time
   * - link protocol
     - 1,120,036
     - 4,002,872
     - 57 s
   * - link pipeline
     - 1,182,417
     - 34,010,673
     - 54 s

The message model passed on its first complete run. The pipeline model was first written with the entry written at the end of cycle ``t + 1`` and one compare, and passed with 348,624 states. With the write registered into cycle ``t + 2`` and still one compare against the write under way, it failed. An operation accepted two cycles after a write to its entry reads the macro at the same edge as that write and gets the old entry. The second compare against the entry written at the last edge fixes this. The first run of that version found no error but did not finish within the time limit, and keeping only the operation's own entry of the read word, with symmetric words and halves, brought it to the figures above. Every other counterexample below comes from a deliberately broken variant.

Design rules
------------

Building the models forced the following rules. The RTL must follow them.

1. A drop walk enters the read request queue when its command is carried out and is walked by the same walker as the reads, in queue order. The last copy's read or drop walk therefore always decrements H after every earlier copy has released it. Decrements by earlier copies may reach H in either order.
2. The copy-on-write decrement of H goes to ``pb_link`` before the command's descriptor is sent, and never waits in the bank's write-back queue. It always leaves H's count at one or more, so the rewrite unit never frees a cell and every free comes from a walk.
3. The in-place relink changes next, bytes and end and keeps the count, either as a read-modify-write or as a write masked to those fields. The copy of H's link entry in the packet queue gives the next pointer and byte count only, and its count is never written back.
4. A cell whose count reaches zero while a data write-back to it is queued is returned to the bitmap only when that write-back retires.
5. A read of a cell with a queued write-back is served from the queue, so a descriptor may leave before its command's data writes reach the bank.
6. The new cells of a command have a count of one. An earlier copy links its last new cell to H's successor, or marks it last where H was last.
7. The writer's reserve must hold at least the two cells that one command can allocate. The four cells in two banks kept by the writer meet this.
8. ``pb_link`` computes an operation's entry in the cycle its read data arrives and writes it from a register at the end of the next cycle. Its forward mux compares against both the write under way and the entry written at the last edge, so that operations on one entry run back to back without a stall. Writing in the data cycle would need one compare, but puts the macro's write port at the end of the one-cycle loop.
9. The write under way has priority over the entry written at the last edge.
10. Both compares use the word address and the entry half.
11. The wrapper never relies on the macro's read-during-write result for the entry being written.
12. A write enables only the 32 mask bits of its own entry and never writes the other entry back from read data.

Scope
-----

The message model leaves out banks, port grants and the steering of new cells, the head buffer (the head is read from its cell when the command is taken, which is the stricter case), byte counts and cell contents, and the timing and overlap of consecutive commands. It also leaves out packets longer than two cells, the chain-length limit and truncated packets, the checkers and their injection, resets, templates and descriptor back-pressure. Each link operation is one atomic step, which the pipeline model justifies. With two copies, two earlier copies never meet on H, so the case of an earlier copy's command decrement and another earlier copy's drop walk on H in one cycle is checked only as two consecutive operations on one entry in the pipeline model. The traffic manager never reads a descriptor twice.

The pipeline model passes every operation through the one pipeline and forwards whole entries. Writes that bypass it, such as field-masked entry writes queued apart from the count updates, are not covered and need their own ordering argument. It also leaves out the arbitration between the walker, the writer and the rewrite unit, the macro's enables and clocks, the checker flag itself, reset, and the full entry width. The read of the other entry of a word during a write to that word is assumed to return the stored value.

Broken variants
---------------

Each property was shown to fail on a broken variant of its model, checked in a scratch copy under the build area and not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - broken variant
     - result
   * - in-place relink rewrites the count from the packet queue
     - count invariant fails
   * - the same, count invariant and deadlock check removed
     - liveness fails, H is never freed
   * - freed cell returned to the bitmap before its write-back retires
     - cell allocated twice
   * - copy on write links its new cell to H instead of H's successor
     - walk runs past the copy's last cell
   * - read of a queued cell served from the macro
     - copy reads the wrong data
   * - copy-on-write decrement posted to the write-back queue
     - count invariant fails at once. With the posted decrement counted as a reader, the order check fails
   * - read requests overtake queued drop walks
     - order check fails
   * - drop walk frees every cell it passes
     - a reachable cell is free
   * - writer ignores the reserve
     - deadlock
   * - reserve of one cell
     - deadlock
   * - forwarding removed
     - an operation sees a stale entry one cycle after a write to its entry
   * - forwarding removed, stale-entry check removed
     - an update is lost
   * - one compare only, against the write under way
     - an operation sees a stale entry two cycles after a write to its entry
   * - forward priority reversed
     - after two decrements of one entry in consecutive cycles, the next operation sees the first result
   * - forward compares ignore the entry half
     - an operation sees the other entry of its word
   * - full-word write of the word as read
     - the other entry of the word is overwritten

The reserve variants were also run with the deadlock check turned off so that only the liveness property could catch them. Both ran past the 300 s limit, because a writer with a smaller reserve reaches many more states, so the liveness property is shown failing on the leak variant instead.

Testbench cases
---------------

Each counterexample is a case that the testbench must cover.

- A one-cell packet with two copies, both forwarded with one-cell results. After both reads the buffer accepts its full capacity again.
- An earlier copy with a prepend whose descriptor is read at once, while the writer and the next command both take cells. The read data is correct and the double-allocation checker stays clear.
- An earlier copy of a one-cell packet, forwarded and read. The copy has exactly its own cells, with ``rd_eop`` on the last.
- An earlier copy with a prepend read immediately after its descriptor, before its data writes can reach the bank. The read returns the new cells.
- An earlier copy with a prepend followed by a drop of the last copy while the bank's write-back queue is busy. H is freed once and the reference-count checker stays clear.
- A drop of copy 0 followed by a forwarded last copy whose read request arrives while the drop walk is still queued. The reference-count checker stays clear and every cell is freed.
- A drop of copy 0 followed by a forwarded copy 1 with a prepend. Copy 1 reads every shared cell intact.
- The buffer filled with commands held back, then an earlier copy with a prepend that needs two new cells. The command completes and the buffer drains.
- A three-copy packet with copy 0 dropped and copy 1 forwarded, the command spacing swept so that the drop walk and copy 1's decrement reach H in the same and in consecutive cycles. Both take effect and the last copy reads correctly.
- Copies of two packets read back to back whose cells have their link entries in one word. Each copy reads its own chain and both packets' cells are freed.
- Commands and reads on one packet spaced so that operations reach H's link entry one and two cycles apart, and three in consecutive cycles. The count ends correct and H is freed once.
