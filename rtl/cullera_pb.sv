module cullera_pb
  import pb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // cells from the parser
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [511:0] wr_data,
  input  logic         wr_sop,
  input  logic         wr_eop,
  input  logic [6:0]   wr_bytes,
  input  logic [3:0]   wr_copies,

  // cells to the traffic manager
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [511:0] rd_data,
  output logic         rd_sop,
  output logic         rd_eop,
  output logic [6:0]   rd_bytes,

  // read requests from the traffic manager
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [9:0]   rq_head,

  // edit commands from match-action
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // head descriptors to the queue manager
  output logic         hd_valid,
  input  logic         hd_ready,
  output logic [47:0]  hd_data,

  // register access
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         test_mode
);

  localparam int UNIT_RESETS = 9;

  // resets
  logic                   core_reset_n;
  logic                   apb_reset_n;
  logic                   core_reset_root;
  logic                   port_open;
  logic [UNIT_RESETS-1:0] unit_reset;
  logic [LANES-1:0]       lane_reset;
  logic [BANKS-1:0]       link_reset;
  logic                   apb_reset;
  logic                   apb_open;

  // lanes
  logic [1:0]                              input_load;
  logic                                    input_head;
  logic                                    writer_load;
  logic [BANKS-1:0]                        bank_enable;
  logic [BANKS-1:0]                        bank_write;
  logic [BANKS-1:0][INDEX_BITS-1:0]        bank_address;
  logic [BANKS-1:0]                        bank_from_writeback;
  logic [BANKS-1:0]                        writeback_load;
  logic [BANKS-1:0]                        writeback_second;
  logic                                    read_arrive;
  logic [1:0]                              arrive_bank;
  logic                                    head_capture;
  logic                                    head_capture_select;
  logic [1:0]                              head_capture_slot;
  logic                                    head_arrive;
  logic [1:0]                              head_arrive_slot;
  logic [1:0]                              head_read_bank;
  logic [LANES-1:0][1:0]                   head_select;
  logic [CELL_BITS-1:0]                    head_cell;
  logic [CELL_BITS-1:0]                    rewrite_first;
  logic [CELL_BITS-1:0]                    rewrite_second;

  // link pipelines
  logic [BANKS-1:0]                        reader_link_valid;
  logic [INDEX_BITS-1:0]                   reader_link_index;
  logic [BANKS-1:0]                        decrement_valid;
  logic [INDEX_BITS-1:0]                   decrement_index;
  logic [3:0]                              decrement_amount;
  logic [BANKS-1:0]                        decrement_grant;
  logic [BANKS-1:0]                        drop_link_valid;
  logic [INDEX_BITS-1:0]                   drop_link_index;
  logic [BANKS-1:0]                        drop_link_grant;
  logic [BANKS-1:0]                        link_drop;
  logic [BANKS-1:0][ADDR_BITS-1:0]         link_next;
  logic [BANKS-1:0][6:0]                   link_bytes;
  logic [BANKS-1:0]                        link_end;
  logic [BANKS-1:0][2:0]                   link_drops;
  logic [3:0]                              reader_link_amount;
  logic [3:0]                              drop_link_amount;
  logic [3:0]                              drop_amount;
  logic [BANKS-1:0]                        link_room;
  logic [BANKS-1:0]                        link_stalled;
  logic [BANKS-1:0][3:0]                   queue_valid;
  logic [BANKS-1:0][3:0][2:0]              queue_tag;
  logic [BANKS-1:0]                        free_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]        free_index;
  logic [BANKS-1:0]                        underflow;

  // writer
  logic                                    write_ready;
  logic                                    place_request;
  logic                                    place_first;
  logic [BANKS-1:0]                        place_allowed;
  logic                                    place_grant;
  logic [1:0]                              place_bank;
  logic [BANKS-1:0]                        writer_link_push;
  logic [BANKS-1:0]                        writer_link_push_next;
  logic [BANKS-1:0][INDEX_BITS-1:0]        writer_link_index;
  logic [LINK_ENTRY_BITS-1:0]              writer_entry_first;
  logic [LINK_ENTRY_BITS-1:0]              writer_entry_second;
  logic [BANKS-1:0]                        writer_select_second;
  logic [1:0]                              writer_stage_valid;
  logic [2:0]                              writer_stage_tag;
  logic [3:0]                              writer_busy;
  logic                                    writer_chain_length;

  // packet queue
  logic                                    push_valid;
  logic [ADDR_BITS-1:0]                    push_head;
  logic [ADDR_BITS-1:0]                    push_next;
  logic [6:0]                              push_bytes;
  logic                                    push_end;
  logic [3:0]                              push_copies;
  logic [5:0]                              push_cells;
  logic [11:0]                             push_total;
  logic                                    push_truncated;
  logic                                    push_room;
  logic                                    start_valid;
  logic [5:0]                              start_sequence;
  logic                                    accept;
  logic                                    bind_ready;
  logic [ADDR_BITS-1:0]                    bind_head;
  logic [ADDR_BITS-1:0]                    bind_next;
  logic [6:0]                              bind_bytes;
  logic                                    bind_end;
  logic [5:0]                              bind_cells;
  logic [11:0]                             bind_total;
  logic                                    bind_truncated;
  logic [2:0]                              bind_copy;
  logic                                    bind_last;
  logic [1:0]                              bind_slot;
  logic                                    release_head;
  logic                                    prefetch_valid;
  logic                                    prefetch_early;
  logic [ADDR_BITS-1:0]                    prefetch_cell;
  logic                                    prefetch_grant;

  // allocator
  logic [BANKS-1:0]                        writer_take;
  logic [BANKS-1:0]                        rewrite_take;
  logic [1:0]                              planned_cells;
  logic [BANKS-1:0]                        candidate_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0]        candidate_index;
  logic [BANKS-1:0][8:0]                   free_count;
  logic [10:0]                             free_total;
  logic [2:0]                              recent_takes;
  logic [2:0]                              open_banks;
  logic [2:0]                              wide_banks;
  logic                                    double_allocation;

  // read engine
  logic                                    read_ready;
  logic                                    read_valid;
  logic                                    data_valid;
  logic [1:0]                              data_bank;
  logic [INDEX_BITS-1:0]                   data_index;
  logic [ADDR_BITS-1:0]                    request_head;
  logic                                    request_blocked;
  logic                                    pause;
  logic                                    drop_push;
  logic [ADDR_BITS-1:0]                    drop_cell;
  logic                                    drop_room;
  logic                                    read_chain_length;

  // rewrite
  logic                                    command_ready;
  logic                                    descriptor_valid;
  logic                                    template_read;
  logic [5:0]                              template_index;
  logic [CELL_BITS-1:0]                    template_data;
  logic [BANKS-1:0]                        bank_loadable;
  logic [BANKS-1:0]                        reader_next;
  logic [BANKS-1:0]                        rewrite_reserved;
  logic [BANKS-1:0]                        rewrite_load;
  logic [BANKS-1:0][INDEX_BITS-1:0]        rewrite_address;
  logic [BANKS-1:0][1:0]                   rewrite_select;
  logic [2:0]                              write_tag;
  logic [BANKS-1:0]                        rewrite_link_push;
  logic [BANKS-1:0]                        rewrite_link_push_next;
  logic [BANKS-1:0][INDEX_BITS-1:0]        rewrite_link_index;
  logic [LINK_ENTRY_BITS-1:0]              rewrite_entry_first;
  logic [LINK_ENTRY_BITS-1:0]              rewrite_entry_second;
  logic [BANKS-1:0]                        rewrite_select_second;
  logic                                    rewrite_head_second;
  logic [1:0]                              rewrite_stage_valid;
  logic [2:0]                              rewrite_stage_tag;
  logic                                    open_valid;
  logic [ADDR_BITS-1:0]                    open_head;
  logic [5:0]                              open_sequence;
  logic [5:0]                              enter_sequence;
  logic                                    enter_valid;
  logic [5:0]                              bind_sequence;
  logic                                    open_room;
  logic [1:0]                              open_slot;

  // bank scheduler
  logic [BANKS-1:0]                        writeback_valid;
  logic [BANKS-1:0][2:0]                   writeback_tag;
  logic                                    writeback_stalled;

  // checkers and registers
  logic [CHECKS-1:0]                       fire;
  logic [CHECKS-1:0]                       flags;
  logic                                    status_request;
  logic [1:0]                              status_kind;
  logic [2:0]                              status_bits;
  logic                                    status_acknowledge;
  logic [25:0]                             snapshot;
  logic                                    load_request;
  logic [5:0]                              load_index;
  logic                                    load_half;
  logic [255:0]                            load_data;
  logic                                    load_acknowledge;
  logic                                    register_ready;
  logic                                    register_error;
  logic                                    register_irq;

  // Each domain's reset is synchronised, then fanned out through registered
  // copies so that no single flip-flop drives every reset load.
  pb_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  pb_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .reset_n_in  (apb_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // The synchroniser output asserts at any time, so it is sampled by one
  // flip-flop and settled by a second before any copy takes it. Copies that
  // sampled it directly could enter reset a cycle apart.
  pb_sync u_core_reset_settle_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (!core_reset_n),
    .q     (core_reset_root)
  );

  // the copies are kept, as synthesis would otherwise merge them into one
  for (genvar u = 0; u < UNIT_RESETS; u++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk) begin
      unit_reset[u] <= core_reset_root;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_reset
    (* keep *)
    always_ff @(posedge clk) begin
      lane_reset[l] <= core_reset_root;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_link_reset
    (* keep *)
    always_ff @(posedge clk) begin
      link_reset[b] <= core_reset_root;
    end
  end

  // the register unit is small, so the settled reset drives it directly
  pb_sync u_apb_reset_settle_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (!apb_reset_n),
    .q     (apb_reset)
  );

  // Ports are closed as soon as the synchronised reset asserts, three cycles
  // before the registered copies reach the units. The inputs are closed two
  // cycles later from the settled reset to keep the synchroniser off the
  // input paths, and whatever the units take or pop in those cycles is
  // wiped by the reset that follows. A reset pulse shorter than the copies'
  // delay releases the synchroniser before the units' ready and valid
  // registers are cleared, so the ports also stay closed while the settled
  // reset or a copy of it is asserted.
  assign port_open = core_reset_n && !core_reset_root && !unit_reset[0];
  assign wr_ready = write_ready && port_open;
  assign rq_ready = read_ready && port_open;
  assign cmd_ready = command_ready && port_open;
  assign rd_valid = read_valid && port_open;
  assign hd_valid = descriptor_valid && port_open;

  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // lanes and data macros
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pb_lane u_lane (
      .clk               (clk),
      .reset             (lane_reset[l]),
      .scan_en           (scan_en),
      .write_data        (wr_data[LANE_BITS*l +: LANE_BITS]),
      .input_load        (input_load),
      .input_head        (input_head),
      .writer_load       (writer_load),
      .bank_enable       (bank_enable),
      .bank_write        (bank_write),
      .bank_address      (bank_address),
      .bank_from_writeback (bank_from_writeback),
      .writeback_load    (writeback_load),
      .writeback_second  (writeback_second),
      .rewrite_first     (rewrite_first[LANE_BITS*l +: LANE_BITS]),
      .rewrite_second    (rewrite_second[LANE_BITS*l +: LANE_BITS]),
      .read_arrive       (read_arrive),
      .arrive_bank       (arrive_bank),
      .read_ready        (rd_ready),
      .read_data         (rd_data[LANE_BITS*l +: LANE_BITS]),
      .head_capture        (head_capture),
      .head_capture_select (head_capture_select),
      .head_capture_slot   (head_capture_slot),
      .head_arrive       (head_arrive),
      .head_arrive_slot  (head_arrive_slot),
      .head_read_bank    (head_read_bank),
      .head_select       (head_select[l]),
      .head_data         (head_cell[LANE_BITS*l +: LANE_BITS])
    );
  end

  // link macros and count pipelines
  for (genvar b = 0; b < BANKS; b++) begin : g_link
    pb_link u_link (
      .clk                     (clk),
      .reset                   (link_reset[b]),
      .scan_en                 (scan_en),
      .reader_valid            (reader_link_valid[b]),
      .reader_index            (reader_link_index),
      .reader_amount           (reader_link_amount),
      .rewrite_valid           (decrement_valid[b]),
      .rewrite_index           (decrement_index),
      .rewrite_amount          (decrement_amount),
      .rewrite_grant           (decrement_grant[b]),
      .drop_valid              (drop_link_valid[b]),
      .drop_index              (drop_link_index),
      .drop_amount             (drop_link_amount),
      .drop_grant              (drop_link_grant[b]),
      .result_drop             (link_drop[b]),
      .result_next             (link_next[b]),
      .result_bytes            (link_bytes[b]),
      .result_end              (link_end[b]),
      .result_drops            (link_drops[b]),
      .writer_push             (writer_link_push[b]),
      .writer_index            (writer_link_index[b]),
      .writer_entry            (writer_select_second[b] ? writer_entry_second : writer_entry_first),
      .writer_tag              (writer_stage_tag),
      .rewrite_push            (rewrite_link_push[b]),
      .writer_push_next        (writer_link_push_next[b]),
      .rewrite_push_next       (rewrite_link_push_next[b]),
      .rewrite_push_index      (rewrite_link_index[b]),
      .rewrite_push_entry      (rewrite_select_second[b] ? rewrite_entry_second : rewrite_entry_first),
      .rewrite_push_head       (rewrite_select_second[b] && rewrite_head_second),
      .rewrite_push_tag        (rewrite_stage_tag),
      .queue_room              (link_room[b]),
      .queue_stalled           (link_stalled[b]),
      .queue_valid             (queue_valid[b]),
      .queue_tag               (queue_tag[b]),
      .free_valid              (free_valid[b]),
      .free_index              (free_index[b]),
      .underflow               (underflow[b])
    );
  end

  assign pause = writeback_stalled || |link_stalled;

  pb_write u_write (
    .clk                (clk),
    .reset              (unit_reset[0]),
    .scan_en            (scan_en),
    .wr_valid           (wr_valid && !core_reset_root),
    .wr_ready           (write_ready),
    .wr_sop             (wr_sop),
    .wr_eop             (wr_eop),
    .wr_bytes           (wr_bytes),
    .wr_copies          (wr_copies),
    .input_load         (input_load),
    .input_head         (input_head),
    .writer_load        (writer_load),
    .place_request      (place_request),
    .place_first        (place_first),
    .place_allowed      (place_allowed),
    .place_grant        (place_grant),
    .place_bank         (place_bank),
    .candidate_index    (candidate_index),
    .free_count         (free_count),
    .free_total         (free_total),
    .recent_takes       (recent_takes),
    .open_banks         (open_banks),
    .wide_banks         (wide_banks),
    .planned_cells      (planned_cells),
    .link_room          (link_room),
    .link_push          (writer_link_push),
    .link_push_next     (writer_link_push_next),
    .link_index         (writer_link_index),
    .link_entry_first   (writer_entry_first),
    .link_entry_second  (writer_entry_second),
    .link_select_second (writer_select_second),
    .stage_valid        (writer_stage_valid),
    .stage_tag          (writer_stage_tag),
    .tag_busy           (writer_busy),
    .push_valid         (push_valid),
    .push_head          (push_head),
    .push_next          (push_next),
    .push_bytes         (push_bytes),
    .push_end           (push_end),
    .push_copies        (push_copies),
    .push_cells         (push_cells),
    .push_total         (push_total),
    .push_truncated     (push_truncated),
    .push_room          (push_room),
    .enter_valid        (enter_valid),
    .command_closes     (accept && bind_last),
    .start_valid        (start_valid),
    .start_sequence     (start_sequence),
    .chain_length       (writer_chain_length)
  );

  pb_packet_queue u_packet_queue (
    .clk               (clk),
    .reset             (unit_reset[1]),
    .scan_en           (scan_en),
    .push_valid        (push_valid),
    .push_head         (push_head),
    .push_next         (push_next),
    .push_bytes        (push_bytes),
    .push_end          (push_end),
    .push_copies       (push_copies),
    .push_cells        (push_cells),
    .push_total        (push_total),
    .push_truncated    (push_truncated),
    .push_room         (push_room),
    .enter_valid       (enter_valid),
    .enter_sequence    (enter_sequence),
    .start_valid       (start_valid),
    .start_sequence    (start_sequence),
    .writer_load       (writer_load),
    .head_capture        (head_capture),
    .head_capture_select (head_capture_select),
    .head_capture_slot   (head_capture_slot),
    .accept            (accept),
    .bind_ready        (bind_ready),
    .bind_head         (bind_head),
    .bind_next         (bind_next),
    .bind_bytes        (bind_bytes),
    .bind_end          (bind_end),
    .bind_cells        (bind_cells),
    .bind_total        (bind_total),
    .bind_truncated    (bind_truncated),
    .bind_copy         (bind_copy),
    .bind_last         (bind_last),
    .bind_slot         (bind_slot),
    .bind_sequence     (bind_sequence),
    .release_head      (release_head),
    .prefetch_valid    (prefetch_valid),
    .prefetch_early    (prefetch_early),
    .prefetch_cell     (prefetch_cell),
    .prefetch_grant    (prefetch_grant),
    .head_arrive       (head_arrive),
    .head_arrive_slot  (head_arrive_slot),
    .head_read_bank    (head_read_bank)
  );

  pb_alloc u_alloc (
    .clk               (clk),
    .reset             (unit_reset[2]),
    .writer_take       (writer_take),
    .rewrite_take      (rewrite_take),
    .candidate_valid   (candidate_valid),
    .candidate_index   (candidate_index),
    .free_valid        (free_valid),
    .free_index        (free_index),
    .free_count        (free_count),
    .free_total        (free_total),
    .recent_takes      (recent_takes),
    .open_banks        (open_banks),
    .wide_banks        (wide_banks),
    .double_allocation (double_allocation)
  );

  pb_bank_sched u_sched (
    .clk                     (clk),
    .reset                   (unit_reset[3]),
    .reader_valid            (data_valid),
    .reader_bank             (data_bank),
    .reader_index            (data_index),
    .candidate_valid         (candidate_valid),
    .candidate_index         (candidate_index),
    .writer_request          (place_request),
    .writer_first            (place_first),
    .writer_allowed          (place_allowed),
    .writer_grant            (place_grant),
    .writer_bank             (place_bank),
    .rewrite_reserved        (rewrite_reserved),
    .rewrite_load            (rewrite_load),
    .rewrite_address         (rewrite_address),
    .rewrite_select          (rewrite_select),
    .rewrite_tag             (write_tag),
    .loadable                (bank_loadable),
    .reader_next             (reader_next),
    .prefetch_valid          (prefetch_valid),
    .prefetch_early          (prefetch_early),
    .prefetch_cell           (prefetch_cell),
    .prefetch_grant          (prefetch_grant),
    .writer_take             (writer_take),
    .bank_enable             (bank_enable),
    .bank_write              (bank_write),
    .bank_address            (bank_address),
    .bank_from_writeback     (bank_from_writeback),
    .writeback_load          (writeback_load),
    .writeback_second        (writeback_second),
    .writeback_valid         (writeback_valid),
    .writeback_tag           (writeback_tag),
    .writeback_stalled       (writeback_stalled)
  );

  pb_read u_read (
    .clk               (clk),
    .reset             (unit_reset[4]),
    .rq_valid          (rq_valid && !core_reset_root),
    .rq_ready          (read_ready),
    .rq_head           (rq_head),
    .link_drop         (link_drop),
    .link_next         (link_next),
    .link_bytes        (link_bytes),
    .link_end          (link_end),
    .link_drops        (link_drops),
    .reader_link_valid (reader_link_valid),
    .reader_link_index (reader_link_index),
    .reader_link_amount (reader_link_amount),
    .drop_link_valid   (drop_link_valid),
    .drop_link_index   (drop_link_index),
    .drop_link_amount  (drop_link_amount),
    .drop_link_grant   (drop_link_grant),
    .drop_push         (drop_push),
    .drop_cell         (drop_cell),
    .drop_amount       (drop_amount),
    .drop_room         (drop_room),
    .data_valid        (data_valid),
    .data_bank         (data_bank),
    .data_index        (data_index),
    .read_arrive       (read_arrive),
    .arrive_bank       (arrive_bank),
    .rd_valid          (read_valid),
    .rd_ready          (rd_ready),
    .rd_sop            (rd_sop),
    .rd_eop            (rd_eop),
    .rd_bytes          (rd_bytes),
    .request_head      (request_head),
    .request_blocked   (request_blocked),
    .pause             (pause),
    .chain_length      (read_chain_length)
  );

  pb_hazard u_hazard (
    .clk                 (clk),
    .reset               (unit_reset[5]),
    .queue_valid         (queue_valid),
    .queue_tag           (queue_tag),
    .writeback_valid     (writeback_valid),
    .writeback_tag       (writeback_tag),
    .writer_stage_valid  (writer_stage_valid),
    .writer_stage_tag    (writer_stage_tag),
    .rewrite_stage_valid (rewrite_stage_valid),
    .rewrite_stage_tag   (rewrite_stage_tag),
    .writer_busy         (writer_busy),
    .open_valid          (open_valid),
    .open_head           (open_head),
    .open_sequence       (open_sequence),
    .enter_sequence      (enter_sequence),
    .open_room           (open_room),
    .open_slot           (open_slot),
    .request_head        (request_head),
    .request_blocked     (request_blocked)
  );

  pb_rewrite u_rewrite (
    .clk                    (clk),
    .reset                  (unit_reset[6]),
    .scan_en                (scan_en),
    .cmd_valid              (cmd_valid && !core_reset_root),
    .cmd_ready              (command_ready),
    .cmd_data               (cmd_data),
    .hd_valid               (descriptor_valid),
    .hd_ready               (hd_ready),
    .hd_data                (hd_data),
    .accept                 (accept),
    .bind_ready             (bind_ready),
    .bind_head              (bind_head),
    .bind_next              (bind_next),
    .bind_bytes             (bind_bytes),
    .bind_end               (bind_end),
    .bind_cells             (bind_cells),
    .bind_total             (bind_total),
    .bind_truncated         (bind_truncated),
    .bind_copy              (bind_copy),
    .bind_last              (bind_last),
    .bind_slot              (bind_slot),
    .bind_sequence          (bind_sequence),
    .release_head           (release_head),
    .head_select            (head_select),
    .template_read          (template_read),
    .template_index         (template_index),
    .head_cell              (head_cell),
    .template_data          (template_data),
    .result_first           (rewrite_first),
    .result_second          (rewrite_second),
    .candidate_valid        (candidate_valid),
    .candidate_index        (candidate_index),
    .bank_loadable          (bank_loadable),
    .reader_next            (reader_next),
    .reserved               (rewrite_reserved),
    .write_load             (rewrite_load),
    .write_address          (rewrite_address),
    .plan_select            (rewrite_select),
    .write_take             (rewrite_take),
    .planned_cells          (planned_cells),
    .write_tag              (write_tag),
    .link_room              (link_room),
    .link_push              (rewrite_link_push),
    .link_push_next         (rewrite_link_push_next),
    .link_index             (rewrite_link_index),
    .link_entry_first       (rewrite_entry_first),
    .link_entry_second      (rewrite_entry_second),
    .link_select_second     (rewrite_select_second),
    .link_head_second       (rewrite_head_second),
    .stage_valid            (rewrite_stage_valid),
    .stage_tag              (rewrite_stage_tag),
    .open_valid             (open_valid),
    .open_head              (open_head),
    .open_sequence          (open_sequence),
    .open_room              (open_room),
    .open_slot              (open_slot),
    .decrement_valid        (decrement_valid),
    .decrement_index        (decrement_index),
    .decrement_amount       (decrement_amount),
    .decrement_grant        (decrement_grant),
    .drop_push              (drop_push),
    .drop_cell              (drop_cell),
    .drop_amount            (drop_amount),
    .drop_room              (drop_room)
  );

  pb_template u_template (
    .clk              (clk),
    .reset            (unit_reset[7]),
    .scan_en          (scan_en),
    .read_enable      (template_read),
    .read_index       (template_index),
    .read_data        (template_data),
    .load_request     (load_request),
    .load_index       (load_index),
    .load_half        (load_half),
    .load_data        (load_data),
    .load_acknowledge (load_acknowledge)
  );

  // checkers
  assign fire[CHECK_CHAIN] = writer_chain_length || read_chain_length;
  assign fire[CHECK_DOUBLE_ALLOC] = double_allocation;
  assign fire[CHECK_UNDERFLOW] = |underflow;

  pb_status u_status (
    .clk          (clk),
    .reset        (unit_reset[8]),
    .fire         (fire),
    .flags        (flags),
    .request      (status_request),
    .request_kind (status_kind),
    .request_bits (status_bits),
    .acknowledge  (status_acknowledge),
    .snapshot     (snapshot)
  );

  // the settled reset reaches the register unit two edges after the
  // synchroniser output, so the unit stays closed over both
  assign apb_open = apb_reset_n && !apb_reset;
  assign apb_pready = register_ready && apb_open;
  assign apb_pslverr = register_error && apb_open;
  assign irq = register_irq && apb_open;

  pb_apb u_apb (
    .apb_clk          (apb_clk),
    .reset            (apb_reset),
    .open             (apb_open),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (register_ready),
    .apb_pslverr      (register_error),
    .irq              (register_irq),
    .flags            (flags),
    .core_reset       (!core_reset_n),
    .request          (status_request),
    .request_kind     (status_kind),
    .request_bits     (status_bits),
    .acknowledge      (status_acknowledge),
    .snapshot         (snapshot),
    .load_request     (load_request),
    .load_index       (load_index),
    .load_half        (load_half),
    .load_data        (load_data),
    .load_acknowledge (load_acknowledge)
  );

endmodule
