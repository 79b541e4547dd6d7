`timescale 1ns/1ps

module cullera_pb_tb;
  import pb_tb_pkg::*;

  localparam real APB_PERIOD_NS = 10.0;
  localparam int FULL_MIN_CELLS = 1012;
  localparam int RESERVE_CELLS = 4;
  localparam int FULL_MAX_CELLS = BUFFER_CELLS - RESERVE_CELLS;
  localparam int LATENCY_LIMIT = 12;
  localparam int LATENCY_ONE_SLOT = 10;
  localparam int LATENCY_RECIRCULATED = 12;
  localparam int SLOT_EDITS = 2 * pb_pkg::EDIT_ENGINES;
  localparam int WORKLOAD_EDITS = SLOT_EDITS < MAX_EDITS ? SLOT_EDITS : MAX_EDITS;
  localparam int WINDOW_CYCLES = 2000;
  localparam int DEEP_QUEUE_PACKETS = 10;
  localparam int HELD_COPIES = 60;
  localparam int BACKLOG_COPIES = 4;
  localparam int BACKLOG_CYCLES = 1200;
  localparam int BACKLOG_COUNTED_MIN = 300;
  localparam int ERROR_LIMIT = 10;
  localparam int TEMPLATE_LOAD_WAITS = 6;

  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  longint watchdog_cycles = 100000;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic wr_valid = 1'b0;
  logic wr_ready;
  logic [511:0] wr_data = '0;
  logic wr_sop = 1'b0;
  logic wr_eop = 1'b0;
  logic [6:0] wr_bytes = '0;
  logic [3:0] wr_copies = '0;
  logic rd_valid;
  logic rd_ready = 1'b0;
  logic [511:0] rd_data;
  logic rd_sop;
  logic rd_eop;
  logic [6:0] rd_bytes;
  logic rq_valid = 1'b0;
  logic rq_ready;
  logic [9:0] rq_head = '0;
  logic cmd_valid = 1'b0;
  logic cmd_ready;
  logic [127:0] cmd_data = '0;
  logic hd_valid;
  logic hd_ready = 1'b0;
  logic [47:0] hd_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic test_mode = 1'b0;

  cullera_pb dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_data(wr_data),
    .wr_sop(wr_sop),
    .wr_eop(wr_eop),
    .wr_bytes(wr_bytes),
    .wr_copies(wr_copies),
    .rd_valid(rd_valid),
    .rd_ready(rd_ready),
    .rd_data(rd_data),
    .rd_sop(rd_sop),
    .rd_eop(rd_eop),
    .rd_bytes(rd_bytes),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_head(rq_head),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .hd_valid(hd_valid),
    .hd_ready(hd_ready),
    .hd_data(hd_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_mode(test_mode)
  );

  rng_c content = new(1);
  rng_c jitter = new(2);

  // error reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void abort(string message);
    errors++;
    $display("BENCH FAIL %t: %s", $realtime, message);
    $finish;
  endfunction

  // traffic content
  int drop_pct = 0;
  int encap_pct = 0;
  int encap_min = 1;
  int encap_max = CELL_BYTES;
  bit encap_no_growth = 0;
  int ttl_pct = 30;
  int edit_pct = 60;
  int edit_max = 7;
  int short_cell_pct = 0;
  int multicast_pct = 0;
  int max_copies = 8;
  int max_cells = 4;
  int long_pct = 0;

  // neighbour behaviour
  int wr_gap_pct = 0;
  int cmd_gap_pct = 0;
  int rq_gap_pct = 0;
  int rd_stall_pct = 0;
  int hd_stall_pct = 0;
  bit scramble_idle = 0;
  bit command_hold = 0;
  bit reader_hold = 0;
  bit reader_random = 0;
  int reader_batch = 1;
  int read_delay = -1;
  bit filling = 0;
  bit measure_latency = 0;
  bit head_buffered = 0;

  // templates as the bench loaded them
  logic [511:0] templates [64];
  bit template_half_known [64][2];
  int loading_template = -1;
  int loading_half = 0;
  logic [255:0] loading_data = '0;
  int loaded_templates[$];

  // scoreboard
  packet_c open_packet = null;
  packet_c waiting_packets[$];
  copy_c expected_descriptors[$];
  copy_c live_copies[$];
  copy_c pending_reads[$];
  copy_c finished_reads[$];
  int read_position = 0;
  int next_packet_id = 0;
  int repeat_requests[$];
  int repeat_lengths[$];
  int full_stored = 0;

  // parser, match-action and traffic manager models
  packet_spec_c parser_queue[$];
  packet_spec_c parser_current = null;
  int parser_index = 0;
  logic [127:0] command_queue[$];
  copy_c reader_pick = null;

  // checker state as the bench expects it
  bit [2:0] flags = '0;
  int first_code = 0;
  int counts [3] = '{0, 0, 0};
  bit first_unknown = 0;
  bit [2:0] irq_enable = '0;
  bit core_in_reset = 1;

  // monitor state
  longint cycle = 0;
  int core_reset_edges = 0;
  int release_edges = 0;
  int quiet_edges = 0;
  int stall_edges = 0;
  longint last_command_cycle = -100;
  longint last_wr_cycle = 0;
  bit wr_fire = 0;
  bit cmd_fire = 0;
  bit rq_fire = 0;
  bit hd_fire = 0;
  bit rd_fire = 0;
  bit rd_held = 0;
  bit hd_held = 0;
  logic [511:0] held_rd_data = '0;
  logic [6:0] held_rd_bytes = '0;
  logic held_rd_sop = 1'b0;
  logic held_rd_eop = 1'b0;
  logic [47:0] held_hd_data = '0;
  longint cells_written = 0;
  longint cells_read = 0;
  longint commands_accepted = 0;
  longint descriptors_seen = 0;
  int latency_max = 0;

  // workload window
  bit window_active = 0;
  int window_edges = 0;
  int window_cells_in = 0;
  int window_cells_out = 0;
  int window_commands = 0;
  int window_lost_slots = 0;
  bit slot_offered = 0;
  bit slot_taken = 0;
  realtime window_start_ns = 0;
  realtime window_end_ns = 0;

  // checker model
  function automatic void checker_fired(int number);
    if (!flags[number]) begin
      flags[number] = 1'b1;
      if (first_code == 0) first_code = number + 1;
    end else begin
      if (first_code == 0) first_unknown = 1;
      if (counts[number] < 255) counts[number]++;
    end
  endfunction

  function automatic void checkers_cleared(bit [2:0] mask);
    for (int n = 0; n < 3; n++) begin
      if (mask[n]) begin
        flags[n] = 1'b0;
        counts[n] = 0;
        if (first_code == n + 1) first_code = 0;
      end
    end
    if (flags == 3'b000) first_unknown = 0;
  endfunction

  function automatic void checkers_reset();
    flags = '0;
    first_code = 0;
    counts = '{0, 0, 0};
    first_unknown = 0;
  endfunction

  // null comparisons stand alone because Verilator 5.046 drops them from long && chains
  function automatic bit drained();
    if (parser_current != null || open_packet != null || reader_pick != null) return 0;
    return parser_queue.size() == 0 && !wr_valid && waiting_packets.size() == 0 && command_queue.size() == 0 &&
           !cmd_valid && expected_descriptors.size() == 0 && live_copies.size() == 0 &&
           pending_reads.size() == 0 && repeat_requests.size() == 0;
  endfunction

  // cells that the scoreboard still holds, for a buffer at rest
  function automatic int stored_cells();
    int count;
    count = open_packet != null ? open_packet.cells.size() : 0;
    foreach (waiting_packets[i]) count += waiting_packets[i].cells.size();
    foreach (expected_descriptors[i]) count += expected_descriptors[i].length;
    foreach (live_copies[i]) count += live_copies[i].length;
    foreach (pending_reads[i]) count += pending_reads[i].length;
    if (reader_pick != null) count += reader_pick.length;
    return count;
  endfunction

  function automatic bit copies_idle();
    if (reader_pick != null) return 0;
    return command_queue.size() == 0 && !cmd_valid && expected_descriptors.size() == 0 &&
           live_copies.size() == 0 && pending_reads.size() == 0;
  endfunction

  function automatic string traffic_state();
    return $sformatf("parser %0d queued%s, %0d packets waiting for commands, %0d commands queued, %0d descriptors due, %0d copies unread, %0d reads due",
                     parser_queue.size(), parser_current != null ? " and one in progress" : "",
                     waiting_packets.size(), command_queue.size() + (cmd_valid ? 1 : 0),
                     expected_descriptors.size(), live_copies.size() + (reader_pick != null ? 1 : 0),
                     pending_reads.size());
  endfunction

  // the slice neighbours are reset with the core, so every expectation goes
  function automatic void neighbours_reset();
    wr_valid = 1'b0;
    cmd_valid = 1'b0;
    rq_valid = 1'b0;
    rd_ready = 1'b0;
    hd_ready = 1'b0;
    parser_queue.delete();
    parser_current = null;
    parser_index = 0;
    command_queue.delete();
    reader_pick = null;
    repeat_requests.delete();
    repeat_lengths.delete();
    open_packet = null;
    waiting_packets.delete();
    expected_descriptors.delete();
    live_copies.delete();
    pending_reads.delete();
    finished_reads.delete();
    read_position = 0;
    rd_held = 0;
    hd_held = 0;
    checkers_reset();
  endfunction

  // monitor: samples every port at the rising edge of clk
  function automatic void check_port_quiet(string when);
    if (wr_ready || rq_ready || cmd_ready || rd_valid || hd_valid)
      fail($sformatf("%s: wr_ready %b rq_ready %b cmd_ready %b rd_valid %b hd_valid %b, all must be low",
                     when, wr_ready, rq_ready, cmd_ready, rd_valid, hd_valid));
  endfunction

  function automatic void check_held();
    if (rd_held) begin
      if (!rd_valid)
        fail("rd_valid fell before the cell was taken");
      else if (rd_sop != held_rd_sop || rd_eop != held_rd_eop || rd_bytes != held_rd_bytes ||
               first_difference(rd_data, held_rd_data, int'(rd_bytes)) >= 0)
        fail("rd_ payload changed while rd_ready was low");
    end
    if (hd_held) begin
      if (!hd_valid)
        fail("hd_valid fell before the descriptor was taken");
      else if (hd_data != held_hd_data)
        fail($sformatf("hd_data changed from %h to %h while hd_ready was low", held_hd_data, hd_data));
    end
    rd_held = rd_valid && !rd_ready;
    held_rd_data = rd_data;
    held_rd_bytes = rd_bytes;
    held_rd_sop = rd_sop;
    held_rd_eop = rd_eop;
    hd_held = hd_valid && !hd_ready;
    held_hd_data = hd_data;
  endfunction

  function automatic void read_cell();
    copy_c copy;
    cell_t expected;
    bit last;
    int difference;
    cells_read++;
    if (pending_reads.size() == 0) begin
      fail($sformatf("a cell left on rd_ with no read outstanding (sop %b eop %b bytes %0d)", rd_sop, rd_eop, rd_bytes));
      return;
    end
    copy = pending_reads[0];
    if (rd_sop != (read_position == 0))
      fail($sformatf("rd_sop is %b on cell %0d of the read of head %h", rd_sop, read_position, copy.head));
    if (copy.unchecked) begin
      read_position++;
      if (rd_eop) begin
        if (read_position != copy.length)
          fail($sformatf("the repeated read of head %h returned %0d cells, the copy had %0d", copy.head, read_position, copy.length));
        void'(pending_reads.pop_front());
        read_position = 0;
      end else if (read_position >= 64) begin
        fail($sformatf("the repeated read of head %h passed 64 cells without rd_eop", copy.head));
        void'(pending_reads.pop_front());
        read_position = 0;
      end
      return;
    end
    // a template loaded while the command was taken gives the head one of two forms
    if (read_position == 0 && copy.alternative.size() > 0) begin
      if (first_difference(rd_data, copy.cells[0].data, copy.cells[0].bytes) >= 0 &&
          first_difference(rd_data, copy.alternative[0].data, copy.alternative[0].bytes) < 0)
        copy.cells[0] = copy.alternative[0];
    end
    expected = copy.cells[read_position];
    last = read_position == copy.cells.size() - 1;
    if (rd_eop != last)
      fail($sformatf("rd_eop is %b on cell %0d of %0d, packet %0d copy %0d", rd_eop, read_position,
                     copy.cells.size(), copy.packet_id, copy.copy));
    if (int'(rd_bytes) != expected.bytes)
      fail($sformatf("rd_bytes %0d, expected %0d, cell %0d of packet %0d copy %0d", rd_bytes, expected.bytes,
                     read_position, copy.packet_id, copy.copy));
    difference = first_difference(rd_data, expected.data, expected.bytes);
    if (difference >= 0)
      fail($sformatf("rd_data byte %0d is %h, expected %h, cell %0d of packet %0d copy %0d", difference,
                     rd_data[8 * difference +: 8], expected.data[8 * difference +: 8], read_position,
                     copy.packet_id, copy.copy));
    read_position++;
    if (last || rd_eop) begin
      void'(pending_reads.pop_front());
      finished_reads.push_back(copy);
      if (finished_reads.size() > 16) void'(finished_reads.pop_front());
      read_position = 0;
    end
  endfunction

  function automatic void descriptor_seen();
    copy_c copy;
    int head;
    int queue;
    int bytes;
    int cells;
    bit drop;
    bit truncated;
    int copy_index;
    int latency;
    head = int'(hd_data[9:0]);
    queue = int'(hd_data[17:10]);
    bytes = int'(hd_data[30:18]);
    cells = int'(hd_data[37:31]);
    drop = hd_data[38];
    truncated = hd_data[39];
    copy_index = int'(hd_data[42:40]);
    descriptors_seen++;
    if (expected_descriptors.size() == 0) begin
      fail($sformatf("descriptor %h arrived with no command outstanding", hd_data));
      return;
    end
    copy = expected_descriptors.pop_front();
    latency = int'(cycle - copy.accepted);
    if (measure_latency) begin
      $display("latency: packet %0d copy %0d, hd_valid in cycle %0d after acceptance", copy.packet_id, copy.copy, latency);
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("descriptor of packet %0d copy %0d came %0d cycles after its command, the limit is %0d",
                       copy.packet_id, copy.copy, latency, LATENCY_LIMIT));
      if (copy.latency > 0 && latency != copy.latency)
        fail($sformatf("descriptor of packet %0d copy %0d came %0d cycles after its command, expected %0d with its head buffered",
                       copy.packet_id, copy.copy, latency, copy.latency));
    end
    if (queue != copy.queue || drop != copy.drop || truncated != copy.truncated || copy_index != copy.copy ||
        hd_data[47:43] != 5'b0 || bytes != (copy.drop ? 0 : copy.bytes) ||
        cells != (copy.drop ? 0 : copy.cells.size()) || (copy.drop && head != 0))
      fail($sformatf("descriptor of packet %0d copy %0d: head %h queue %0d bytes %0d cells %0d drop %b truncated %b copy %0d reserved %h, expected queue %0d bytes %0d cells %0d drop %b truncated %b copy %0d",
                     copy.packet_id, copy.copy, head, queue, bytes, cells, drop, truncated, copy_index,
                     hd_data[47:43], copy.queue, copy.drop ? 0 : copy.bytes,
                     copy.drop ? 0 : copy.cells.size(), copy.drop, copy.truncated, copy.copy));
    if (copy.drop) return;
    foreach (live_copies[i])
      if (live_copies[i].head == head)
        fail($sformatf("descriptor of packet %0d copy %0d reuses head %h of unread packet %0d copy %0d",
                       copy.packet_id, copy.copy, head, live_copies[i].packet_id, live_copies[i].copy));
    if (reader_pick != null) begin
      if (!reader_pick.unchecked && reader_pick.head == head)
        fail($sformatf("descriptor of packet %0d copy %0d reuses head %h of unread packet %0d copy %0d",
                       copy.packet_id, copy.copy, head, reader_pick.packet_id, reader_pick.copy));
    end
    copy.head = head;
    copy.described = cycle;
    live_copies.push_back(copy);
  endfunction

  function automatic void request_accepted();
    if (reader_pick == null) abort("bench: a request was accepted with none offered");
    else pending_reads.push_back(reader_pick);
  endfunction

  function automatic void command_accepted();
    packet_c packet;
    copy_c copy;
    command_c command;
    cell_t first;
    cell_t second;
    int count;
    logic [511:0] template_data;
    commands_accepted++;
    if (cycle - last_command_cycle < 2)
      fail("commands were accepted in two consecutive cycles");
    last_command_cycle = cycle;
    if (waiting_packets.size() == 0) begin
      fail("a command was accepted with no complete packet lacking commands");
      return;
    end
    packet = waiting_packets[0];
    command = new();
    command.decode(cmd_data);
    copy = new();
    copy.packet_id = packet.id;
    copy.copy = packet.bound;
    copy.queue = command.queue;
    copy.truncated = packet.truncated;
    copy.drop = command.drop || packet.truncated;
    copy.accepted = cycle;
    if (measure_latency && head_buffered)
      copy.latency = command.edits() > SLOT_EDITS ? LATENCY_RECIRCULATED : LATENCY_ONE_SLOT;
    packet.bound++;
    if (packet.bound == packet.copies) void'(waiting_packets.pop_front());
    if (!copy.drop) begin
      if (command.encap > 0 && !(template_half_known[command.template_index][0] &&
                                 (command.encap <= 32 || template_half_known[command.template_index][1])))
        abort($sformatf("bench: template %0d used before it was loaded", command.template_index));
      count = build_head(packet.cells[0], command, templates[command.template_index], first, second);
      copy.cells.push_back(first);
      if (count == 2) copy.cells.push_back(second);
      if (command.encap > 0 && command.template_index == loading_template && (loading_half == 0 || command.encap > 32)) begin
        template_data = templates[command.template_index];
        template_data[256 * loading_half +: 256] = loading_data;
        void'(build_head(packet.cells[0], command, template_data, first, second));
        copy.alternative.push_back(first);
      end
      for (int i = 1; i < packet.cells.size(); i++) copy.cells.push_back(packet.cells[i]);
      copy.bytes = 0;
      foreach (copy.cells[i]) copy.bytes += copy.cells[i].bytes;
      copy.length = copy.cells.size();
    end
    expected_descriptors.push_back(copy);
  endfunction

  function automatic void cell_written();
    cell_t entry;
    cells_written++;
    last_wr_cycle = cycle;
    if (open_packet == null) begin
      if (!wr_sop) abort("bench: cell without wr_sop outside a packet");
      open_packet = new();
      open_packet.id = next_packet_id++;
      open_packet.copies = int'(wr_copies);
    end
    open_packet.received++;
    if (open_packet.received <= STORED_CELLS_MAX) begin
      entry.data = wr_data;
      entry.bytes = int'(wr_bytes);
      open_packet.cells.push_back(entry);
    end else if (open_packet.received == STORED_CELLS_MAX + 1) begin
      open_packet.truncated = 1;
      checker_fired(CHECK_CHAIN);
    end
    if (wr_eop) begin
      waiting_packets.push_back(open_packet);
      open_packet = null;
    end
  endfunction

  function automatic void window_edge();
    int offset;
    if (!window_active) return;
    offset = window_edges;
    if (offset % 2 == 0) begin
      slot_offered = 0;
      slot_taken = 0;
    end
    if (cmd_valid) slot_offered = 1;
    if (cmd_fire) slot_taken = 1;
    if (offset % 2 == 1 && slot_offered && !slot_taken) window_lost_slots++;
    if (wr_fire) window_cells_in++;
    if (rd_fire) window_cells_out++;
    if (cmd_fire) window_commands++;
    window_edges++;
    if (window_edges == WINDOW_CYCLES) begin
      window_active = 0;
      window_end_ns = $realtime;
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    wr_fire = 0;
    cmd_fire = 0;
    rq_fire = 0;
    hd_fire = 0;
    rd_fire = 0;
    if (!rst_n) begin
      core_reset_edges++;
      release_edges = 0;
      quiet_edges = 0;
      stall_edges = 0;
      // the reset synchroniser takes a few edges to act
      if (core_reset_edges >= 5) check_port_quiet("while the core is in reset");
    end else begin
      core_reset_edges = 0;
      release_edges++;
      if (release_edges <= 3) check_port_quiet($sformatf("in cycle %0d after the core reset", release_edges));
      check_held();
      rd_fire = rd_valid && rd_ready;
      hd_fire = hd_valid && hd_ready;
      rq_fire = rq_valid && rq_ready;
      cmd_fire = cmd_valid && cmd_ready;
      wr_fire = wr_valid && wr_ready;
      if (cmd_ready && waiting_packets.size() == 0)
        fail("cmd_ready is high with no complete packet lacking commands");
      if (wr_fire && waiting_packets.size() >= PACKET_QUEUE_DEPTH)
        fail($sformatf("a cell was accepted with %0d complete packets lacking commands", waiting_packets.size()));
      if (rd_fire) read_cell();
      if (hd_fire) descriptor_seen();
      if (rq_fire) request_accepted();
      if (cmd_fire) command_accepted();
      if (wr_fire) cell_written();
      window_edge();
      stall_edges = (wr_valid && !wr_ready) ? stall_edges + 1 : 0;
      if (rd_fire || hd_fire || rq_fire || cmd_fire || wr_fire || drained() || filling || command_hold || reader_hold)
        quiet_edges = 0;
      else
        quiet_edges++;
      if (quiet_edges == 4000) abort($sformatf("no transfer for 4000 cycles: %s", traffic_state()));
    end
    if (cycle == watchdog_cycles) abort($sformatf("watchdog: run still going after %0d cycles: %s", cycle, traffic_state()));
  end

  // neighbours: drive at the falling edge of clk
  function automatic void drive_parser();
    cell_t entry;
    bit idle;
    if (wr_valid) begin
      if (!wr_fire) return;
      parser_index++;
      if (parser_index == parser_current.cells.size()) parser_current = null;
    end
    wr_valid = 1'b0;
    if (parser_current == null) begin
      if (parser_queue.size() > 0) begin
        parser_current = parser_queue.pop_front();
        parser_index = 0;
      end
    end
    idle = parser_current == null;
    if (idle || jitter.chance(wr_gap_pct)) begin
      if (scramble_idle) begin
        wr_data = content.cell_data();
        wr_sop = jitter.chance(50);
        wr_eop = jitter.chance(50);
        wr_bytes = 7'(jitter.range(0, 127));
        wr_copies = 4'(jitter.range(0, 15));
      end
      return;
    end
    entry = parser_current.cells[parser_index];
    wr_valid = 1'b1;
    wr_data = entry.data;
    wr_bytes = 7'(entry.bytes);
    wr_sop = parser_index == 0;
    wr_eop = parser_index == parser_current.cells.size() - 1;
    // copies count only on the first cell
    wr_copies = parser_index == 0 ? 4'(parser_current.copies) : 4'(jitter.range(0, 15));
  endfunction

  function automatic void drive_commands();
    if (cmd_valid && !cmd_fire) return;
    cmd_valid = 1'b0;
    if (command_queue.size() == 0 || command_hold || jitter.chance(cmd_gap_pct)) begin
      if (scramble_idle) cmd_data = {jitter.next(), jitter.next(), jitter.next(), jitter.next()};
      return;
    end
    cmd_data = command_queue.pop_front();
    cmd_valid = 1'b1;
  endfunction

  function automatic void drive_requests();
    int index;
    int free_copies[$];
    copy_c copy;
    if (rq_valid) begin
      if (!rq_fire) return;
      reader_pick = null;
    end
    rq_valid = 1'b0;
    if (repeat_requests.size() > 0) begin
      copy = new();
      copy.unchecked = 1;
      copy.head = repeat_requests.pop_front();
      copy.length = repeat_lengths.pop_front();
      reader_pick = copy;
      rq_valid = 1'b1;
      rq_head = 10'(copy.head);
      return;
    end
    free_copies.delete();
    foreach (live_copies[i]) if (!live_copies[i].held) free_copies.push_back(i);
    if (free_copies.size() == 0 || reader_hold || jitter.chance(rq_gap_pct) ||
        (live_copies.size() < reader_batch && (expected_descriptors.size() > 0 || command_queue.size() > 0 || cmd_valid))) begin
      if (scramble_idle) rq_head = 10'(jitter.range(0, 1023));
      return;
    end
    index = free_copies[reader_random ? jitter.range(0, free_copies.size() - 1) : 0];
    // a fixed read delay counts from the edge that took the descriptor
    if (read_delay >= 0 && cycle + 1 < live_copies[index].described + read_delay) return;
    reader_pick = live_copies[index];
    live_copies.delete(index);
    rq_valid = 1'b1;
    rq_head = 10'(reader_pick.head);
  endfunction

  always @(negedge clk) begin
    if (!rst_n) begin
      wr_valid = 1'b0;
      cmd_valid = 1'b0;
      rq_valid = 1'b0;
      rd_ready = 1'b0;
      hd_ready = 1'b0;
    end else begin
      drive_parser();
      drive_commands();
      drive_requests();
      rd_ready = !jitter.chance(rd_stall_pct);
      hd_ready = !jitter.chance(hd_stall_pct);
    end
  end

  // APB master
  int apb_resets = 0;
  bit apb_first_access = 0;

  function automatic bit core_side(logic [11:0] address);
    return address == REG_CLEAR || address == REG_INJECT || address == REG_FIRST || address == REG_COUNTS ||
           address == REG_TEMPLATE_LOAD;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit aborted, input bit read_drives_data = 0);
    int resets;
    read_data = '0;
    error = 0;
    waits = 0;
    aborted = 0;
    @(negedge apb_clk);
    resets = apb_resets;
    if (!apb_rst_n) begin
      aborted = 1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write || read_drives_data ? write_data : jitter.next();
    @(negedge apb_clk);
    if (apb_resets != resets) begin
      aborted = 1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_clk);
      if (apb_resets != resets || !apb_rst_n) begin
        aborted = 1;
        return;
      end
      if (apb_pready) break;
      waits++;
      if (waits == 200) abort($sformatf("APB access to %h held apb_pready low for 200 cycles", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // a read of a write-only or a write of a read-only core-side register may be answered either side
  function automatic bit waits_optional(bit write, logic [11:0] address);
    if (write) return address == REG_FIRST || address == REG_COUNTS;
    return address == REG_CLEAR || address == REG_INJECT || address == REG_TEMPLATE_LOAD;
  endfunction

  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, input bit expect_error,
                                 input bit read_drives_data = 0);
    bit error;
    int waits;
    bit aborted;
    bit after_reset;
    after_reset = apb_first_access;
    apb_first_access = 0;
    apb_access(write, address, write_data, read_data, error, waits, aborted, read_drives_data);
    if (aborted) begin
      fail($sformatf("APB %s of %h was cut short by the APB reset", write ? "write" : "read", address));
      return;
    end
    if (error != expect_error)
      fail($sformatf("APB %s of %h ended with apb_pslverr %b, expected %b", write ? "write" : "read", address,
                     error, expect_error));
    if (after_reset) begin
      $display("APB %s of %h in the first cycle after the APB reset took %0d wait states", write ? "write" : "read",
               address, waits);
      return;
    end
    if (waits_optional(write, address)) return;
    if (!core_side(address) && waits != 0)
      fail($sformatf("APB %s of %h took %0d wait states, expected none", write ? "write" : "read", address, waits));
    if (core_side(address) && !expect_error && waits == 0)
      fail($sformatf("APB %s of core-side register %h completed without wait states", write ? "write" : "read", address));
  endtask

  task automatic register_write(logic [11:0] address, logic [31:0] data, bit expect_error = 0);
    logic [31:0] unused;
    register_access(1, address, data, unused, expect_error);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
    register_access(0, address, '0, data, expect_error);
  endtask

  task automatic register_expect(logic [11:0] address, logic [31:0] expected, string where);
    logic [31:0] value;
    register_read(address, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", where, address, value, expected));
  endtask

  task automatic inject(bit [2:0] mask);
    register_write(REG_INJECT, {29'b0, mask});
    for (int n = 0; n < 3; n++) if (mask[n]) checker_fired(n);
  endtask

  task automatic clear(bit [2:0] mask);
    register_write(REG_CLEAR, {29'b0, mask});
    checkers_cleared(mask);
  endtask

  task automatic set_irq_enable(bit [2:0] mask);
    register_write(REG_IRQ_ENABLE, {29'b0, mask});
    irq_enable = mask;
  endtask

  task automatic stage_template(logic [255:0] half_data);
    for (int k = 0; k < 8; k++) register_write(REG_TEMPLATE_DATA + 12'(4 * k), half_data[32 * k +: 32]);
  endtask

  // reserved bits of TEMPLATE_LOAD may be set to check that they are ignored
  task automatic load_template(int index, logic [511:0] data, logic [31:0] reserved_bits = '0);
    bit added;
    for (int half = 0; half < 2; half++) begin
      stage_template(data[256 * half +: 256]);
      loading_template = index;
      loading_half = half;
      loading_data = data[256 * half +: 256];
      register_write(REG_TEMPLATE_LOAD, (reserved_bits & 32'hFFFF_FEC0) | (32'(half) << 8) | 32'(index));
      templates[index][256 * half +: 256] = data[256 * half +: 256];
      template_half_known[index][half] = 1;
      loading_template = -1;
    end
    added = 0;
    foreach (loaded_templates[i]) if (loaded_templates[i] == index) added = 1;
    if (!added) loaded_templates.push_back(index);
  endtask

  // irq may be registered, so it is sampled a few cycles after the change
  task automatic check_irq(string where);
    repeat (3) @(posedge apb_clk);
    if (irq !== |(flags & irq_enable))
      fail($sformatf("%s: irq is %b with flags %b enabled %b", where, irq, flags, irq_enable));
  endtask

  task automatic check_registers(string where);
    logic [31:0] value;
    repeat (30) @(posedge clk);
    repeat (4) @(posedge apb_clk);
    register_expect(REG_STATUS, {28'b0, core_in_reset, flags}, {where, ", STATUS"});
    if (!first_unknown) register_expect(REG_FIRST, 32'(first_code), {where, ", FIRST"});
    register_expect(REG_COUNTS, {8'b0, 8'(counts[2]), 8'(counts[1]), 8'(counts[0])}, {where, ", COUNTS"});
    check_irq(where);
  endtask

  // traffic generation
  function automatic packet_spec_c new_packet(int cells, int copies, int head_bytes = 0, int last_bytes = 0);
    packet_spec_c spec;
    cell_t entry;
    spec = new();
    spec.copies = copies;
    for (int i = 0; i < cells; i++) begin
      entry.data = content.cell_data();
      if (i == 0 && head_bytes > 0) entry.bytes = head_bytes;
      else if (i == cells - 1) entry.bytes = last_bytes > 0 ? last_bytes : content.range(1, CELL_BYTES);
      else if (content.chance(short_cell_pct)) entry.bytes = content.range(1, CELL_BYTES - 1);
      else entry.bytes = CELL_BYTES;
      spec.cells.push_back(entry);
    end
    for (int k = 0; k < copies; k++) spec.commands.push_back(new_command(spec));
    return spec;
  endfunction

  function automatic logic [127:0] new_command(packet_spec_c spec);
    command_c command;
    int head_bytes;
    int limit;
    int words;
    int ttl_word;
    int index;
    command = new();
    head_bytes = spec.cells[0].bytes;
    command.drop = content.chance(drop_pct);
    command.queue = content.range(0, 255);
    command.template_index = content.range(0, 63);
    command.encap = 0;
    if (loaded_templates.size() > 0 && content.chance(encap_pct)) begin
      command.template_index = loaded_templates[content.range(0, loaded_templates.size() - 1)];
      limit = encap_no_growth ? CELL_BYTES - head_bytes : encap_max;
      if (limit > encap_max) limit = encap_max;
      if (limit >= encap_min) command.encap = content.chance(20) ? limit : content.range(encap_min, limit);
    end
    command.ttl_enable = 0;
    command.ttl_offset = content.range(0, 63);
    command.checksum_word = content.range(0, 31);
    if (head_bytes >= 4 && content.chance(ttl_pct)) begin
      words = head_bytes / 2;
      ttl_word = content.range(0, words - 1);
      command.checksum_word = content.range(0, words - 2);
      if (command.checksum_word >= ttl_word) command.checksum_word++;
      command.ttl_enable = 1;
      command.ttl_offset = 2 * ttl_word + content.range(0, 1);
    end
    command.edit_count = content.chance(edit_pct) ? content.range(1, edit_max) : 0;
    for (int i = 0; i < MAX_EDITS; i++) begin
      command.edit_offset[i] = content.chance(80) ? content.range(0, head_bytes - 1) : content.range(0, 63);
      if (i > 0 && content.chance(15)) command.edit_offset[i] = command.edit_offset[content.range(0, i - 1)];
      command.edit_value[i] = content.range(0, 255);
    end
    // a TTL of zero or one after the edits
    if (command.ttl_enable && command.edits() > 0 && content.chance(30)) begin
      index = content.range(0, command.edits() - 1);
      command.edit_offset[index] = command.ttl_offset;
      command.edit_value[index] = content.range(0, 1);
    end
    command.reserved = content.range(0, 127);
    return command.encode();
  endfunction

  function automatic packet_spec_c random_packet();
    int copies;
    int cells;
    copies = content.chance(multicast_pct) ? content.range(2, max_copies) : 1;
    cells = content.chance(long_pct) ? content.range(5, STORED_CELLS_MAX) : content.range(1, max_cells);
    return new_packet(cells, copies);
  endfunction

  function automatic void send(packet_spec_c spec, bit with_commands = 1);
    parser_queue.push_back(spec);
    if (with_commands) send_commands(spec);
  endfunction

  function automatic void send_commands(packet_spec_c spec);
    foreach (spec.commands[i]) command_queue.push_back(spec.commands[i]);
  endfunction

  function automatic void quiet_ports();
    wr_gap_pct = 0;
    cmd_gap_pct = 0;
    rq_gap_pct = 0;
    rd_stall_pct = 0;
    hd_stall_pct = 0;
    reader_hold = 0;
    command_hold = 0;
    reader_batch = 1;
    read_delay = -1;
  endfunction

  task automatic wait_drained(string where, int limit = 30000);
    int waited;
    waited = 0;
    while (!drained()) begin
      @(posedge clk);
      waited++;
      if (waited == limit) abort($sformatf("%s: traffic did not drain in %0d cycles: %s", where, limit, traffic_state()));
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [127:0] edited_command(logic [127:0] bits, bit drop, int encap);
    command_c command;
    command = new();
    command.decode(bits);
    command.drop = drop;
    command.encap = encap;
    if (encap > 0) command.template_index = loaded_templates[0];
    return command.encode();
  endfunction

  // commands given one at a time, gaps[k] cycles after command k was accepted
  task automatic send_spaced(packet_spec_c spec, int gaps[$]);
    longint accepted;
    send(spec, 0);
    while (parser_queue.size() > 0 || parser_current != null || open_packet != null) @(posedge clk);
    foreach (spec.commands[k]) begin
      accepted = commands_accepted;
      command_queue.push_back(spec.commands[k]);
      while (commands_accepted == accepted) @(posedge clk);
      if (k < gaps.size()) wait_cycles(gaps[k]);
    end
  endtask

  // copies held until every descriptor is in, then read in pairs whose heads share a link word
  task automatic read_in_word_pairs(string where, int half_bit, int fillers = 0);
    copy_c ordered[$];
    copy_c copy;
    int partner;
    int pairs;
    reader_hold = 1;
    for (int i = 0; i < fillers; i++) send(new_packet(48, 1, 64));
    for (int i = 0; i < 24; i++) send(new_packet(content.range(1, 3), 2));
    while (parser_queue.size() > 0 || parser_current != null || open_packet != null || command_queue.size() > 0 ||
           cmd_valid || expected_descriptors.size() > 0)
      @(posedge clk);
    pairs = 0;
    while (live_copies.size() > 0) begin
      copy = live_copies.pop_front();
      partner = -1;
      foreach (live_copies[i])
        if (partner < 0 && live_copies[i].packet_id != copy.packet_id &&
            (live_copies[i].head ^ copy.head) == (1 << half_bit))
          partner = i;
      ordered.push_back(copy);
      if (partner >= 0) begin
        ordered.push_back(live_copies[partner]);
        live_copies.delete(partner);
        pairs++;
      end
    end
    // The interface leaves the choice of free cell open, so a run without pairs is not an error.
    $display("%s: %0d pairs of copies with heads %0d apart read back to back", where, pairs, 1 << half_bit);
    live_copies = ordered;
    reader_random = 0;
    reader_hold = 0;
    wait_drained(where);
  endtask

  // one-cell copies held until every descriptor is in, then ordered by the bank of their heads
  task automatic stream_reads_by_bank(int count);
    copy_c ordered[$];
    reader_hold = 1;
    for (int i = 0; i < count; i++) send(new_packet(1, 1, 64));
    while (parser_queue.size() > 0 || parser_current != null || open_packet != null || command_queue.size() > 0 ||
           cmd_valid || expected_descriptors.size() > 0)
      @(posedge clk);
    for (int bank = 0; bank < 4; bank++)
      foreach (live_copies[i])
        if (live_copies[i].head >> 8 == bank) ordered.push_back(live_copies[i]);
    live_copies = ordered;
    reader_random = 0;
  endtask

  // fill with commands held back until wr_ready stays low, then drain
  task automatic fill_and_drain(string where, int stored_before = 0, packet_spec_c first = null);
    packet_spec_c specs[$];
    packet_spec_c spec;
    longint start;
    int stored;
    start = cells_written;
    filling = 1;
    command_hold = 0;
    while (stall_edges < 48) begin
      if (parser_queue.size() == 0) begin
        spec = new_packet(48, 1, CELL_BYTES);
        specs.push_back(spec);
        parser_queue.push_back(spec);
      end
      @(posedge clk);
      if (cycle - last_wr_cycle > 2000) abort($sformatf("%s: the buffer stopped taking cells before it was full", where));
    end
    stored = stored_before + int'(cells_written - start);
    full_stored = stored;
    $display("%s: wr_ready stayed low with %0d cells stored", where, stored);
    if (stored < FULL_MIN_CELLS || stored > FULL_MAX_CELLS)
      fail($sformatf("%s: the buffer took %0d cells before wr_ready stayed low, expected %0d to %0d",
                     where, stored, FULL_MIN_CELLS, FULL_MAX_CELLS));
    if (parser_queue.size() > 0) begin
      void'(specs.pop_back());
      parser_queue.delete();
    end
    if (first != null) send_commands(first);
    foreach (specs[i]) send_commands(specs[i]);
    filling = 0;
    wait_drained(where);
  endtask

  function automatic logic [511:0] random_template();
    return content.cell_data();
  endfunction

  task automatic load_some_templates(int count);
    int index;
    for (int i = 0; i < count; i++) begin
      index = (i * 37 + 5) % 64;
      load_template(index, random_template());
    end
  endtask

  // reset sequences
  // The core leaves reset before the first apb_clk edge, while the register unit still holds its
  // power-up state. apb_rst_n falls just after time zero because the simulator's model of the
  // synchroniser's asynchronous clear acts on an edge only.
  task automatic reset_at_start();
    int waits;
    rst_n = 1'b0;
    apb_rst_n = 1'b1;
    core_in_reset = 1;
    #0.1;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    core_in_reset = 0;

    // A STATUS read from the second apb_clk edge, held through the reset. One set up for the first
    // edge may end either way, since the register unit cannot tell it from one cut by the reset.
    fork
      begin
        repeat (3) @(posedge apb_clk);
        #2.0;
        apb_rst_n = 1'b1;
      end

      begin
        @(posedge apb_clk);
        @(negedge apb_clk);
        apb_psel = 1'b1;
        apb_pwrite = 1'b0;
        apb_paddr = REG_STATUS;
        @(posedge apb_clk);
        @(negedge apb_clk);
        apb_penable = 1'b1;
        waits = 0;
        do begin
          @(posedge apb_clk);
          waits++;
          if (waits == 40) abort("the STATUS read at power-up held apb_pready low for 40 cycles");
        end while (apb_pready !== 1'b1);
        if (apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
          fail($sformatf("the STATUS read at power-up ended after %0d wait states with apb_pslverr %b, reading %h",
                         waits, apb_pslverr, apb_prdata));
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    repeat (2) @(posedge apb_clk);
    register_expect(REG_STATUS, 32'h0, "STATUS after power-up");
  endtask

  // asserted mid-cycle, released a quarter cycle after an edge
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    core_in_reset = 1;
    neighbours_reset();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.25);
    rst_n = 1'b1;
    core_in_reset = 0;
  endtask

  task automatic apb_reset_assert();
    #1.3;
    apb_rst_n = 1'b0;
    apb_resets++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    irq_enable = '0;
  endtask

  task automatic apb_reset_release();
    @(posedge apb_clk);
    #2.0;
    apb_rst_n = 1'b1;
    apb_first_access = 1;
  endtask

  // runs
  task automatic run_workload();
    packet_spec_c spec;
    int sizes [8] = '{1, 3, 2, 2, 1, 2, 3, 2};
    int next_size;
    longint stop_cycle;
    watchdog_cycles = 300000;
    load_template(12, random_template());
    load_template(51, random_template());
    encap_pct = 40;
    encap_min = 1;
    encap_no_growth = 1;
    ttl_pct = 50;
    edit_pct = 70;
    edit_max = WORKLOAD_EDITS;

    // warm-up builds a backlog of packets and of copies to read
    next_size = 0;
    command_hold = 1;
    reader_hold = 1;
    stop_cycle = 0;
    fork
      begin
        while (stop_cycle == 0 || cycle < stop_cycle) begin
          while (parser_queue.size() < 4) begin
            spec = new_packet(sizes[next_size % 8], 1, 0, 0);
            next_size++;
            send(spec);
          end
          @(posedge clk);
        end
      end
      begin
        while (waiting_packets.size() < 6) @(posedge clk);
        command_hold = 0;
        while (live_copies.size() < 8) @(posedge clk);
        reader_hold = 0;
        wait_cycles(400);
        @(negedge clk);
        window_start_ns = $realtime;
        window_active = 1;
        while (window_active) @(posedge clk);
        stop_cycle = cycle + 50;
      end
    join
    wait_drained("workload");
    $display("FIGURE cells_in_per_cycle %0.4f", real'(window_cells_in) / WINDOW_CYCLES);
    $display("FIGURE cells_out_per_cycle %0.4f", real'(window_cells_out) / WINDOW_CYCLES);
    $display("FIGURE rewrites_per_cycle %0.4f", real'(window_commands) / WINDOW_CYCLES);
    $display("FIGURE rewrite_slots_lost_pct %0.2f", 100.0 * window_lost_slots / (WINDOW_CYCLES / 2));
    if (window_cells_in < WINDOW_CYCLES || window_cells_out < WINDOW_CYCLES ||
        window_commands * 40 < WINDOW_CYCLES * 19 || window_lost_slots * 20 > WINDOW_CYCLES / 2)
      fail($sformatf("the sustained rate misses the specification's goals: %0d cells in, %0d cells out, %0d commands and %0d lost slots in %0d cycles",
                     window_cells_in, window_cells_out, window_commands, window_lost_slots, WINDOW_CYCLES));
    $display("FIGURE power_window_start_ns %0.1f", window_start_ns);
    $display("FIGURE power_window_end_ns %0.1f", window_end_ns);
    deep_queue();
    head_refill_cases();
    multicast_rate_cases();
    unicast_rate_cases();
    multicast_backlog();
  endtask

  // Two-cell packets whose commands come late, so that about ten stay queued and every head is
  // prefetched from its bank. Commands are offered in every cycle, so each two cycles without an
  // accepted command is a lost slot, whatever the rewrite unit lacked.
  task automatic deep_queue();
    packet_spec_c spec;
    longint stop_cycle;
    int slots;
    int lost;
    int depth_min;
    longint depth_sum;
    int offered;
    command_hold = 1;
    reader_hold = 1;
    stop_cycle = 0;
    fork
      begin
        while (stop_cycle == 0 || cycle < stop_cycle) begin
          while (parser_queue.size() < 4) send(new_packet(2, 1, 0, 0));
          @(posedge clk);
        end
      end
      begin
        while (waiting_packets.size() < DEEP_QUEUE_PACKETS) @(posedge clk);
        command_hold = 0;
        while (live_copies.size() < 8) @(posedge clk);
        reader_hold = 0;
        wait_cycles(400);
        @(negedge clk);
        window_cells_in = 0;
        window_cells_out = 0;
        window_commands = 0;
        window_edges = 0;
        depth_min = PACKET_QUEUE_DEPTH;
        depth_sum = 0;
        offered = 0;
        window_active = 1;
        while (window_active) begin
          @(posedge clk);
          #0.01;
          if (cmd_valid) offered++;
          if (waiting_packets.size() < depth_min) depth_min = waiting_packets.size();
          depth_sum += waiting_packets.size();
        end
        stop_cycle = cycle + 50;
      end
    join
    wait_drained("deep queue");
    slots = WINDOW_CYCLES / 2;
    lost = slots - window_commands;
    $display("FIGURE deep_queue_cells_in_per_cycle %0.4f", real'(window_cells_in) / WINDOW_CYCLES);
    $display("FIGURE deep_queue_cells_out_per_cycle %0.4f", real'(window_cells_out) / WINDOW_CYCLES);
    $display("FIGURE deep_queue_rewrites_per_cycle %0.4f", real'(window_commands) / WINDOW_CYCLES);
    $display("FIGURE deep_queue_rewrite_slots_lost_pct %0.2f", 100.0 * lost / slots);
    $display("FIGURE deep_queue_packets_min %0d", depth_min);
    $display("FIGURE deep_queue_packets_mean %0.2f", real'(depth_sum) / WINDOW_CYCLES);
    if (offered < WINDOW_CYCLES || depth_min <= 2)
      fail($sformatf("deep queue: commands were offered in %0d of %0d cycles with at least %0d packets queued, so the slots were not all tested",
                     offered, WINDOW_CYCLES, depth_min));
    if (window_cells_in < WINDOW_CYCLES || window_cells_out * 20 < WINDOW_CYCLES * 19 || lost * 20 > slots)
      fail($sformatf("deep queue: %0d cells in, %0d cells out and %0d commands in %0d cycles, %0d of %0d slots lost",
                     window_cells_in, window_cells_out, window_commands, WINDOW_CYCLES, lost, slots));
  endtask

  // Multicast copies held back until 60 are described, then requested oldest first. The read port
  // is counted only in cycles that follow one with at least four described copies not yet requested.
  task automatic multicast_backlog();
    backlog_case("two_cell", 2, 4, 0);
    backlog_case("one_cell_prepend", 1, 8, CELL_BYTES);
    backlog_case("three_cell", 3, 8, 0);
  endtask

  task automatic backlog_case(string name, int cells, int copies, int prepend);
    bit feeding;
    int counted;
    int cells_out;
    int waiting;
    bit backlog;
    quiet_ports();
    drop_pct = 0;
    edit_pct = 70;
    edit_max = 4;
    encap_pct = prepend > 0 ? 100 : 0;
    encap_min = prepend > 0 ? prepend : 1;
    encap_max = prepend > 0 ? prepend : CELL_BYTES;
    encap_no_growth = 0;
    reader_random = 0;
    reader_hold = 1;
    feeding = 1;
    counted = 0;
    cells_out = 0;
    backlog = 0;
    fork
      begin
        while (feeding) begin
          while (parser_queue.size() < 4) send(new_packet(cells, copies, CELL_BYTES));
          @(posedge clk);
        end
      end
      begin
        while (live_copies.size() < HELD_COPIES) @(posedge clk);
        reader_hold = 0;
        repeat (BACKLOG_CYCLES) begin
          @(posedge clk);
          #0.01;
          if (backlog) begin
            counted++;
            if (rd_fire) cells_out++;
          end

          // the offered copy counts until its request is accepted
          waiting = live_copies.size();
          if (reader_pick != null) begin
            if (!rq_fire) waiting++;
          end
          backlog = waiting >= BACKLOG_COPIES;
        end
        feeding = 0;
      end
    join
    wait_drained({"backlog ", name});
    $display("FIGURE backlog_%s_cells_out_per_cycle %0.4f", name, real'(cells_out) / counted);
    $display("FIGURE backlog_%s_cycles_counted %0d", name, counted);
    if (counted < BACKLOG_COUNTED_MIN)
      fail($sformatf("backlog %s: only %0d cycles followed one with %0d or more copies waiting to be requested",
                     name, counted, BACKLOG_COPIES));
    else if (cells_out * 1000 < counted * 977)
      fail($sformatf("backlog %s: %0d cells out in %0d cycles with %0d or more copies waiting to be requested",
                     name, cells_out, counted, BACKLOG_COPIES));
  endtask

  // One-cell packets of 64 bytes with a 64-byte prepend, so that every result has two cells. A
  // packet is offered while fewer than `queued` complete packets lack commands, and each copy is
  // requested exactly `delay` cycles after its descriptor. Commands are offered in every cycle,
  // so each two cycles without an accepted command is a lost slot. With `early` a command about
  // to transfer no longer counts, so the next packet transfers at the same edge.
  task automatic head_refill(int queued, int delay, int cycles, bit early = 0);
    packet_spec_c spec;
    packet_spec_c offered_specs[$];
    string where;
    bit feeding;
    int pending;
    int leaving;
    int cells_in;
    int cells_out;
    int commands;
    int offered;
    int depth_min;
    int slots;
    int lost;
    where = $sformatf("head refill, %0d packets queued, reads %0d cycles after the descriptor", queued, delay);
    quiet_ports();
    reader_random = 0;
    read_delay = delay;
    feeding = 1;
    fork
      begin
        while (feeding) begin
          @(posedge clk);
          #0.01;
          if (wr_fire) send_commands(offered_specs.pop_front());
          pending = parser_queue.size();
          if (parser_current != null) begin
            if (!wr_fire) pending++;
          end
          leaving = early && cmd_ready && ((cmd_valid && !cmd_fire) || command_queue.size() > 0);
          if (waiting_packets.size() + pending - leaving < queued) begin
            spec = new_packet(1, 1, CELL_BYTES);
            send(spec, 0);
            offered_specs.push_back(spec);
          end
        end
      end
      begin
        while (waiting_packets.size() < queued - 1) @(posedge clk);
        wait_cycles(1000);
        cells_in = 0;
        cells_out = 0;
        commands = 0;
        offered = 0;
        depth_min = PACKET_QUEUE_DEPTH;
        repeat (cycles) begin
          @(posedge clk);
          #0.01;
          if (wr_fire) cells_in++;
          if (rd_fire) cells_out++;
          if (cmd_fire) commands++;
          if (cmd_valid) offered++;
          if (waiting_packets.size() < depth_min) depth_min = waiting_packets.size();
        end
        feeding = 0;
      end
    join
    foreach (offered_specs[i]) send_commands(offered_specs[i]);
    wait_drained(where);
    read_delay = -1;
    slots = cycles / 2;
    lost = slots - commands;
    $display("FIGURE head_refill_%0d_%0d_cells_in_per_cycle %0.4f", queued, delay, real'(cells_in) / cycles);
    $display("FIGURE head_refill_%0d_%0d_cells_out_per_cycle %0.4f", queued, delay, real'(cells_out) / cycles);
    $display("FIGURE head_refill_%0d_%0d_rewrites_per_cycle %0.4f", queued, delay, real'(commands) / cycles);
    $display("FIGURE head_refill_%0d_%0d_rewrite_slots_lost_pct %0.2f", queued, delay, 100.0 * lost / slots);
    $display("FIGURE head_refill_%0d_%0d_packets_min %0d", queued, delay, depth_min);
    if (offered < cycles || (queued > 3 && depth_min <= 3))
      fail($sformatf("%s: commands were offered in %0d of %0d cycles with at least %0d packets queued, so the slots were not all tested",
                     where, offered, cycles, depth_min));
    if (cells_in * 40 < cycles * 19 || cells_out * 20 < cycles * 19 || lost * 20 > slots)
      fail($sformatf("%s: %0d cells in, %0d cells out and %0d commands in %0d cycles, %0d of %0d slots lost",
                     where, cells_in, cells_out, commands, cycles, lost, slots));
  endtask

  // two-cell results, the short queue with its heads captured from the writer
  task automatic head_refill_cases();
    encap_pct = 100;
    encap_min = CELL_BYTES;
    encap_max = CELL_BYTES;
    encap_no_growth = 0;
    edit_pct = 80;
    edit_max = 4;
    head_refill(32, 3, 8000);
    head_refill(8, 1, 4000);
    head_refill(3, 4, 6000, 1);
    head_refill(4, 4, 6000, 1);
  endtask

  // Packets kept so that `queued` complete packets lack commands, counting the one being written.
  // The next packet is offered for the first edge after a command takes a packet's last copy, or
  // with `late` for the second, and each copy is requested exactly `delay` cycles after its
  // descriptor. Commands are offered in every cycle, so each two cycles without an accepted
  // command is a lost slot.
  task automatic command_rate(string name, int cells, int copies, int prepend, int queued, int delay,
                              bit late, int cycles = 6000);
    packet_spec_c spec;
    packet_spec_c offered_specs[$];
    string where;
    string feed;
    bit feeding;
    bit due;
    int pending;
    int cells_in;
    int cells_out;
    int commands;
    int offered;
    int depth_min;
    int slots;
    int lost;
    feed = "first";
    if (late) feed = "second";
    where = $sformatf("command rate, %s, %0d packets waiting, next packet at the %s edge, reads %0d cycles after the descriptor",
                      name, queued, feed, delay);
    quiet_ports();
    reader_random = 0;
    read_delay = delay;
    drop_pct = 0;
    edit_pct = 80;
    edit_max = 4;
    encap_pct = prepend > 0 ? 100 : 0;
    encap_min = prepend > 0 ? prepend : 1;
    encap_max = prepend > 0 ? prepend : CELL_BYTES;
    encap_no_growth = 0;
    command_hold = 1;
    feeding = 1;
    due = 0;
    fork
      begin
        while (feeding) begin
          @(posedge clk);
          #0.01;
          if (wr_fire && wr_eop) send_commands(offered_specs.pop_front());
          if (due) begin
            send(spec, 0);
            offered_specs.push_back(spec);
            due = 0;
          end
          pending = parser_queue.size();
          if (parser_current != null) begin
            if (!(wr_fire && wr_eop)) pending++;
          end
          if (!due && waiting_packets.size() + pending < queued) begin
            spec = new_packet(cells, copies, CELL_BYTES);
            if (late) begin
              due = 1;
            end else begin
              send(spec, 0);
              offered_specs.push_back(spec);
            end
          end
        end
      end

      begin
        while (waiting_packets.size() < queued) @(posedge clk);
        command_hold = 0;
        wait_cycles(1000);
        cells_in = 0;
        cells_out = 0;
        commands = 0;
        offered = 0;
        depth_min = PACKET_QUEUE_DEPTH;
        repeat (cycles) begin
          @(posedge clk);
          #0.01;
          if (wr_fire) cells_in++;
          if (rd_fire) cells_out++;
          if (cmd_fire) commands++;
          if (cmd_valid) offered++;
          if (waiting_packets.size() < depth_min) depth_min = waiting_packets.size();
        end
        feeding = 0;
      end
    join
    foreach (offered_specs[i]) send_commands(offered_specs[i]);
    wait_drained(where);
    read_delay = -1;
    slots = cycles / 2;
    lost = slots - commands;
    name = $sformatf("%s_%0d_%0d", name, queued, delay);
    if (late) name = {name, "_late"};
    $display("FIGURE rate_%s_cells_out_per_cycle %0.4f", name, real'(cells_out) / cycles);
    $display("FIGURE rate_%s_rewrites_per_cycle %0.4f", name, real'(commands) / cycles);
    $display("FIGURE rate_%s_rewrite_slots_lost_pct %0.2f", name, 100.0 * lost / slots);
    if (offered < cycles)
      fail($sformatf("%s: commands were offered in %0d of %0d cycles, so the slots were not all tested", where, offered, cycles));
    if (lost * 20 > slots)
      fail($sformatf("%s: %0d cells in, %0d cells out and %0d commands in %0d cycles, %0d of %0d slots lost",
                     where, cells_in, cells_out, commands, cycles, lost, slots));
  endtask

  // multicast packets, whose earlier copies give up their count on the head
  task automatic multicast_rate_cases();
    for (int late = 0; late < 2; late++) begin
      command_rate("one_cell_4", 1, 4, 0, 3, 2, late);
      command_rate("two_cell_4", 2, 4, 0, 3, 4, late);
      command_rate("prepend_2", 1, 2, CELL_BYTES, 3, 4, late);
      command_rate("prepend_8", 1, 8, CELL_BYTES, 10, 2, late);
    end
  endtask

  // unicast two-cell results with few packets waiting, so heads arrive as slots are released
  task automatic unicast_rate_cases();
    for (int late = 0; late < 2; late++) begin
      command_rate("prepend_1", 1, 1, CELL_BYTES, 3, 4, late);
      command_rate("prepend_1", 1, 1, CELL_BYTES, 3, 6, late);
      command_rate("prepend_1", 1, 1, CELL_BYTES, 4, 3, late);
      command_rate("prepend_1", 1, 1, CELL_BYTES, 5, 4, late);
    end
  endtask

  // a packet that has waited idle has its head in the head buffer
  task automatic latency_case(packet_spec_c spec, string name, bit early = 0);
    head_buffered = !early;
    if (early) begin
      send(spec);
    end else begin
      send(spec, 0);
      while (waiting_packets.size() == 0) @(posedge clk);
      for (int k = 0; k < spec.copies; k++) begin
        wait_cycles(20);
        command_queue.push_back(spec.commands[k]);
        while (!copies_idle()) @(posedge clk);
      end
    end
    wait_drained(name);
    $display("latency: %s done", name);
  endtask

  function automatic command_c plain_command();
    command_c command;
    command = new();
    command.queue = content.range(0, 255);
    command.template_index = content.range(0, 63);
    command.ttl_offset = content.range(0, 63);
    command.checksum_word = content.range(0, 31);
    for (int i = 0; i < MAX_EDITS; i++) begin
      command.edit_offset[i] = content.range(0, 63);
      command.edit_value[i] = content.range(0, 255);
    end
    return command;
  endfunction

  function automatic packet_spec_c latency_packet(int cells, int copies, int head_bytes, command_c command);
    packet_spec_c spec;
    spec = new_packet(cells, copies, head_bytes);
    spec.commands.delete();
    for (int k = 0; k < copies; k++) spec.commands.push_back(command.encode());
    return spec;
  endfunction

  task automatic run_latency();
    command_c command;
    packet_spec_c spec;
    logic [159:0] ipv4;
    watchdog_cycles = 40000;
    measure_latency = 1;
    load_template(5, random_template(), 32'hFFFF_FEC0);
    load_template(63, random_template());

    command = plain_command();
    latency_case(latency_packet(1, 1, 64, command), "one cell, no edit");

    command = plain_command();
    command.edit_count = 6;
    command.edit_offset = '{3, 17, 47, 50, 3, 63};
    latency_case(latency_packet(1, 1, 48, command), "six edits");

    command = plain_command();
    command.edit_count = 7;
    latency_case(latency_packet(2, 1, 64, command), "edit count 7");

    // both sides of the recirculation threshold
    command = plain_command();
    command.edit_count = WORKLOAD_EDITS;
    command.edit_offset[WORKLOAD_EDITS - 1] = command.edit_offset[0];
    latency_case(latency_packet(1, 1, 64, command), "edits filling one slot");
    if (SLOT_EDITS < MAX_EDITS) begin
      command = plain_command();
      command.edit_count = SLOT_EDITS + 1;
      command.edit_offset[SLOT_EDITS] = command.edit_offset[SLOT_EDITS - 1];
      command.edit_offset[SLOT_EDITS - 2] = command.edit_offset[0];
      latency_case(latency_packet(2, 1, 64, command), "one edit past the slot");
    end

    command = plain_command();
    command.template_index = 5;
    command.encap = 1;
    latency_case(latency_packet(3, 1, 64, command), "prepend 1");

    command.encap = 17;
    latency_case(latency_packet(1, 1, 30, command), "prepend 17 into one cell");

    command.template_index = 63;
    command.encap = 32;
    latency_case(latency_packet(4, 1, 64, command), "prepend 32");

    command.encap = 48;
    latency_case(latency_packet(1, 1, 16, command), "prepend 48 filling one cell");

    command.encap = 64;
    latency_case(latency_packet(1, 1, 1, command), "prepend 64 before one byte");

    command.template_index = 5;
    latency_case(latency_packet(3, 1, 64, command), "prepend 64");

    command = plain_command();
    command.ttl_enable = 1;
    command.ttl_offset = 8;
    command.checksum_word = 5;
    spec = latency_packet(1, 1, 40, command);
    ipv4 = 160'h4500_0073_0000_4000_4011_b861_c0a8_0001_c0a8_00c7;
    for (int k = 0; k < 20; k++) spec.cells[0].data[8 * k +: 8] = ipv4[159 - 8 * k -: 8];
    latency_case(spec, "TTL and checksum");

    command.edit_count = 1;
    command.edit_offset[0] = 8;
    command.edit_value[0] = 0;
    latency_case(latency_packet(2, 1, 64, command), "TTL of zero");

    command = plain_command();
    command.edit_count = 6;
    command.ttl_enable = 1;
    command.ttl_offset = 23;
    command.checksum_word = 2;
    command.template_index = 63;
    command.encap = 64;
    latency_case(latency_packet(2, 1, 64, command), "six edits, TTL and prepend 64");

    command = plain_command();
    command.drop = 1;
    latency_case(latency_packet(3, 1, 64, command), "drop");

    spec = new_packet(2, 4, 64);
    spec.commands.delete();
    for (int k = 0; k < 4; k++) begin
      command = plain_command();
      command.edit_count = 6;
      command.ttl_enable = 1;
      command.ttl_offset = 9 + 2 * k;
      command.checksum_word = 12;
      command.template_index = k % 2 == 0 ? 5 : 63;
      command.encap = 64 - 7 * k;
      spec.commands.push_back(command.encode());
    end
    latency_case(spec, "four copies with prepends");

    command = plain_command();
    command.edit_count = 6;
    command.template_index = 63;
    command.encap = 64;
    latency_case(latency_packet(2, 1, 64, command), "command waiting for its packet", 1);

    command.encap = 33;
    latency_case(latency_packet(STORED_CELLS_MAX, 1, 64, command), "63 cells with prepend");

    $display("FIGURE rewrite_latency_max %0d", latency_max);
  endtask

  task automatic run_multicast();
    packet_spec_c spec;
    watchdog_cycles = 60000;
    load_some_templates(3);
    encap_pct = 100;
    encap_min = 1;
    encap_max = 64;
    ttl_pct = 40;
    short_cell_pct = 10;
    reader_random = 1;

    // reads start before later copies have their commands
    cmd_gap_pct = 60;
    hd_stall_pct = 10;
    for (int i = 0; i < 28; i++) begin
      spec = new_packet(content.range(1, 4), 2 + i % 7);
      send(spec);
    end
    spec = new_packet(STORED_CELLS_MAX, 3);
    send(spec);
    wait_drained("multicast, reads as descriptors arrive");

    // reads held back and taken in random order
    cmd_gap_pct = 0;
    reader_batch = 12;
    rd_stall_pct = 20;
    hd_stall_pct = 20;
    for (int i = 0; i < 28; i++) begin
      spec = new_packet(content.range(1, 5), content.range(2, 8));
      send(spec);
    end
    wait_drained("multicast, reads in random order");
    quiet_ports();
    reader_random = 0;
    encap_pct = 0;
    ttl_pct = 40;

    // an earlier copy's new cells read at once, while the writer and the next command allocate
    for (int i = 0; i < 8; i++) begin
      spec = new_packet(1 + i % 3, 2, 40 + 3 * i);
      spec.commands[0] = edited_command(spec.commands[0], 0, 64 - 2 * i);
      spec.commands[1] = edited_command(spec.commands[1], 0, i % 2 == 0 ? 0 : 30);
      send(spec);
      spec = new_packet(4, 2, 64);
      spec.commands[0] = edited_command(spec.commands[0], 0, 1 + 8 * i);
      spec.commands[1] = edited_command(spec.commands[1], 0, 0);
      send(spec);
    end
    wait_drained("earlier copies read at once");
    check_registers("after earlier copies read at once");

    // earlier copies of one-cell packets, with and without a second cell
    for (int i = 0; i < 4; i++) begin
      spec = new_packet(1, 3, 20 + 10 * i);
      spec.commands[0] = edited_command(spec.commands[0], 0, 0);
      spec.commands[1] = edited_command(spec.commands[1], 0, 20 * i);
      spec.commands[2] = edited_command(spec.commands[2], 0, 0);
      send(spec);
    end
    wait_drained("earlier copies of one-cell packets");

    read_in_word_pairs("link word pairs", 0);
    read_in_word_pairs("link word pairs, upper index half", 7, 12);
    check_registers("after link word pairs");

    // a one-cell packet with two one-cell copies, then the whole capacity
    spec = new_packet(1, 2, 32);
    spec.commands[0] = edited_command(spec.commands[0], 0, 0);
    spec.commands[1] = edited_command(spec.commands[1], 0, 16);
    send(spec);
    wait_drained("one-cell packet with two copies");
    fill_and_drain("multicast refill");
  endtask

  task automatic run_drop();
    packet_spec_c spec;
    command_c command;
    watchdog_cycles = 60000;
    load_some_templates(2);
    encap_pct = 50;
    reader_random = 1;
    drop_pct = 50;
    for (int i = 0; i < 30; i++) send(new_packet(content.range(1, 5), 1));
    drop_pct = 35;
    for (int i = 0; i < 24; i++) send(new_packet(content.range(1, 4), content.range(2, 8)));
    wait_drained("drops");

    // every copy dropped, only the last, only the first
    for (int pattern = 0; pattern < 3; pattern++) begin
      drop_pct = 0;
      spec = new_packet(3, 5, 64);
      for (int k = 0; k < 5; k++) begin
        command = new();
        command.decode(spec.commands[k]);
        command.drop = pattern == 0 || (pattern == 1 && k == 4) || (pattern == 2 && k == 0);
        spec.commands[k] = command.encode();
      end
      send(spec);
    end
    wait_drained("drop patterns");
    reader_random = 0;
    encap_pct = 0;

    // an earlier copy's prepend, then the last copy dropped behind in-place rewrites
    for (int i = 0; i < 6; i++) begin
      send(new_packet(1, 1, 64));
      send(new_packet(2, 1, 50));
      spec = new_packet(1 + i % 3, 2, 64);
      spec.commands[0] = edited_command(spec.commands[0], 0, 10 + 9 * i);
      spec.commands[1] = edited_command(spec.commands[1], 1, 0);
      send(spec);
      send(new_packet(6, 1, 64));
    end
    wait_drained("prepend then drop of the last copy");
    check_registers("after drops of last copies");

    // a drop walk queued behind a long read, and the last copy's read behind it
    for (int i = 0; i < 4; i++) begin
      rd_stall_pct = 50;
      send(new_packet(24, 1, 64));
      spec = new_packet(1 + i, 2, 64);
      spec.commands[0] = edited_command(spec.commands[0], 1, 0);
      spec.commands[1] = edited_command(spec.commands[1], 0, i % 2 == 0 ? 0 : 24);
      send(spec);
      wait_drained("drop walk behind a long read");
    end
    rd_stall_pct = 0;
    check_registers("after drop walks behind reads");

    // copy 0 dropped, a later copy with a prepend reads every shared cell
    for (int copies = 2; copies <= 3; copies++)
      for (int i = 0; i < 3; i++) begin
        spec = new_packet(2 + i, copies, 64 - 10 * i);
        spec.commands[0] = edited_command(spec.commands[0], 1, 0);
        spec.commands[1] = edited_command(spec.commands[1], 0, 20 + 20 * i);
        if (copies == 3) spec.commands[2] = edited_command(spec.commands[2], 0, 0);
        send(spec);
      end
    wait_drained("drop then prepend");

    // copy 0 dropped and copy 1 forwarded on three copies, the spacing swept over the meeting on H
    for (int gap = 0; gap < 10; gap++) begin
      spec = new_packet(1 + gap % 3, 3, 48);
      spec.commands[0] = edited_command(spec.commands[0], 1, 0);
      spec.commands[1] = edited_command(spec.commands[1], 0, gap % 2 == 0 ? 0 : 40);
      spec.commands[2] = edited_command(spec.commands[2], 0, 0);
      send_spaced(spec, '{gap, 0});
      wait_drained("drop and decrement on H");
    end
    check_registers("after drops meeting decrements");

    // reads streamed through one bank at a time while packets with dropped copies complete
    for (int round = 0; round < 4; round++) begin
      stream_reads_by_bank(48);
      for (int i = 0; i < 16; i++) begin
        spec = new_packet(1 + (i + round) % 3, 2, 64);
        spec.commands[0] = edited_command(spec.commands[0], 1, 0);
        spec.commands[1] = edited_command(spec.commands[1], i % 2 == 1, 0);
        send(spec);
        send(new_packet(1, 1, 40));
      end
      wait_cycles(round);
      reader_hold = 0;
      wait_drained("reads streamed by bank");
    end
    check_registers("after reads streamed by bank");
    fill_and_drain("drop refill");
  endtask

  task automatic run_backpressure();
    int phase_gap [4] = '{30, 10, 70, 20};
    int phase_stall [4] = '{30, 70, 10, 50};
    watchdog_cycles = 80000;
    load_some_templates(3);
    encap_pct = 40;
    drop_pct = 10;
    multicast_pct = 30;
    max_copies = 4;
    short_cell_pct = 10;
    scramble_idle = 1;
    reader_random = 1;
    for (int phase = 0; phase < 4; phase++) begin
      wr_gap_pct = phase_gap[phase];
      cmd_gap_pct = phase_gap[(phase + 1) % 4];
      rq_gap_pct = phase_gap[(phase + 2) % 4];
      rd_stall_pct = phase_stall[phase];
      hd_stall_pct = phase_stall[(phase + 3) % 4];
      reader_batch = phase == 3 ? 6 : 1;
      for (int i = 0; i < 80; i++) send(random_packet());
      wait_drained($sformatf("back-pressure phase %0d", phase));
    end

    // long stalls of the read and descriptor ports
    wr_gap_pct = 0;
    cmd_gap_pct = 0;
    rq_gap_pct = 0;
    rd_stall_pct = 0;
    hd_stall_pct = 0;
    for (int i = 0; i < 40; i++) send(random_packet());
    while (!drained()) begin
      rd_stall_pct = 100;
      wait_cycles(content.range(20, 60));
      rd_stall_pct = 0;
      hd_stall_pct = 100;
      wait_cycles(content.range(20, 60));
      hd_stall_pct = 0;
      wait_cycles(content.range(5, 30));
    end
    wait_drained("long stalls");
    for (int round = 0; round < 2; round++) template_load_while_held(round);

    // commands held back until the packet queue is full
    scramble_idle = 0;
    for (int round = 0; round < 2; round++) begin
      command_hold = 1;
      for (int i = 0; i < PACKET_QUEUE_DEPTH + 6; i++) send(new_packet(round == 0 ? 1 : content.range(1, 3), 1));
      for (int i = 0; i < 3000 && stall_edges < 40; i++) @(posedge clk);
      $display("packet queue: wr_ready stayed low with %0d packets lacking commands", waiting_packets.size());
      if (waiting_packets.size() != PACKET_QUEUE_DEPTH)
        fail($sformatf("wr_ready stayed low with %0d complete packets lacking commands, expected %0d",
                       waiting_packets.size(), PACKET_QUEUE_DEPTH));
      command_hold = 0;
      wait_drained("packet queue full");
    end
  endtask

  // template half loaded while commands are held back by hd_ready or by a lack of free cells
  task automatic template_load_while_held(bit cell_wait);
    packet_spec_c spec;
    command_c command;
    logic [511:0] written;
    logic [31:0] unused;
    bit error;
    int waits;
    bit aborted;
    int index;
    int half;
    longint accepted_before;
    string where;
    where = cell_wait ? "template load while commands wait for cells" : "template load while descriptors are held";
    quiet_ports();
    index = loaded_templates[0];
    half = 1;
    if (cell_wait) begin
      rd_stall_pct = 100;
      command_hold = 1;
    end else begin
      hd_stall_pct = 100;
    end

    // two-cell results, six edits on every other command
    for (int i = 0; i < 12; i++) begin
      spec = new_packet(1, 1, content.range(32, CELL_BYTES));
      command = new();
      command.decode(spec.commands[0]);
      command.drop = 0;
      command.template_index = index;
      command.encap = content.range(33, CELL_BYTES);
      if (i % 2 == 1) command.edit_count = MAX_EDITS;
      spec.commands[0] = command.encode();
      send(spec);
    end

    // long packets with prepends fill the buffer behind them
    if (cell_wait) begin
      filling = 1;
      while (stall_edges < 48) begin
        if (parser_queue.size() == 0) begin
          spec = new_packet(60, 1, CELL_BYTES);
          spec.commands[0] = edited_command(spec.commands[0], 0, CELL_BYTES);
          send(spec);
        end
        @(posedge clk);
        if (cycle - last_wr_cycle > 2000) abort($sformatf("%s: the buffer stopped taking cells before it was full", where));
      end
      filling = 0;
      command_hold = 0;
    end

    // load once the commands have stopped
    wait_cycles(100);
    while (cycle - last_command_cycle < 50) @(posedge clk);
    wait_cycles(300);
    accepted_before = commands_accepted;
    $display("%s: %0d commands accepted, %0d descriptors taken, %0d commands waiting", where,
             commands_accepted, descriptors_seen, command_queue.size() + (cmd_valid ? 1 : 0));
    if (!cmd_valid || commands_accepted == descriptors_seen)
      abort($sformatf("bench: %s: the commands did not stop behind the stall", where));

    written = random_template();
    stage_template(written[255:0]);
    loading_template = index;
    loading_half = half;
    loading_data = written[255:0];
    apb_access(1, REG_TEMPLATE_LOAD, (32'(half) << 8) | 32'(index), unused, error, waits, aborted);
    if (aborted || error || waits > TEMPLATE_LOAD_WAITS)
      fail($sformatf("%s: TEMPLATE_LOAD ended with apb_pslverr %b after %0d wait states, expected no error within %0d",
                     where, error, waits, TEMPLATE_LOAD_WAITS));
    templates[index][256 * half +: 256] = written[255:0];
    loading_template = -1;
    if (commands_accepted != accepted_before)
      abort($sformatf("bench: %s: a command was accepted during the load", where));

    quiet_ports();
    wait_drained(where);
    $display("%s: %0d wait states, %0d commands accepted after the load", where, waits,
             commands_accepted - accepted_before);
  endtask

  task automatic run_full();
    packet_spec_c spec;
    command_c command;
    watchdog_cycles = 60000;
    load_some_templates(2);
    ttl_pct = 50;
    encap_pct = 30;
    for (int round = 0; round < 2; round++) begin
      // an eight-copy packet with a prepend on every copy, then a full buffer behind it
      spec = new_packet(round == 0 ? 2 : 1, 8, round == 0 ? 64 : 20);
      for (int k = 0; k < 8; k++) begin
        command = new();
        command.decode(spec.commands[k]);
        command.drop = 0;
        command.template_index = loaded_templates[k % 2];
        command.encap = round == 0 ? 64 : 50 + k;
        spec.commands[k] = command.encode();
      end
      reader_random = round == 1;
      send(spec, 0);
      wait_cycles(10);
      fill_and_drain($sformatf("full buffer round %0d", round), spec.cells.size(), spec);
    end
    reader_random = 0;
    fill_and_drain("full refill");

    for (int round = 0; round < 4; round++) reserve_case(round);
  endtask

  // One-cell markers fill the buffer with reads held, and those in banks 2 and 3 stay unread, so
  // that the last free cells lie in banks 0 and 1. Packets lacking commands then take those cells
  // until wr_ready stays low, and their prepends must still complete with the markers unread.
  task automatic reserve_case(int round);
    packet_spec_c spec;
    int lengths [4] = '{17, 18, 23, 30};
    int held [4];
    int marker_cells;
    int free_cells;
    string where;
    where = $sformatf("reserve round %0d", round);
    encap_pct = 0;
    drop_pct = 0;

    // markers
    reader_hold = 1;
    filling = 1;
    while (stall_edges < 48) begin
      if (parser_queue.size() == 0) begin
        spec = new_packet(1, 1, 64);
        spec.commands[0] = edited_command(spec.commands[0], 0, 0);
        send(spec);
      end
      @(posedge clk);
      if (cycle - last_wr_cycle > 2000) abort($sformatf("%s: the buffer stopped taking markers before it was full", where));
    end
    if (parser_queue.size() > 0) begin
      parser_queue.delete();
      void'(command_queue.pop_back());
    end
    while (command_queue.size() > 1 || expected_descriptors.size() > 0) begin
      @(posedge clk);
      if (cycle - last_command_cycle > 2000) abort($sformatf("%s: the markers' commands stopped: %s", where, traffic_state()));
    end
    held = '{0, 0, 0, 0};
    foreach (live_copies[i])
      if (live_copies[i].head >> 8 >= 2) begin
        live_copies[i].held = 1;
        held[live_copies[i].head >> 8]++;
      end
    marker_cells = held[2] + held[3];
    $display("%s: %0d markers held in bank 2 and %0d in bank 3", where, held[2], held[3]);
    reader_hold = 0;
    while (live_copies.size() > marker_cells || pending_reads.size() > 0 || reader_pick != null) @(posedge clk);

    // packets lacking commands, the first with its head alone in a bank
    command_hold = 1;
    stall_edges = 0;
    while (stall_edges < 48) begin
      if (parser_queue.size() == 0 && waiting_packets.size() < PACKET_QUEUE_DEPTH - 1) begin
        spec = new_packet(lengths[round] + content.range(0, 1), round == 3 ? 2 : 1, 64);
        spec.commands[0] = edited_command(spec.commands[0], 0, 64);
        if (round == 3) spec.commands[1] = edited_command(spec.commands[1], 0, 40);
        send(spec);
      end
      @(posedge clk);
      if (cycle - last_wr_cycle > 2000) abort($sformatf("%s: the buffer stopped taking cells before it was full", where));
    end
    free_cells = BUFFER_CELLS - stored_cells();
    $display("%s: wr_ready stayed low with %0d cells free, at most %0d of them in banks 2 and 3",
             where, free_cells, 512 - marker_cells);
    if (free_cells < RESERVE_CELLS)
      fail($sformatf("%s: wr_ready stayed low with %0d cells free, the reserve is %0d", where, free_cells, RESERVE_CELLS));

    // commands released while the writer goes on, markers read once every descriptor is in
    filling = 0;
    command_hold = 0;
    for (int i = 0; i < 4; i++) send(new_packet(content.range(1, 3), 1));
    while (command_queue.size() > 0 || cmd_valid || expected_descriptors.size() > 0) @(posedge clk);
    foreach (live_copies[i]) live_copies[i].held = 0;
    wait_drained(where);
  endtask

  task automatic run_chain();
    packet_spec_c spec;
    int baseline;
    watchdog_cycles = 60000;
    load_some_templates(2);
    set_irq_enable(3'b001);
    encap_pct = 50;
    fill_and_drain("chain baseline");
    baseline = full_stored;

    // 63 cells is the longest packet stored whole, and a prepend of 64 makes a copy of 64 cells and 4096 bytes
    encap_pct = 100;
    encap_min = 64;
    send(new_packet(STORED_CELLS_MAX, 2, 64, 64));
    encap_min = 1;
    encap_pct = 50;
    wait_drained("63-cell packet");
    check_registers("after a 63-cell packet");

    for (int i = 0; i < 6; i++) send(new_packet(content.range(1, 4), content.range(1, 3)));
    send(new_packet(64, 1, 64));
    for (int i = 0; i < 6; i++) send(new_packet(content.range(1, 4), content.range(1, 3)));
    wait_drained("64-cell packet");
    check_registers("after a 64-cell packet");

    send(new_packet(90, 3, 64));
    multicast_pct = 30;
    for (int i = 0; i < 10; i++) send(random_packet());
    send(new_packet(70, 2, 64));
    wait_drained("long packets");
    check_registers("after three truncated packets");

    // 63, 64 and 65 cells in turn, with wr_eop on the last cell, repeated so that a cell kept by
    // each truncated packet shows at the refill
    clear(3'b001);
    check_registers("after CLEAR");
    for (int i = 0; i < 8; i++) begin
      send(new_packet(STORED_CELLS_MAX, 1 + i % 3, 64));
      send(new_packet(STORED_CELLS_MAX + 1, 1 + i % 3, 64));
      send(new_packet(content.range(1, 3), 1));
      send(new_packet(STORED_CELLS_MAX + 2, 1 + (i + 1) % 3, 64));
    end
    wait_drained("63, 64 and 65 cells");
    check_registers("after 63, 64 and 65 cells");

    clear(3'b001);
    check_registers("after CLEAR");
    fill_and_drain("chain refill");
    check_registers("after refill");

    // the last few cells depend on the banks they lie in
    if (full_stored < baseline - 3)
      fail($sformatf("the buffer took %0d cells after the truncated packets, against %0d before them", full_stored, baseline));
  endtask

  task automatic read_again(int head, int length);
    repeat_requests.push_back(head);
    repeat_lengths.push_back(length);
    wait_drained("repeated read");
  endtask

  task automatic read_twice(packet_spec_c spec, int copy_to_repeat);
    copy_c copy;
    copy = null;
    send(spec);
    wait_drained("first read");
    foreach (finished_reads[i])
      if (finished_reads[i].copy == copy_to_repeat && finished_reads[i].packet_id == next_packet_id - 1)
        copy = finished_reads[i];
    if (copy == null) begin
      abort("bench: the copy to read again was not read");
      return;
    end
    read_again(copy.head, copy.length);
    for (int i = 0; i < copy.length; i++) checker_fired(CHECK_UNDERFLOW);
  endtask

  task automatic run_underflow();
    packet_spec_c spec;
    copy_c copy;
    copy_c last_copy;
    watchdog_cycles = 60000;
    load_some_templates(2);
    set_irq_enable(3'b100);
    encap_pct = 40;
    multicast_pct = 30;
    for (int i = 0; i < 20; i++) send(random_packet());
    wait_drained("traffic before");

    encap_pct = 0;
    drop_pct = 0;
    read_twice(new_packet(1, 1), 0);
    check_registers("after a second read");
    read_twice(new_packet(1, 1), 0);
    check_registers("after another second read");
    read_twice(new_packet(3, 1, 64), 0);
    check_registers("after a second read of three cells");

    // an earlier copy read twice, then the last copy read once
    spec = new_packet(1, 2, 30);
    reader_hold = 1;
    send(spec);
    while (live_copies.size() < 2) @(posedge clk);
    last_copy = live_copies.pop_back();
    reader_hold = 0;
    wait_drained("earlier copy read");
    copy = finished_reads[finished_reads.size() - 1];
    read_again(copy.head, copy.length);
    checker_fired(CHECK_UNDERFLOW);
    live_copies.push_back(last_copy);
    wait_drained("last copy read");
    check_registers("after a second read of an earlier copy");

    clear(3'b100);
    check_registers("after CLEAR");
    read_twice(new_packet(1, 1), 0);
    check_registers("after a second read following CLEAR");
    clear(3'b100);
    encap_pct = 40;
    for (int i = 0; i < 20; i++) send(random_packet());
    wait_drained("traffic after");
    fill_and_drain("underflow refill");
  endtask

  // two writes of one register as back-to-back transfers, the second setup phase in the
  // cycle after the first transfer ends
  task automatic apb_write_pair(logic [11:0] address, logic [31:0] first_data, logic [31:0] second_data);
    logic [31:0] data [2];
    int waits;
    data = '{first_data, second_data};
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    for (int k = 0; k < 2; k++) begin
      apb_penable = 1'b0;
      apb_pwdata = data[k];
      @(negedge apb_clk);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        if (apb_pready) break;
        waits++;
        if (waits == 200) abort($sformatf("APB write %0d of a pair to %h held apb_pready low for 200 cycles", k, address));
      end
      if (apb_pslverr) fail($sformatf("APB write %0d of a pair to %h ended with apb_pslverr", k, address));
      @(negedge apb_clk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // One staged half written to both halves of a template by two TEMPLATE_LOADs back to back,
  // the second started while the first one's acknowledge is still on its way back, then read
  // whole through a prepend of 64. The halves differed before, so a load that reaches the wrong
  // half leaves an old half behind.
  task automatic load_halves_in_a_row(int index, int first_half);
    logic [511:0] staged;
    packet_spec_c spec;
    staged = content.cell_data();
    stage_template(staged[255:0]);
    apb_write_pair(REG_TEMPLATE_LOAD, (32'(first_half) << 8) | 32'(index), (32'(1 - first_half) << 8) | 32'(index));
    templates[index] = {staged[255:0], staged[255:0]};
    template_half_known[index] = '{1, 1};
    for (int i = 0; i < 2; i++) begin
      spec = new_packet(1 + i, 1, 64);
      spec.commands[0] = with_template(edited_command(spec.commands[0], 0, 64), index);
      send(spec);
    end
    wait_drained("template loads in a row");
  endtask

  task automatic run_inject();
    logic [31:0] value;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h044, 12'h048, 12'h080, 12'h100, 12'h7FC, 12'hFFC};
    logic [11:0] unaligned [14] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00A,
                                    12'h00B, 12'h00D, 12'h00F, 12'h013, 12'h016, 12'h041};
    watchdog_cycles = 120000;
    load_template(63, random_template());
    check_registers("after reset");

    // plain registers
    register_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    register_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    register_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE reserved bits");
    register_write(REG_IRQ_ENABLE, 32'h5);
    register_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE");
    register_write(REG_IRQ_ENABLE, 32'h0);
    for (int k = 0; k < 8; k++) register_write(REG_TEMPLATE_DATA + 12'(4 * k), 32'h1357_9BDF ^ (32'h0101_0101 << k));
    for (int k = 0; k < 8; k++)
      register_expect(REG_TEMPLATE_DATA + 12'(4 * k), 32'h1357_9BDF ^ (32'h0101_0101 << k), "TEMPLATE_DATA");

    // unmapped addresses, including aliases of mapped ones
    foreach (unmapped[i]) begin
      register_read(unmapped[i], value, 1);
      register_write(unmapped[i], 32'hFFFF_FFFF, 1);
    end
    register_write(12'h104, 32'h7, 1);
    register_write(12'h420, 32'h0, 1);
    register_write(12'h80C, 32'h7, 1);
    register_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after unmapped writes");
    register_expect(REG_TEMPLATE_DATA, 32'h1357_9BDF ^ 32'h0101_0101, "TEMPLATE_DATA0 after unmapped writes");
    check_registers("after unmapped writes");

    // unaligned addresses, with a flag set and a staged half that must not be loaded
    inject(3'b010);
    set_irq_enable(3'b101);
    foreach (unaligned[i]) begin
      register_read(unaligned[i], value, 1);
      register_write(unaligned[i], unaligned[i] == 12'h041 ? 32'h0000_013F : 32'hFFFF_FFFF, 1);
    end
    register_write(12'h021, 32'h0, 1);
    register_write(12'h03E, 32'h0, 1);
    register_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after unaligned writes");
    register_expect(REG_TEMPLATE_DATA, 32'h1357_9BDF ^ 32'h0101_0101, "TEMPLATE_DATA0 after unaligned writes");
    register_expect(REG_TEMPLATE_DATA + 12'h01C, 32'h1357_9BDF ^ 32'h8080_8080, "TEMPLATE_DATA7 after unaligned writes");
    check_registers("after unaligned accesses");

    // write-only registers read 0, read-only registers ignore writes, with data that would act
    register_access(0, REG_CLEAR, 32'h7, value, 0, 1);
    if (value != 0) fail($sformatf("CLEAR reads %h, expected 0", value));
    register_access(0, REG_INJECT, 32'h7, value, 0, 1);
    if (value != 0) fail($sformatf("INJECT reads %h, expected 0", value));
    register_access(0, REG_TEMPLATE_LOAD, 32'h0000_013F, value, 0, 1);
    if (value != 0) fail($sformatf("TEMPLATE_LOAD reads %h, expected 0", value));
    register_access(0, REG_TEMPLATE_LOAD, 32'h0000_003F, value, 0, 1);
    if (value != 0) fail($sformatf("TEMPLATE_LOAD reads %h, expected 0", value));
    register_write(REG_STATUS, 32'h0000_0000);
    register_write(REG_STATUS, 32'hFFFF_FFFF);
    register_write(REG_FIRST, 32'h0000_0000);
    register_write(REG_COUNTS, 32'hFFFF_FFFF);
    register_write(REG_COUNTS, 32'h0000_0000);
    check_registers("after reads of write-only and writes of read-only registers");
    clear(3'b010);
    set_irq_enable(3'b000);

    // template 63 kept through all of the above
    encap_pct = 100;
    encap_min = 33;
    for (int i = 0; i < 8; i++) send(new_packet(content.range(1, 3), 1));
    wait_drained("template after refused loads");
    encap_pct = 0;
    encap_min = 1;

    // a load started while the previous load's acknowledge is still high
    for (int half = 0; half < 2; half++) begin
      load_halves_in_a_row(63, half);
      load_template(63, random_template());
    end

    // each checker alone, with and without its interrupt, while traffic runs
    multicast_pct = 30;
    for (int i = 0; i < 30; i++) send(random_packet());
    for (int n = 0; n < 3; n++) begin
      inject(3'(1 << n));
      check_registers($sformatf("after INJECT of checker %0d", n));
      set_irq_enable(3'(1 << n));
      check_irq($sformatf("checker %0d enabled", n));
      set_irq_enable(3'(~(1 << n)));
      check_irq($sformatf("checker %0d masked", n));
      set_irq_enable(3'b000);
      inject(3'(1 << n));
      inject(3'(1 << n));
      check_registers($sformatf("after three INJECTs of checker %0d", n));
      clear(3'(1 << n));
      check_registers($sformatf("after CLEAR of checker %0d", n));
    end
    wait_drained("traffic during INJECT");

    // reserved bits of INJECT and CLEAR do nothing
    register_write(REG_INJECT, 32'hFFFF_FFF8);
    check_registers("after INJECT of reserved bits");
    inject(3'b100);
    register_write(REG_CLEAR, 32'hFFFF_FFF8);
    check_registers("after CLEAR of reserved bits");
    clear(3'b100);

    // first failure kept while others fire
    set_irq_enable(3'b111);
    inject(3'b010);
    inject(3'b001);
    inject(3'b100);
    check_registers("after INJECT of 1, 0, 2");
    inject(3'b111);
    check_registers("after INJECT of all three");
    clear(3'b001);
    check_registers("after CLEAR of checker 0");
    clear(3'b010);
    check_registers("after CLEAR of the first failure");
    inject(3'b001);
    check_registers("after a new first failure");
    clear(3'b111);
    check_registers("after CLEAR of all");
    clear(3'b111);
    check_registers("after CLEAR with no flag set");

    // counts saturate at 255, flags set one at a time so that FIRST is defined
    inject(3'b100);
    inject(3'b001);
    inject(3'b010);
    for (int i = 0; i < 254; i++) inject(3'b111);
    check_registers("after 255 INJECTs of each checker");
    inject(3'b111);
    check_registers("after 256 INJECTs of each checker");
    inject(3'b101);
    check_registers("after 257 INJECTs");
    clear(3'b010);
    check_registers("after CLEAR of a saturated count");
    clear(3'b101);
    set_irq_enable(3'b000);
    check_registers("at the end");
  endtask

  // ports closed from a core reset pulse through the sixth clk edge after it ends
  task automatic pulse_keeps_ports_closed(bit cover_edge, string where);
    bit watching;
    for (int i = 0; i < 60; i++) send(random_packet());
    while (pending_reads.size() == 0) @(posedge clk);
    wait_cycles(30);
    if (cover_edge) begin
      core_reset_assert();
    end else begin
      @(posedge clk);
      #(period_ns * 0.1);
      rst_n = 1'b0;
      core_in_reset = 1;
      neighbours_reset();
    end
    watching = 1;
    fork
      while (watching) begin
        @(posedge wr_ready or posedge rq_ready or posedge cmd_ready or posedge rd_valid or posedge hd_valid);
        if (watching) check_port_quiet({where, ", a port rose"});
      end
    join_none
    #(period_ns * 0.05);
    check_port_quiet({where, ", just after rst_n fell"});
    if (cover_edge) begin
      core_reset_release();
    end else begin
      #(period_ns * 0.25);
      rst_n = 1'b1;
      core_in_reset = 0;
    end
    // valid offered while the ports must stay closed
    for (int i = 0; i < 20; i++) send(random_packet());
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      check_port_quiet($sformatf("%s, clk edge %0d after rst_n rose", where, edge_count));
    end
    watching = 0;
    wait_drained(where);
    check_registers(where);
  endtask

  task automatic run_reset_core();
    packet_spec_c spec;
    logic [31:0] value;
    logic [511:0] kept_template;
    longint released;
    watchdog_cycles = 80000;
    load_template(9, random_template());
    load_template(50, random_template());
    encap_pct = 60;
    multicast_pct = 40;
    drop_pct = 10;
    rd_stall_pct = 20;
    hd_stall_pct = 20;
    reader_random = 1;
    inject(3'b010);
    inject(3'b010);
    inject(3'b100);

    // reset in mid-traffic, with template staging that must not be loaded
    for (int i = 0; i < 60; i++) send(random_packet());
    for (int i = 0; i < 2000 && (pending_reads.size() == 0 || expected_descriptors.size() == 0); i++) @(posedge clk);
    wait_cycles(20);
    kept_template = templates[9];
    stage_template(~kept_template[255:0]);
    core_reset_assert();
    repeat (5) @(posedge apb_clk);
    register_expect(REG_STATUS, 32'h8, "STATUS in core reset");
    register_write(REG_TEMPLATE_LOAD, 32'd9, 1);
    register_read(REG_FIRST, value, 1);
    register_read(REG_COUNTS, value, 1);
    register_write(REG_INJECT, 32'h7, 1);
    register_write(REG_CLEAR, 32'h7, 1);

    // first cycle after the reset: valid held until ready
    spec = new_packet(2, 2);
    send(spec);
    send(new_packet(1, 1));
    core_reset_release();
    released = cycle;
    while (last_wr_cycle <= released) begin
      @(posedge clk);
      if (cycle - released > 16) abort("wr_ready did not rise within 16 cycles of the core reset");
    end
    wait_drained("after the core reset");
    check_registers("after the core reset");

    // templates survive, the refused load changed nothing
    encap_pct = 100;
    for (int i = 0; i < 20; i++) send(random_packet());
    wait_drained("templates after the core reset");
    encap_pct = 60;

    // a short pulse in mid-traffic
    for (int i = 0; i < 60; i++) send(random_packet());
    while (pending_reads.size() == 0) @(posedge clk);
    wait_cycles(30);
    core_reset_assert();
    wait_cycles(1);
    core_reset_release();
    for (int i = 0; i < 20; i++) send(random_packet());
    wait_drained("after a short core reset");

    // A pulse just after the request rises is over before STATUS can show it, and the
    // request is never acknowledged, so only the time-out ends the access.
    for (int offset = 0; offset < 2; offset++) begin
      fork
        register_read(offset == 0 ? REG_COUNTS : REG_FIRST, value, 1);
        begin
          @(posedge apb_psel);
          @(posedge apb_clk);
          #(0.4 + 0.5 * offset);
          rst_n = 1'b0;
          core_in_reset = 1;
          neighbours_reset();
          @(posedge clk);
          core_reset_release();
        end
      join
    end
    check_registers("after short core resets during core-side reads");

    // pulses over one clk edge and over none
    pulse_keeps_ports_closed(1, "after a pulse over one clk edge");
    pulse_keeps_ports_closed(0, "after a pulse between clk edges");

    // a core reset that meets a template load
    kept_template = templates[50];
    stage_template(~kept_template[255:0]);
    fork
      register_write(REG_TEMPLATE_LOAD, 32'd50, 1);
      begin
        @(posedge apb_psel);
        #1.1;
        rst_n = 1'b0;
        core_in_reset = 1;
        neighbours_reset();
      end
    join
    wait_cycles(20);
    core_reset_release();
    wait_cycles(10);
    encap_pct = 100;
    for (int i = 0; i < 20; i++) send(random_packet());
    wait_drained("templates after a reset during a load");
    quiet_ports();
    check_registers("after the last core reset");
    fill_and_drain("core reset refill");
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    watchdog_cycles = 60000;
    load_template(17, random_template());
    load_template(40, random_template());
    encap_pct = 60;
    multicast_pct = 40;
    rd_stall_pct = 20;
    hd_stall_pct = 20;
    reader_random = 1;
    set_irq_enable(3'b111);
    inject(3'b001);
    inject(3'b001);
    check_registers("before the APB reset");

    for (int i = 0; i < 80; i++) send(random_packet());
    while (pending_reads.size() == 0) @(posedge clk);

    // a core-side access cut short by the reset
    fork
      begin
        apb_access(0, REG_COUNTS, '0, value, error, waits, aborted);
        if (!aborted) fail("the COUNTS read finished although the APB reset came during it");
      end
      begin
        @(posedge apb_penable);
        @(posedge apb_clk);
        apb_reset_assert();
      end
    join
    for (int i = 0; i < 4; i++) begin
      @(posedge apb_clk);
      if (i >= 1 && irq !== 1'b0) fail("irq is high during the APB reset");
    end
    apb_reset_release();

    // an access in the first cycle after the reset
    register_expect(REG_COUNTS, 32'h0000_0001, "COUNTS right after the APB reset");
    register_expect(REG_FIRST, 32'h1, "FIRST after the APB reset");
    register_expect(REG_STATUS, 32'h1, "STATUS after the APB reset");
    register_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the APB reset");
    check_irq("after the APB reset");
    set_irq_enable(3'b001);
    check_irq("enabled after the APB reset");

    // staging was reset, so a new template is staged whole
    load_template(3, random_template());
    for (int i = 0; i < 30; i++) send(random_packet());
    wait_drained("traffic across the APB reset");

    // a second reset with no access in flight, then a write in the first cycle
    for (int i = 0; i < 40; i++) send(random_packet());
    wait_cycles(200);
    @(posedge apb_clk);
    apb_reset_assert();
    repeat (3) @(posedge apb_clk);
    apb_reset_release();
    set_irq_enable(3'b011);
    register_expect(REG_IRQ_ENABLE, 32'h3, "IRQ_ENABLE written in the first cycle");
    wait_drained("traffic across the second APB reset");
    check_registers("after the second APB reset");
    clear(3'b001);

    // short resets before a transfer and during one
    transfers_after_short_apb_resets();
    transfers_cut_by_apb_resets();

    // resets at several phases of apb_clk, most of them during a TEMPLATE_LOAD
    load_template(0, random_template());
    for (int round = 0; round < 8; round++) apb_reset_during_load(round);
    check_registers("after the APB resets during loads");
  endtask

  // apb_rst_n falls a set time after an apb_clk edge, some of them just before the next edge
  task automatic apb_reset_during_load(int round);
    real assert_ns [8] = '{0.05, 9.95, 2.5, 5.0, 9.99, 7.5, 0.3, 9.9};
    real release_ns [8] = '{9.95, 0.05, 5.0, 9.99, 2.5, 0.3, 7.5, 5.0};
    int edges [8] = '{0, 1, 2, 0, 1, 3, 2, 0};
    int index;
    int half;
    logic [511:0] written;
    logic [31:0] value;
    bit error;
    int waits;
    bit aborted;
    string outcome;
    packet_spec_c spec;
    index = round % 2 == 0 ? 40 : 17;
    half = round / 2 % 2;
    written = templates[index];
    written[256 * half +: 256] = content.cell_data();
    stage_template(written[256 * half +: 256]);
    for (int i = 0; i < 60; i++) send(random_packet());
    wait_cycles(content.range(10, 60));

    // the load may or may not be taken, so either half is accepted until it is loaded again
    loading_template = index;
    loading_half = half;
    loading_data = written[256 * half +: 256];
    fork
      apb_access(1, REG_TEMPLATE_LOAD, (32'(half) << 8) | 32'(index), value, error, waits, aborted);
      begin
        if (round < 6) begin
          @(posedge apb_psel);
          repeat (edges[round]) @(posedge apb_clk);
        end
        @(posedge apb_clk);
        #(assert_ns[round]);
        apb_rst_n = 1'b0;
        apb_resets++;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        irq_enable = '0;
      end
    join
    outcome = aborted ? "cut short" : "ended before the reset";
    $display("APB reset round %0d: load %s, %s", round, outcome, traffic_state());
    repeat (2 + round % 3) @(posedge apb_clk);
    #(release_ns[round]);
    apb_rst_n = 1'b1;
    apb_first_access = 1;

    // template 0 and both forms of the other one, with traffic still running
    for (int i = 0; i < 6; i++) begin
      spec = new_packet(content.range(1, 3), 1, 64);
      spec.commands[0] = edited_command(spec.commands[0], 0, i % 2 == 0 ? 64 : 33);
      spec.commands[0] = with_template(spec.commands[0], i < 3 ? 0 : index);
      send(spec);
    end
    wait_drained($sformatf("traffic across APB reset round %0d", round));
    loading_template = -1;
    load_template(index, written);
  endtask

  // apb_rst_n pulse from offset_ns after edge 0, with a transfer set up on edge setup_edge and held
  task automatic transfer_across_apb_pulse(string where, real offset_ns, real width_ns, int setup_edge,
                                           bit write, logic [11:0] address, logic [31:0] write_data,
                                           bit expect_error, output logic [31:0] read_data);
    bit closed;
    bit watching;
    bit error;
    int edges;
    read_data = '0;
    closed = 0;
    watching = 1;
    fork
      while (watching) begin
        @(posedge apb_pready or posedge apb_pslverr or posedge irq);
        if (watching && closed) fail($sformatf("%s: an APB output rose before the fifth edge after the reset", where));
      end
    join_none
    @(negedge apb_clk);
    if (setup_edge == 0) begin
      apb_psel = 1'b1;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write_data;
    end
    @(posedge apb_clk);
    fork
      // the pulse, then five edges with the outputs low
      begin
        #(offset_ns);
        apb_rst_n = 1'b0;
        apb_resets++;
        irq_enable = '0;
        closed = 1;
        #(width_ns);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0)
          fail($sformatf("%s: an APB output is high while apb_rst_n is low", where));
        apb_rst_n = 1'b1;
        for (int k = 1; k <= 5; k++) begin
          @(posedge apb_clk);
          if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || irq !== 1'b0)
            fail($sformatf("%s: apb_pready %b apb_pslverr %b irq %b at apb_clk edge %0d after apb_rst_n rose",
                           where, apb_pready, apb_pslverr, irq, k));
        end
        closed = 0;
      end

      // the transfer
      begin
        edges = 0;
        if (setup_edge > 0) begin
          repeat (setup_edge - 1) begin
            @(posedge apb_clk);
            edges++;
          end
          @(negedge apb_clk);
          apb_psel = 1'b1;
          apb_pwrite = write;
          apb_paddr = address;
          apb_pwdata = write_data;
          @(posedge apb_clk);
          edges++;
        end
        @(negedge apb_clk);
        apb_penable = 1'b1;
        do begin
          @(posedge apb_clk);
          edges++;
          if (edges == 200) abort($sformatf("%s: apb_pready stayed low for 200 cycles", where));
        end while (apb_pready !== 1'b1);
        read_data = apb_prdata;
        error = apb_pslverr;
        @(negedge apb_clk);
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join
    watching = 0;
    $display("%s: ended at apb_clk edge %0d with apb_pslverr %b", where, edges, error);
    if (error !== expect_error) fail($sformatf("%s: the transfer ended with apb_pslverr %b, expected %b", where, error, expect_error));
  endtask

  // pulses between two apb_clk edges or over one, ahead of a transfer
  task automatic transfers_after_short_apb_resets();
    real offsets [4] = '{0.2, 4.5, 7.0, 9.6};
    real widths [4] = '{0.001, 0.3, 0.05, 0.3};
    logic [31:0] value;
    inject(3'b100);
    inject(3'b100);
    for (int trial = 0; trial < 4; trial++) begin
      transfer_across_apb_pulse($sformatf("IRQ_ENABLE write two edges after pulse %0d", trial), offsets[trial],
                                widths[trial], 2, 1, REG_IRQ_ENABLE, 32'h5, 0, value);
      irq_enable = 3'b101;
      register_expect(REG_IRQ_ENABLE, 32'h5, $sformatf("IRQ_ENABLE after pulse %0d", trial));
      check_irq($sformatf("after pulse %0d", trial));
    end

    // setup phase at the first edge after a pulse that holds no edge, which cannot be told from a cut one
    transfer_across_apb_pulse("STATUS read set up at the edge after a 1 ps pulse", 0.2, 0.001, 1, 0, REG_STATUS, '0, 1,
                              value);
    transfer_across_apb_pulse("STATUS read set up at the edge after a 300 ps pulse", 2.0, 0.3, 1, 0, REG_STATUS, '0, 1,
                              value);
    transfer_across_apb_pulse("COUNTS read set up at the edge after a 300 ps pulse", 4.6, 0.3, 1, 0, REG_COUNTS, '0, 1,
                              value);
    transfer_across_apb_pulse("STATUS read after a pulse over one edge", 9.7, 0.5, 2, 0, REG_STATUS, '0, 0, value);
    if (value != {28'b0, core_in_reset, flags}) fail($sformatf("STATUS after a pulse over one edge reads %h", value));
    transfer_across_apb_pulse("FIRST read after a pulse over one edge", 6.0, 7.0, 2, 0, REG_FIRST, '0, 0, value);
    if (value != 32'(first_code)) fail($sformatf("FIRST after a pulse over one edge reads %h", value));
    clear(3'b100);
  endtask

  // transfers under way when apb_rst_n asserts, held through the reset
  task automatic transfers_cut_by_apb_resets();
    logic [31:0] value;
    int index;
    logic [511:0] written;
    packet_spec_c spec;

    // setup phase at the first edge of a reset over one to four edges
    for (int edges = 1; edges <= 4; edges++) begin
      transfer_across_apb_pulse($sformatf("IRQ_ENABLE write set up at the first edge of a reset over %0d edges", edges),
                                7.0, 10.0 * edges - 4.0, 1, 1, REG_IRQ_ENABLE, 32'h6, 1, value);
      register_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write set up as the APB reset asserted");
      transfer_across_apb_pulse($sformatf("COUNTS read set up at the first edge of a reset over %0d edges", edges),
                                7.0, 10.0 * edges - 4.0, 1, 0, REG_COUNTS, '0, 1, value);
    end

    // the load may or may not be taken, but the half is old or new and whole
    index = 17;
    for (int edges = 1; edges <= 4; edges++) begin
      written = templates[index];
      written[256 * (edges % 2) +: 256] = content.cell_data();
      stage_template(written[256 * (edges % 2) +: 256]);
      loading_template = index;
      loading_half = edges % 2;
      loading_data = written[256 * (edges % 2) +: 256];
      transfer_across_apb_pulse($sformatf("TEMPLATE_LOAD set up at the first edge of a reset over %0d edges", edges),
                                7.0, 10.0 * edges - 4.0, 1, 1, REG_TEMPLATE_LOAD,
                                (32'(edges % 2) << 8) | 32'(index), 1, value);
      for (int i = 0; i < 4; i++) begin
        spec = new_packet(content.range(1, 2), 1, 64);
        spec.commands[0] = edited_command(spec.commands[0], 0, i % 2 == 0 ? 64 : 33);
        spec.commands[0] = with_template(spec.commands[0], index);
        send(spec);
      end
      wait_drained($sformatf("packets after a TEMPLATE_LOAD set up as the APB reset asserted, %0d edges", edges));
      loading_template = -1;
      load_template(index, written);
    end

    transfer_across_apb_pulse("STATUS read cut by a 300 ps pulse", 1.0, 0.3, 0, 0, REG_STATUS, '0, 1, value);
    transfer_across_apb_pulse("IRQ_ENABLE write cut by a pulse over one edge", 1.0, 15.0, 0, 1, REG_IRQ_ENABLE,
                              32'h7, 1, value);
    register_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a write cut by the APB reset");
    transfer_across_apb_pulse("COUNTS read cut by a 300 ps pulse", 11.0, 0.3, 0, 0, REG_COUNTS, '0, 1, value);
    check_irq("after the transfers cut by the APB reset");
  endtask

  function automatic logic [127:0] with_template(logic [127:0] bits, int index);
    command_c command;
    command = new();
    command.decode(bits);
    command.template_index = index;
    return command.encode();
  endfunction

  task automatic run_random();
    packet_spec_c spec;
    bit full_rate;
    watchdog_cycles = 150000;
    load_some_templates(4);
    set_irq_enable(3'b001);
    scramble_idle = 1;
    for (int phase = 0; phase < 12; phase++) begin
      encap_pct = content.range(0, 100);
      drop_pct = content.range(0, 30);
      ttl_pct = content.range(0, 100);
      edit_pct = content.range(0, 100);
      short_cell_pct = content.range(0, 20);
      multicast_pct = content.range(0, 60);
      max_cells = content.range(1, 6);
      long_pct = content.range(0, 4);

      // every other phase runs at full rate with reads requested at once
      full_rate = phase % 2 == 0;
      wr_gap_pct = full_rate ? 0 : content.range(0, 50);
      cmd_gap_pct = full_rate ? 0 : content.range(0, 50);
      rq_gap_pct = full_rate ? 0 : content.range(0, 50);
      rd_stall_pct = full_rate ? 0 : content.range(0, 50);
      hd_stall_pct = full_rate ? 0 : content.range(0, 50);
      reader_batch = full_rate ? 1 : content.range(1, 8);
      reader_random = !full_rate;

      for (int i = 0; i < 50; i++) send(random_packet());
      if (phase % 4 == 1) send(new_packet(content.range(64, 80), content.range(1, 4), 64));
      for (int i = 0; i < 20; i++) send(random_packet());
      wait_cycles(content.range(50, 300));
      // commands that meet the load see each half old or new
      load_template(loaded_templates[phase % loaded_templates.size()], random_template());
      wait_drained($sformatf("random phase %0d", phase));
    end

    // operations on one head entry in consecutive cycles and one and two cycles apart
    quiet_ports();
    reader_random = 0;
    scramble_idle = 0;
    encap_pct = 0;
    drop_pct = 0;
    for (int pattern = 0; pattern < 4; pattern++)
      for (int gap = 0; gap < 5; gap++) begin
        spec = new_packet(1 + pattern % 2, 4, 48);
        for (int k = 0; k < 3; k++)
          spec.commands[k] = edited_command(spec.commands[k], ((pattern + k) % 3) == 0, 0);
        spec.commands[3] = edited_command(spec.commands[3], 0, pattern == 3 ? 20 : 0);
        send_spaced(spec, '{gap, (gap + pattern) % 3, gap % 2});
        wait_drained("operations on one head entry");
      end
    check_registers("after operations on one head entry");
    fill_and_drain("random refill");
  endtask

  task automatic finish_run();
    quiet_ports();
    wait_drained("end of run");
    repeat (20) @(posedge clk);
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      if (!wr_ready) fail("wr_ready is low with the buffer empty and idle");
    end
    check_registers("end of run");
    $display("traffic: %0d cells written, %0d cells read, %0d commands, %0d descriptors",
             cells_written, cells_read, commands_accepted, descriptors_seen);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  task automatic run_test();
    for (int t = 0; t < 64; t++) begin
      templates[t] = '0;
      template_half_known[t] = '{0, 0};
    end
    reset_at_start();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "multicast": run_multicast();
      "drop": run_drop();
      "backpressure": run_backpressure();
      "full": run_full();
      "chain": run_chain();
      "underflow": run_underflow();
      "inject": run_inject();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "random": run_random();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    content = new(longint'(seed));
    jitter = new(longint'(seed) + 64'd1000);
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (reference_self_test(1) != 0) abort("the reference functions fail their hand-worked cases");
    run_test();
  end

  initial begin
    real half_period;
    if (!$value$plusargs("period_ns=%f", half_period)) half_period = 1.0;
    half_period = half_period / 2.0;
    forever #(half_period) clk = ~clk;
  end

  // unrelated phase to clk, first edge after the core has left reset
  initial begin
    #13.7;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

endmodule
