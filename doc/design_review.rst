Cullera-PB design review
========================

The architecture was reviewed before design work began by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each finding below was shown with a failing case. The fixes are part of Cullera-PB specification, and the last column names the testbench run (``+test=NAME``), model or flow run that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - With one 4:1 read mux a lane, the read engine holds it every cycle at the sustained rate, so a head read has no path to the rewrite unit, and either every rewrite slot or half the output rate is lost.
     - serious
     - A second 4:1 read mux in each lane feeds the head buffer.
     - ``workload``, scheduling model (``model/pb_schedule.py``)
   * - 2
     - Head reads lose more than 5% of slots. A reader that holds a link port and a data port in different banks, with packet boundaries and new cells that put consecutive reads in one bank, refuses about 1/16 of slots with 2-cell packets, and up to a quarter when it straddles two banks.
     - serious
     - The reader issues a cell's data and link reads in one bank in one cycle. H's link entry is kept in the packet queue, heads are captured or prefetched into a two-entry head buffer, and new cells avoid the bank of the cell they link to or from.
     - scheduling model (lost slots with packet boundaries), ``workload``
   * - 3
     - At 4 engines a five- or six-edit command recirculated through the bank reaches ``hd_valid`` in cycle 19 to 21, later descriptors overtake it or slots go idle, and even a single pass reached ``hd_valid`` in cycle 12 with no spare cycle.
     - serious
     - The edit stage holds the head for a second cycle, and TTL, checksum, shift and merge run once. With the head buffer ``hd_valid`` rises in cycle 10. At 2 engines a five- or six-edit command takes a second slot.
     - ``latency``, with a six-edit command and a prepend
   * - 4
     - With commands held back, 32 packets fill all 1,024 cells, and the first command that needs a new cell (a prepend, or an earlier multicast copy) never gets one, so no descriptor leaves and nothing is freed.
     - serious
     - The writer keeps four free cells in at least two banks in reserve for the rewrite unit.
     - ``full``, message model (``model/link_protocol.m``)
   * - 5
     - An unterminated or overlong packet hangs the buffer before any checker fires, and a 70-cell packet leaks the cells past the walk limit.
     - serious
     - ``pb_write`` counts cells, fires the chain-length checker at the 64th cell, discards the rest of the packet and carries its commands out as drops. The walk limit stays as a second guard.
     - ``chain``
   * - 6
     - A core reset of the block alone lets commands in flight from the match-action stage bind to packets written after the reset, and the queue manager keeps descriptors whose cells are now free.
     - serious
     - ``rst_n`` is the slice reset, shared with the parser, match-action stage, queue manager and traffic manager.
     - ``reset_core``, with the neighbour models reset too
   * - 7
     - An earlier multicast copy with a prepend would change H, or needs two new cells where one was allocated.
     - minor
     - Such a copy allocates N and a second cell for the remaining bytes and never writes H.
     - ``multicast``, message model
   * - 8
     - Queued write-backs granted last can wait a whole readout, stall the rewrite unit and, with a stalled read, hang the read port.
     - serious
     - A write-back that a read hits, or whose queue is full, is granted second. Reads of a queued cell are served from the queue, and the writer and new cells avoid banks with queued write-backs.
     - ``backpressure``, scheduling model
   * - 9
     - The double-allocation checker cannot be reached from the ports, and a second read of a freed copy fires the reference-count checker instead.
     - minor
     - Each checker has an APB error-injection control, and the specification states which checker each protocol error reaches.
     - ``inject``, ``underflow``
   * - 10
     - Multi-bit counts and the first-failure code had no crossing scheme, and per-bit synchronisers can read a count passing from 7 to 8 as 15 or 0.
     - minor
     - Counts and the first-failure code stay in the core domain and are read as a held snapshot through the request and acknowledge handshake.
     - ``inject``, ``reset_apb``
   * - 11
     - Nothing limited the cells that the kit update bans. At the 35% SLVT ceiling, the swaps alone can use the whole 15% change allowance of the ECO.
     - serious
     - Every run reports the would-be-banned instances, held to 4% of the standard cells at closure, and a what-if timing run with the updated RC sizes the setup margin.
     - the flow's kit-update report of would-be-banned instances, the what-if timing run
   * - 12
     - IR drop was planned at the typical corner, while the specification's targets stand at SS, 0.63 V, where the same current is a larger share of a lower supply.
     - minor
     - IR drop is measured at SS.
     - IR-drop analysis at SS
   * - 13
     - The layout allowance of about 7,000 cells was too low for the hold, port, shift and clock cells (about 11,000), and the early macro clock was aimed at the data macros, whose inputs are driven from far away, instead of the link and template macros.
     - minor
     - The estimate is 47,000 instances at synthesis plus about 11,000 in layout. Each macro group's clock arrival is set from the first hold report.
     - synthesis cell count
   * - 14
     - With head prefetches at the lowest port priority, the workload mix (one to four cells, some multicast and prepends) loses 6.1% of command slots, because bursts of short packets leave more than two packets waiting and the prefetch loses the head's bank every cycle of its slot.
     - serious
     - The prefetch is granted ahead of the writer and the rewrite unit's writes, which keeps the writer's new cells off the prefetch's bank. In the model, the steering alone loses 0.59% and the steering with the oldest head's prefetch raised to priority 2 loses 0.05%.
     - scheduling model, ``workload`` (0.00% lost on the RTL)
   * - 15
     - In the link pipeline with the write-back in the cycle after the read data, an operation two cycles behind a write to its entry reads the old value with the single forward of the plan.
     - serious
     - A second compare forwards the entry written at the last edge, with the write under way taking precedence, compared on word and half.
     - pipeline model (``model/link_pipeline.m``)
   * - 16
     - With four free cells split three and one between two banks, the writer can take the single cell, leaving three cells in one bank where an earlier copy with a two-cell result cannot place its cells, and with commands held back nothing frees a cell.
     - serious
     - The reserve is checked after every allocation of the cycle, so that at least four free cells in at least two banks remain.
     - ``full``, message model
   * - 17
     - The engine count was expected to move the size most, but the first synthesis gave 81,035 cells at four engines, and the rewrite datapath alone moves by about 2,700 cells from four engines to two.
     - minor
     - ``EDIT_ENGINES`` is set to 2, nearest 50,000, and commands with five or six edits recirculate once. The size above the estimate stays an open item of the specification.
     - synthesis cell count, ``latency``, ``workload``
   * - 18
     - Bank 0 has four free cells and bank 1 one, every stored packet waits for commands and no descriptor is out. The writer takes a cell in bank 0, and its next cell, which must avoid bank 0, takes bank 1's last. The three free cells now lie in bank 0, where the oldest command, a unicast prepend with H in bank 0, cannot place N, so nothing is allocated, read or freed.
     - serious
     - A bank's last free cell is never taken by the writer while fewer than three banks have two, so the second cell waits, and the reference model checks the reserve after the take. The testbench's reserve rounds then showed that a cell so refused was already accepted and could wait for a read without bound while the traffic manager held the copies in the other banks. ``wr_ready`` therefore also needs two banks with at least four free cells each, so that an accepted cell always has a bank.
     - reference model (four and one free cells), ``full`` (reserve rounds)
   * - 19
     - With match-action latency keeping about ten two-cell packets queued, no head is captured and every head is prefetched. When the reader, the writer and the rewrite unit's writes all go ahead of the prefetch, each data port is 62.5% busy, and the scheduling model loses 13.06% of slots at the worst two-cell alignment and 5.48% in the workload mix with late commands, almost all for want of a head.
     - serious
     - The prefetch goes ahead of the writer and the rewrite unit's writes, with three head buffer entries. With the prefetch behind the writer the model loses no slot with the deep queue and 0.21% in the deep workload mix, but the RTL lost 5.05% of slots with 32 one-cell packets waiting, each given a two-cell result and read 3 cycles after its descriptor, and 7.80% with 8 waiting and reads 1 cycle after. With the prefetch ahead of the writer it loses 3.45% and 0.40%. The model counts a slot as lost when the command lacks its head as well as when its writes cannot issue.
     - scheduling model, deep-queue cases, and the deep-queue and head refill phases of ``workload``
   * - 20
     - A packet of exactly 64 cells that ends on its 64th cell sits on the truncation boundary. Stored whole it leaves a 64-cell chain, and truncated after the cell has been allocated it leaks that cell.
     - minor
     - The 64th written cell fires the chain-length checker whatever its ``wr_eop``, is discarded, and the packet's commands are carried out as drops. In the reference model a 63-cell packet is forwarded whole, while packets of 64 and 65 cells keep a 63-cell chain, fire the checker once and free every cell through their drops.
     - reference model (63, 64 and 65 cells), ``chain``
   * - 21
     - In an APB reset alone, several registered reset copies sampled the synchroniser's asynchronously asserted output directly. One copy could then enter reset a cycle before another, and a template write could launch with its request set and its data already cleared.
     - serious
     - Each reset synchroniser is followed by two plain flip-flops, and every registered copy is taken from the second, so that all copies enter reset on the same edge. The reference model has no reset timing, so it is not changed.
     - ``reset_apb``
   * - 22
     - The sign-off timing of run ``next-2`` (SS, extracted parasitics) failed at three port paths of the frozen RTL. ``cmd_valid`` reached the D pin of the writer's ``wr_ready`` register through the packet queue count and the compare of the same cycle, 514 ps of logic after the 500 ps input delay (-178.8 ps, the worst of the run's 120 failing endpoints and -2.45 ns), and the rewrite unit's allocations of the same cycle entered the same compare. ``cmd_valid`` also reached the decode clock gate's enable (-52.6 ps), and ``hd_data`` was selected from the descriptor queue after its registers (-23.7 ps at ``hd_data[10]``). ``rd_data``, ``rd_sop``, ``rd_eop`` and ``rd_bytes`` were selected the same way.
     - serious
     - The writer counts a packet closed by a command until the cycle after the acceptance, and counts the new cells of a waiting rewrite result whether or not they issue, so ``wr_ready`` never depends on the command port or on the issue decision of its own cycle. The decode register is clocked in every cycle with ``cmd_ready`` high, which takes ``cmd_valid`` off the clock gate. The descriptor queue and the read port's output buffers hold their oldest entry in an output register that drives the port alone. The reset gates of the handshake outputs stay, because the ports must close from the assertion of ``rst_n``.
     - ``full``, ``workload``, ``latency``, ``backpressure``, ``reset_core``, the invariants bench (reserve), placement timing (``make place``)
   * - 23
     - On the clean route of run ``next-6`` (SS, extracted parasitics) the edit stage's clock gate failed setup at its enable by 57.5 ps, the worst of 64 failing endpoints. The enable follows the issue stage's hold, which is launched at 669 ps from ``u_rewrite.result_tag`` behind the output stage's gate and passes about 640 ps of logic. The single gate of the stage's 632 registers, spread over 228 um of the centre band, stood seven to eight buffers ahead of them and took its clock at 329 ps.
     - serious
     - The issue check reads what the plan needs from registers loaded with the plan in cycle 8 (the banks of the new cells, H's bank, and whether the command forwards, decrements H's count or walks a drop), so the hold starts from registers and not from the selection of the command's fields by ``result_tag`` (commit e13f8a7, which moves the RTL freeze). The result waits in the output registers, so the registered fields are those of the same command. At global route of run ``next-9`` the enable is no longer among the ten worst endpoints, and setup reads -22.6 ps against -148.6 ps (-108.1 ps at the enable) for the RTL of commit 75eae6f built by the same flow (run ``frozen-9``). An earlier attempt with four gates on the same enable (commit da04214) made the path worse (-124.4 ps at global route of run ``next-7``), because the enable had to reach all four gates over long wires, and was withdrawn.
     - the invariants bench, which compares every issue decision with the check on the same cycle's fields; ``latency``, ``workload``; the timing of runs ``next-9`` and ``frozen-9`` at global route (runs/tenth_pass.rst)
   * - 24
     - The register unit takes the settled APB reset, which reaches it two ``apb_clk`` edges after the synchroniser output, while ``apb_pready``, ``apb_pslverr`` and ``irq`` were forced low only until the synchroniser output released. After an ``apb_rst_n`` pulse of 1 to 300 ps between two edges, a write of 5 to IRQ_ENABLE set up on the second edge completed on the third, and the reset then cleared IRQ_ENABLE to 0. A STATUS read set up on the first edge after the release ended with ``apb_pslverr``. At power-up the unit ran from its power-up state for the same two edges, and with ``rst_n`` released first a unit that powered up waiting to raise ``request`` passed an INJECT of its power-up bits to the core, so the first STATUS read returned 0x2. A read held through the power-up reset could also end with ``apb_pslverr``, because the unit marked it as cut by the reset from its undefined state.
     - serious
     - The APB outputs are forced low while the synchroniser output or the settled reset is asserted, and over the same time the register unit takes no access and holds ``request`` and ``load_request`` low. An access still in its access phase on the first edge after the assertion is marked for ``apb_pslverr`` from a register of whether the unit was open on the previous edge, in place of the unit's state. The unit's reset edges are unchanged, and the rule that held ``apb_rst_n`` low over three ``apb_clk`` edges before ``rst_n`` rises at power-up is withdrawn.
     - ``reset_apb`` (transfers around ``apb_rst_n`` pulses of 1 ps to 300 ps and over one edge); the STATUS read held through the power-up reset at the start of every run, with ``rst_n`` released before the first ``apb_clk`` edge; the four-state simulation with the same order of the resets
   * - 25
     - With three one-cell packets waiting for commands, each given a two-cell result, the next packet offered for the edge at which a command transfers and every copy read 4 cycles after its descriptor, 8.47% of rewrite slots were lost, and 20.3% with four packets waiting. A capture was decided against the slot owners before the release of the same cycle, so a first cell written in the cycle that frees its slot was not captured. With four packets the fourth first cell lies one place past the slots and leaves the writer a cycle before the release. Such heads were prefetched, which takes four cycles or more after the packet enters the queue, and came too late.
     - serious
     - A first cell one place past the owners takes the slot that the release of its cycle frees. One that leaves the writer before the release is held in the writer's register while no cell follows it, and is captured in the cycle of the release. The release gates only the slot clock gate enables, and the 512-bit data select is taken from registers. The two cases then lose 3.77% and 0.10%. Five packets waiting still lose 5.9% to 8.2% of slots with the same feed, and 11.5% to 12.6% when the next packet is offered a cycle after the command, because every head is then prefetched late. These cases stand open.
     - the head refill phases of ``workload`` with three and four packets waiting
   * - 26
     - Two-cell packets of four copies at full rate, with the traffic manager holding back requests until 60 copies are described and then requesting them oldest first, gave 0.9725 cells a cycle on the read port while four or more described copies waited (0.9766 for one-cell packets of eight copies with a 64-byte prepend, 0.9683 for three-cell packets of eight copies), against 0.977. Every lost cycle was a pause of the read engine by a bank's link queue stall. A count decrement granted in the cycle of an entry push wrote two cycles later, ahead of the new entry, so with the read walk's own count writes the entry writes of the rewrite unit's new cells waited three cycles.
     - serious
     - A decrement or a drop walk step is held in the cycle of an entry push as well as while entries are queued. The read port then gives 0.9932, 0.9900 and 0.9942 cells a cycle in the three cases. Row 31 narrows the hold to pushes whose entry cannot be written in the next cycle. The read engine still pauses as a whole on any bank's stall, because a pause of only the stalled bank lowered the unicast workload to 0.9705 cells out a cycle.
     - the multicast backlog phase of ``workload``
   * - 27
     - With ``hd_ready`` held low and nine commands accepted, a TEMPLATE_LOAD ended with ``apb_pslverr`` after 32 wait states, and the same happened with commands waiting for free cells behind a long ``rd_ready`` stall. The rewrite unit read both template macros in every cycle that a command waited in the decode register, and the template store writes only in a cycle without a read, so the load waited for the whole stall and the register unit's time-out ended it.
     - serious
     - The template macros are read once for each command, in the cycle after its acceptance, so a load waits at most one cycle. The template merge has a fourth slot that keeps the template of the command waiting in the decode register, so that the command uses the template stored when it was accepted. The load completes after 3 wait states in both cases.
     - the template load phase of ``backpressure``, whose reads check each command's template bytes
   * - 28
     - The shift constraints held ``scan_en`` at 1 by case analysis. ``scan_en`` also drives SE of every clock gate, and OpenSTA passes no clock through a gate whose SE is held at 1, so a chip that timed shift with the handed-off constraints had no shift path into any gated register. The flow timed shift with its own case analysis on the scan flops' SE pins, so the flow and the hand-off did not time the same paths.
     - serious
     - The shift constraints set case analysis 1 on the SE pins of the scan flops and leave the clock gates' SE free, and ``scan_en`` has the tester's 2 ns input budget. The flow reads the same file and has no setting of its own.
     - the flow's constraint check in ``make ci``, which fails on an unconstrained endpoint in either mode (20,382 in shift with the earlier constraints)
   * - 29
     - A TEMPLATE_LOAD set up just after an ``apb_clk`` edge, with ``apb_rst_n`` asserted before the next edge and held over one to four edges, completed without ``apb_pslverr`` once the register unit had left reset, and loaded the half from the staging as the reset left it, so commands that prepended that half carried 32 zero bytes. The same held for writes to IRQ_ENABLE and COUNTS reads. Only a transfer in its access phase on the first edge after the assertion was marked as cut, so one still in its setup phase there was taken as new after the reset.
     - serious
     - Every transfer with ``apb_psel`` high on the first edge after the assertion is marked, and the mark holds until the transfer ends at the ports. After a pulse that holds no ``apb_clk`` edge, a transfer set up on the first edge after it is marked too, because the unit cannot tell it from one that the pulse cut, and the interface states this. At power-up an access set up for the first edge may end either way, so the power-up read is set up for the second edge.
     - ``reset_apb`` (TEMPLATE_LOAD, IRQ_ENABLE writes and COUNTS reads set up on the first edge of resets over one to four edges, and reads set up on the first edge after pulses of 1 ps and 300 ps)
   * - 30
     - In shift, a crossing between ``clk`` and ``apb_clk`` ends at a scan flop's D pin, which SE at 1 keeps from capturing, but the scan flop's Liberty view has a setup and hold check on D without a condition. Both shift clocks come from the tester with the same edges, so the shift hold repair of the tree stage put six hold buffers between the staging registers and the template's write data, where the func constraints bound the same path to 1 ns. Run ``next-10`` missed that bound by 42.6 ps at SS.
     - serious
     - The shift constraints leave the hold of the crossings that end at the D pins of scan flops untimed, from each clock to the other, and the shift period still bounds their setup. The scan path through SI and the lockup latches stays timed for both. In a capture cycle with both clocks pulsed together these D paths have no hold margin, so the integration notes ask for capture of one clock at a time across the crossings.
     - the shift timing of the next layout run
   * - 31
     - Multicast packets with three packets waiting for commands, a command offered in every cycle and each copy requested a fixed number of cycles after its descriptor gave 0.4707 commands a cycle for two-cell packets of 4 copies, 0.4542 for one-cell packets of 64 bytes with a 64-byte prepend in 2 copies and 0.3965 for the same packets in 8 copies with ten packets waiting, against 0.475. With the next packet offered a cycle later, one-cell packets of 4 copies gave 0.4675. In every cycle that held the result, it needed a decrement of H and the rewrite unit's four-entry decrement queue was full. Each earlier copy took an entry of its own, and ``pb_link`` granted a decrement only while the read walk left the bank's link read port free and no entry write was queued or pushed in that cycle.
     - serious
     - Each entry of the decrement queue carries an amount, and a decrement of the cell in the newest entry is added to it while an older entry stands ahead, so the earlier copies of a packet share an entry. The compare with the newest entry is registered with the plan in cycle 8. A decrement or a drop walk step is held by a push only when the entry cannot be written in the next cycle, because a count write is due then or two entries arrive together. Merging alone left 0.4538 with 2 copies, where a packet has only one decrement, and the narrower hold alone left 0.4012 with 8 copies. With both, every multicast command-rate case gives 0.4945 to 0.5000 commands a cycle, and the multicast backlog gives 0.9967, 0.9958 and 0.9958 cells a cycle.
     - the multicast command-rate phases and the multicast backlog phase of ``workload``, the invariants bench (issue check)
   * - 32
     - With three one-cell packets waiting for commands, each given a two-cell result, and copies read 4 cycles after their descriptors, 8.63% of rewrite slots are lost with the next packet offered for the first edge after a command transfers and 18.17% with it offered for the second. Five packets waiting lose 12.53%. With three packets the head is already in the head buffer, but the packet is not yet in the packet queue, because a packet enters only once its link entries have been written, two to four cycles after its first cell, and the read walks' count writes take the link write port first. With five packets the prefetch, which starts when the packet enters, lands a cycle too late.
     - serious
     - A command binds to a packet once the writer has handed it to the packet queue, before its link entries are written, because the queue entry holds H's address and link entry. ``pb_hazard`` keeps the result marked until the packet has entered. The head prefetch also takes a packet from the handover, and a request for a packet that has not entered is not granted a bank that the rewrite unit has planned for the cycle. Every case now stays within 5%, the worst being five packets waiting with the first feed at 4.47%.
     - the unicast cases of the command-rate phase of ``workload``

Later changes to the architecture get the same review, and their findings are added to this table.
