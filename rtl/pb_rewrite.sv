module pb_rewrite
  import pb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // edit commands
  input  logic                             cmd_valid,
  output logic                             cmd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 127:121 are reserved
  input  logic [127:0]                     cmd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // head descriptors
  output logic                             hd_valid,
  input  logic                             hd_ready,
  output logic [47:0]                      hd_data,

  // packet binding
  output logic                             accept,
  input  logic                             bind_ready,
  input  logic [ADDR_BITS-1:0]             bind_head,
  input  logic [ADDR_BITS-1:0]             bind_next,
  input  logic [6:0]                       bind_bytes,
  input  logic                             bind_end,
  input  logic [5:0]                       bind_cells,
  input  logic [11:0]                      bind_total,
  input  logic                             bind_truncated,
  input  logic [2:0]                       bind_copy,
  input  logic                             bind_last,
  input  logic [1:0]                       bind_slot,
  input  logic [5:0]                       bind_sequence,
  output logic                             release_head,
  output logic [LANES-1:0][1:0]            head_select,

  // template read
  output logic                             template_read,
  output logic [5:0]                       template_index,

  // head cell in, template in, rewritten cells out
  input  logic [CELL_BITS-1:0]             head_cell,
  input  logic [CELL_BITS-1:0]             template_data,
  output logic [CELL_BITS-1:0]             result_first,
  output logic [CELL_BITS-1:0]             result_second,

  // cell writes: planned in one cycle, issued in the next
  input  logic [BANKS-1:0]                 candidate_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] candidate_index,
  input  logic [BANKS-1:0]                 bank_loadable,
  input  logic [BANKS-1:0]                 reader_next,
  output logic [BANKS-1:0]                 reserved,
  output logic [BANKS-1:0]                 write_load,
  output logic [BANKS-1:0][1:0]            plan_select,
  output logic [BANKS-1:0][INDEX_BITS-1:0] write_address,
  output logic [BANKS-1:0]                 write_take,
  output logic [1:0]                       planned_cells,
  output logic [2:0]                       write_tag,

  // link entries
  input  logic [BANKS-1:0]                 link_room,
  output logic [BANKS-1:0]                 link_push,
  output logic [BANKS-1:0]                 link_push_next,
  output logic [BANKS-1:0][INDEX_BITS-1:0] link_index,
  output logic [LINK_ENTRY_BITS-1:0]          link_entry_first,
  output logic [LINK_ENTRY_BITS-1:0]          link_entry_second,
  output logic [BANKS-1:0]                 link_select_second,
  output logic                             link_head_second,
  output logic [1:0]                       stage_valid,
  output logic [2:0]                       stage_tag,

  // results not yet in the banks
  output logic                             open_valid,
  output logic [ADDR_BITS-1:0]             open_head,
  output logic [5:0]                       open_sequence,
  input  logic                             open_room,
  input  logic [1:0]                       open_slot,

  // count decrements of the head cell, in command order
  output logic [BANKS-1:0]                 decrement_valid,
  output logic [INDEX_BITS-1:0]            decrement_index,
  output logic [3:0]                       decrement_amount,
  input  logic [BANKS-1:0]                 decrement_grant,

  // drop walks
  output logic                             drop_push,
  output logic [ADDR_BITS-1:0]             drop_cell,
  output logic [3:0]                       drop_amount,
  input  logic                             drop_room
);

  localparam int CONTROL_DEPTH = 4;
  localparam int DECREMENT_DEPTH = 4;
  localparam int DESCRIPTOR_DEPTH = 4;

  function automatic logic [LINK_ENTRY_BITS-1:0] link_value(input logic [ADDR_BITS-1:0] next, input logic [6:0] bytes,
                                                      input logic last, input logic [2:0] drops);
    link_value = '0;
    link_value[LINK_NEXT_LSB +: ADDR_BITS] = next;
    link_value[LINK_BYTES_LSB +: 7] = bytes;
    link_value[LINK_END_BIT] = last;
    link_value[LINK_REFS_LSB +: 4] = 4'd1;
    link_value[LINK_DROPS_LSB +: 3] = drops;
  endfunction

  function automatic logic [1:0] lowest_bank(input logic [BANKS-1:0] mask);
    lowest_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (mask[b]) begin
        lowest_bank = 2'(b);
      end
    end
  endfunction

  // datapath
  logic                 datapath_ready;
  logic                 datapath_valid;
  logic [6:0]           datapath_bytes;
  logic [2:0]           datapath_edit_count;
  logic [MAX_EDITS*CMD_EDIT_BITS-1:0] datapath_edits;
  logic                 datapath_ttl_enable;
  logic [5:0]           datapath_ttl_offset;
  logic [4:0]           datapath_csum_word;
  logic [6:0]           datapath_encap_length;
  logic [1:0]           datapath_tag;
  logic                 datapath_hold;
  logic                 result_valid;
  logic [6:0]           result_first_bytes;
  logic [6:0]           result_second_bytes;
  logic                 result_two_cells;
  logic [1:0]           result_tag;

  // decode stage
  logic                 decode_valid;
  logic                 decode_clk;
  logic [CMD_EDIT_LSB+MAX_EDITS*CMD_EDIT_BITS-1:0] decode_command;
  logic [ADDR_BITS-1:0] decode_head;
  logic [ADDR_BITS-1:0] decode_next;
  logic [6:0]           decode_bytes;
  logic                 decode_end;
  logic [5:0]           decode_cells;
  logic [11:0]          decode_total;
  logic                 decode_truncated;
  logic [2:0]           decode_copy;
  logic                 decode_last;
  logic [5:0]           decode_sequence;
  logic                 take;
  logic [1:0]           take_tag;

  // commands inside the datapath, by tag
  logic [CONTROL_DEPTH-1:0]                 control_drop;
  logic [CONTROL_DEPTH-1:0]                 control_truncated;
  logic [CONTROL_DEPTH-1:0]                 control_last;
  logic [CONTROL_DEPTH-1:0][7:0]            control_queue;
  logic [CONTROL_DEPTH-1:0][2:0]            control_copy;
  logic [CONTROL_DEPTH-1:0][ADDR_BITS-1:0]  control_head;
  logic [CONTROL_DEPTH-1:0][ADDR_BITS-1:0]  control_next;
  logic [CONTROL_DEPTH-1:0]                 control_end;
  logic [CONTROL_DEPTH-1:0][5:0]            control_cells;
  logic [CONTROL_DEPTH-1:0][11:0]           control_total;
  logic [CONTROL_DEPTH-1:0][6:0]            control_encap;
  logic [CONTROL_DEPTH-1:0][5:0]            control_sequence;

  // back end
  logic                 result_drop;
  logic                 result_truncated;
  logic                 result_last;
  logic [ADDR_BITS-1:0] result_head;
  logic [ADDR_BITS-1:0] result_next;
  logic                 result_end;
  logic                 forward;
  logic                 dropped;
  logic                 in_place;
  logic [1:0]           new_cells;
  logic                 needs_decrement;
  logic                 needs_walk;
  logic [2:0]           packet_drops;
  logic [1:0]           head_bank;
  logic [BANKS-1:0]     head_onehot;
  logic [BANKS-1:0]     next_onehot;
  logic [BANKS-1:0]     tail_avoid;
  logic [BANKS-1:0]     new_eligible;
  logic [BANKS-1:0]     tail_set;
  logic [BANKS-1:0]     tail_quiet;
  logic [BANKS-1:0]     lead_set;
  logic [BANKS-1:0]     lead_quiet;
  logic [1:0]           tail_pick;
  logic [1:0]           lead_pick;
  logic                 plan_fits;
  logic                 pending;
  logic                 plan_fit;
  logic [1:0]           tail_bank;
  logic [1:0]           lead_bank;
  logic [BANKS-1:0]     tail_onehot;
  logic [BANKS-1:0]     reserved_next;
  logic [BANKS-1:0][1:0] select_next;
  logic [BANKS-1:0]     lead_onehot;
  logic [BANKS-1:0]     planned_new;
  logic [BANKS-1:0]     planned_head;
  logic                 planned_forward;
  logic                 planned_decrement;
  logic                 planned_walk;
  logic                 cells_ready;
  logic                 issue;
  logic [ADDR_BITS-1:0] tail_cell;
  logic [ADDR_BITS-1:0] lead_cell;
  logic [ADDR_BITS-1:0] first_cell;
  logic [6:0]           tail_bytes;
  logic                 room;
  logic [47:0]          descriptor;

  // link entry staging
  logic                  first_next;
  logic                  second_next;
  logic                  first_valid;
  logic [1:0]            first_bank;
  logic [INDEX_BITS-1:0] first_index;
  logic                  second_valid;
  logic [1:0]            second_bank;
  logic [INDEX_BITS-1:0] second_index;

  // decrement queue
  logic [DECREMENT_DEPTH-1:0][ADDR_BITS-1:0] decrement_cell;
  logic [1:0]            decrement_read;
  logic [1:0]            decrement_write;
  logic [2:0]            decrement_count;
  logic                  decrement_pop;
  logic [ADDR_BITS-1:0]  decrement_head;
  logic [DECREMENT_DEPTH-1:0][2:0] decrement_extra;
  logic [1:0]            decrement_tail;
  logic                  decrement_same;
  logic                  decrement_merge;
  logic                  decrement_push;

  // descriptors
  logic [DESCRIPTOR_DEPTH-2:0][47:0] descriptor_entry;
  logic [47:0]           descriptor_head;
  logic [1:0]            descriptor_read;
  logic [1:0]            descriptor_write;
  logic [2:0]            descriptor_count;
  logic                  descriptor_pop;
  logic                  descriptor_bypass;
  logic                  descriptor_shift;
  logic                  output_clk;

  // accept: at most one command in two cycles, and only for a packet whose head is ready
  // The templates are read only in the first decode cycle, because a command
  // held here must not keep template loads out of the macros.
  assign accept = cmd_valid && cmd_ready;
  assign take = decode_valid && datapath_ready && !datapath_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_ready <= 1'b0;
      decode_valid <= 1'b0;
      template_read <= 1'b0;
      take_tag <= '0;
    end else begin
      cmd_ready <= !accept && bind_ready && (!decode_valid || take);
      decode_valid <= accept || (decode_valid && !take);
      template_read <= accept;
      take_tag <= take_tag + 2'(take);
    end
  end

  // The decode register loads in every cycle with cmd_ready high, accepted or
  // not, so that cmd_valid stays off the clock gate's enable. Its contents are
  // read only while decode_valid is set, and cmd_ready is never high then.
  pb_clock_gate u_decode_clock_gate (
    .clk       (clk),
    .enable    (cmd_ready),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_command <= cmd_data[CMD_EDIT_LSB+MAX_EDITS*CMD_EDIT_BITS-1:0];
    decode_head <= bind_head;
    decode_next <= bind_next;
    decode_bytes <= bind_bytes;
    decode_end <= bind_end;
    decode_cells <= bind_cells;
    decode_total <= bind_total;
    decode_truncated <= bind_truncated;
    decode_copy <= bind_copy;
    decode_last <= bind_last;
    decode_sequence <= bind_sequence;
  end

  // Each lane takes its own copy of the head slot select, kept apart in
  // synthesis, because the select fans out to every bit of the lane's mux.
  for (genvar l = 0; l < LANES; l++) begin : g_head_select
    (* keep *)
    always_ff @(posedge decode_clk) begin
      head_select[l] <= bind_slot;
    end
  end

  // decode, template read and datapath issue
  assign release_head = take && decode_last;
  assign template_index = decode_command[CMD_TEMPLATE_LSB +: 6];

  assign datapath_valid = decode_valid;
  assign datapath_bytes = decode_bytes;
  assign datapath_edit_count = (decode_command[CMD_EDIT_COUNT_LSB +: 3] == 3'd7) ? 3'(MAX_EDITS) : decode_command[CMD_EDIT_COUNT_LSB +: 3];
  assign datapath_edits = decode_command[CMD_EDIT_LSB +: MAX_EDITS*CMD_EDIT_BITS];
  assign datapath_ttl_enable = decode_command[CMD_TTL_EN_BIT];
  assign datapath_ttl_offset = decode_command[CMD_TTL_OFFSET_LSB +: 6];
  assign datapath_csum_word = decode_command[CMD_CSUM_WORD_LSB +: 5];
  assign datapath_encap_length = decode_command[CMD_ENCAP_LSB +: 7];
  assign datapath_tag = take_tag;

  pb_rewrite_datapath #(
    .TAG_BITS (2)
  ) u_datapath (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .hold             (datapath_hold),
    .in_ready         (datapath_ready),
    .in_valid         (datapath_valid),
    .in_head          (head_cell),
    .in_bytes         (datapath_bytes),
    .in_edit_count    (datapath_edit_count),
    .in_edits         (datapath_edits),
    .in_ttl_enable    (datapath_ttl_enable),
    .in_ttl_offset    (datapath_ttl_offset),
    .in_csum_word     (datapath_csum_word),
    .in_encap_length  (datapath_encap_length),
    .in_tag           (datapath_tag),
    .template_read    (template_read),
    .template_data    (template_data),
    .out_valid        (result_valid),
    .out_first        (result_first),
    .out_second       (result_second),
    .out_first_bytes  (result_first_bytes),
    .out_second_bytes (result_second_bytes),
    .out_two_cells    (result_two_cells),
    .out_tag          (result_tag)
  );

  for (genvar e = 0; e < CONTROL_DEPTH; e++) begin : g_control
    logic                 control_clk;
    logic                 drop;
    logic                 truncated;
    logic                 last;
    logic [7:0]           queue;
    logic [2:0]           copy;
    logic [ADDR_BITS-1:0] head;
    logic [ADDR_BITS-1:0] next;
    logic                 end_flag;
    logic [5:0]           cells;
    logic [11:0]          total;
    logic [6:0]           encap;
    logic [5:0]           sequence_number;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (take && take_tag == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (control_clk)
    );

    always_ff @(posedge control_clk) begin
      drop <= decode_command[CMD_DROP_BIT];
      truncated <= decode_truncated;
      last <= decode_last;
      queue <= decode_command[CMD_QUEUE_LSB +: 8];
      copy <= decode_copy;
      head <= decode_head;
      next <= decode_next;
      end_flag <= decode_end;
      cells <= decode_cells;
      total <= decode_total;
      encap <= decode_command[CMD_ENCAP_LSB +: 7];
      sequence_number <= decode_sequence;
    end

    assign control_drop[e] = drop;
    assign control_truncated[e] = truncated;
    assign control_last[e] = last;
    assign control_queue[e] = queue;
    assign control_copy[e] = copy;
    assign control_head[e] = head;
    assign control_next[e] = next;
    assign control_end[e] = end_flag;
    assign control_cells[e] = cells;
    assign control_total[e] = total;
    assign control_encap[e] = encap;
    assign control_sequence[e] = sequence_number;
  end

  // back end: the plan is made from registers in the cycle a result appears
  // and carried out in the next one, while the datapath output registers
  // still hold it (a result is always followed by a bubble)
  assign result_drop = control_drop[result_tag];
  assign result_truncated = control_truncated[result_tag];
  assign result_last = control_last[result_tag];
  assign result_head = control_head[result_tag];
  assign result_next = control_next[result_tag];
  assign result_end = control_end[result_tag];

  assign dropped = result_drop || result_truncated;
  assign forward = !dropped;
  assign needs_decrement = dropped || !result_last;
  assign needs_walk = dropped && result_last && !result_end;

  assign head_bank = result_head[ADDR_BITS-1 -: 2];
  assign head_onehot = BANKS'(1) << head_bank;
  assign next_onehot = result_end ? '0 : (BANKS'(1) << result_next[ADDR_BITS-1 -: 2]);

  // The last copy rewrites H in place, with a new head N linked to H for a
  // second cell. An earlier copy leaves H alone: its cells link to H's
  // successor and it gives up its count on H. New cells never share a bank
  // with the cell they link to or from.
  assign in_place = forward && result_last;
  assign new_cells = !forward ? 2'd0 : result_last ? 2'(result_two_cells) : (result_two_cells ? 2'd2 : 2'd1);
  assign tail_avoid = result_last ? head_onehot : next_onehot;

  assign new_eligible = candidate_valid & bank_loadable & link_room & ~(in_place ? head_onehot : '0);
  assign tail_set = new_eligible & ~tail_avoid;
  assign tail_quiet = tail_set & ~reader_next;
  assign tail_pick = (|tail_quiet) ? lowest_bank(tail_quiet) : lowest_bank(tail_set);
  assign lead_set = new_eligible & ~(BANKS'(1) << tail_pick);
  assign lead_quiet = lead_set & ~reader_next;
  assign lead_pick = (|lead_quiet) ? lowest_bank(lead_quiet) : lowest_bank(lead_set);
  assign plan_fits = (new_cells == '0 || |tail_set) && (new_cells != 2'd2 || |lead_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else begin
      pending <= (result_valid || pending) && !issue;
    end
  end

  // The issue check reads what the plan needs from registers. A waiting
  // result is held in the output registers, so its fields are the same as
  // in the cycle before, and the check, which reaches the edit stage's
  // clock gate through the hold, starts from registers.
  always_ff @(posedge clk) begin
    plan_fit <= plan_fits;
    tail_bank <= tail_pick;
    lead_bank <= lead_pick;
    planned_new <= ((new_cells != '0) ? (BANKS'(1) << tail_pick) : '0) | ((new_cells == 2'd2) ? (BANKS'(1) << lead_pick) : '0);
    planned_head <= in_place ? head_onehot : '0;
    planned_forward <= forward;
    planned_decrement <= needs_decrement;
    planned_walk <= needs_walk;
    decrement_same <= decrement_cell[decrement_tail] == result_head;
  end

  assign tail_onehot = (new_cells != '0) ? (BANKS'(1) << tail_bank) : '0;
  assign lead_onehot = (new_cells == 2'd2) ? (BANKS'(1) << lead_bank) : '0;

  // the planned banks and their data selects go out of registers, since they
  // reach the data register clock gates of every lane
  assign reserved_next = (plan_fits ? ((new_cells != '0 ? (BANKS'(1) << tail_pick) : '0)
                                       | (new_cells == 2'd2 ? (BANKS'(1) << lead_pick) : '0)) : '0)
                         | (in_place ? head_onehot : '0);

  always_comb begin
    select_next = '0;
    if (in_place) begin
      select_next[head_bank] = result_two_cells ? 2'd2 : 2'd1;
    end
    if (new_cells != '0) begin
      select_next[tail_pick] = (!result_last && result_two_cells) ? 2'd2 : 2'd1;
    end
    if (new_cells == 2'd2) begin
      select_next[lead_pick] = 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= ((result_valid || pending) && !issue) ? reserved_next : '0;
    end
  end

  always_ff @(posedge clk) begin
    plan_select <= select_next;
  end

  // the plan still holds if its banks can take the cells now
  assign cells_ready = plan_fit
                       && !(|(planned_new & ~(candidate_valid & bank_loadable & link_room)))
                       && !(|(planned_head & ~(bank_loadable & link_room)));

  assign room = (!planned_forward || (cells_ready && open_room))
                && (!planned_decrement || decrement_count < 3'(DECREMENT_DEPTH) || decrement_same)
                && (!planned_walk || drop_room)
                && descriptor_count < 3'(DESCRIPTOR_DEPTH);

  assign issue = pending && room;
  assign datapath_hold = pending && !issue;

  assign tail_cell = {tail_bank, candidate_index[tail_bank]};
  assign lead_cell = {lead_bank, candidate_index[lead_bank]};
  assign tail_bytes = (!result_last && result_two_cells) ? result_second_bytes : result_first_bytes;

  always_comb begin
    if (dropped) begin
      first_cell = '0;
    end else if (result_last) begin
      first_cell = result_two_cells ? tail_cell : result_head;
    end else begin
      first_cell = result_two_cells ? lead_cell : tail_cell;
    end
  end

  // cell writes and allocations
  assign write_tag = {1'b1, open_slot};

  always_comb begin
    write_address = candidate_index;
    write_take = '0;
    if (in_place) begin
      write_address[head_bank] = result_head[INDEX_BITS-1:0];
    end
    if (new_cells != '0) begin
      write_take[tail_bank] = issue;
    end
    if (new_cells == 2'd2) begin
      write_take[lead_bank] = issue;
    end
  end

  assign write_load = issue ? reserved : '0;

  // new cells of a waiting result, for the writer's reserve whether or not they issue
  assign planned_cells = pending ? new_cells : '0;

  assign open_valid = issue && forward;
  assign open_head = first_cell;
  assign open_sequence = control_sequence[result_tag];

  always_comb begin
    descriptor = '0;
    descriptor[HD_HEAD_LSB +: ADDR_BITS] = first_cell;
    descriptor[HD_QUEUE_LSB +: 8] = control_queue[result_tag];
    descriptor[HD_BYTES_LSB +: 13] = dropped ? '0 : 13'(control_total[result_tag]) + 13'(control_encap[result_tag]);
    descriptor[HD_CELLS_LSB +: 7] = dropped ? '0 : 7'(control_cells[result_tag]) + 7'(result_two_cells);
    descriptor[HD_DROP_BIT] = dropped;
    descriptor[HD_TRUNCATED_BIT] = result_truncated;
    descriptor[HD_COPY_LSB +: 3] = control_copy[result_tag];
  end

  // link entries go out the cycle after, tagged for the hazard unit
  assign first_next = issue && forward && new_cells != '0;
  assign second_next = issue && forward && (result_last || new_cells == 2'd2);
  assign link_push_next = (first_next ? tail_onehot : '0) | (second_next ? (result_last ? head_onehot : lead_onehot) : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_next;
      second_valid <= second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      stage_tag <= write_tag;
      first_bank <= tail_bank;
      first_index <= candidate_index[tail_bank];
      if (result_last) begin
        link_entry_first <= link_value(result_head, result_first_bytes, 1'b0, '0);
        second_bank <= head_bank;
        second_index <= result_head[INDEX_BITS-1:0];
        link_entry_second <= link_value('0, result_two_cells ? result_second_bytes : result_first_bytes, 1'b0, packet_drops);
        link_head_second <= 1'b1;
      end else begin
        link_entry_first <= link_value(result_end ? '0 : result_next, tail_bytes, result_end, '0);
        second_bank <= lead_bank;
        second_index <= candidate_index[lead_bank];
        link_entry_second <= link_value(tail_cell, result_first_bytes, 1'b0, '0);
        link_head_second <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      link_select_second[b] = second_valid && second_bank == 2'(b);
      link_push[b] = (first_valid && first_bank == 2'(b)) || link_select_second[b];
      link_index[b] = link_select_second[b] ? second_index : first_index;
    end
  end

  assign stage_valid = {second_valid, first_valid};

  // Head count decrements, issued in command order. The earlier copies of a
  // packet follow one another, so a decrement of the cell in the newest entry
  // is added to that entry. It is added only while an older entry stands
  // ahead, because the oldest can be granted in the same cycle and the grant
  // comes from the read walk too late for the queue's enables.
  assign decrement_head = decrement_cell[decrement_read];
  assign decrement_index = decrement_head[INDEX_BITS-1:0];
  assign decrement_amount = 4'(decrement_extra[decrement_read]) + 4'd1;
  assign decrement_pop = |(decrement_valid & decrement_grant);
  assign decrement_tail = decrement_write - 2'd1;
  assign decrement_merge = decrement_same && decrement_count > 3'd1;
  assign decrement_push = issue && needs_decrement && !decrement_merge;

  always_comb begin
    decrement_valid = '0;
    decrement_valid[decrement_head[ADDR_BITS-1 -: 2]] = decrement_count != '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decrement_read <= '0;
      decrement_write <= '0;
      decrement_count <= '0;
    end else begin
      decrement_read <= decrement_read + 2'(decrement_pop);
      decrement_write <= decrement_write + 2'(decrement_push);
      decrement_count <= decrement_count + 3'(decrement_push) - 3'(decrement_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (decrement_push) begin
      decrement_cell[decrement_write] <= result_head;
      decrement_extra[decrement_write] <= '0;
    end else if (issue && needs_decrement) begin
      decrement_extra[decrement_tail] <= decrement_extra[decrement_tail] + 3'd1;
    end
  end

  // Drops of earlier copies only give up their count on H and are counted
  // here. The packet's last command then takes them all down the rest of the
  // chain: its read walk through the count kept in H's entry, or its own
  // drop walk from H's successor.
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_drops <= '0;
    end else if (issue) begin
      if (result_last) begin
        packet_drops <= '0;
      end else if (dropped) begin
        packet_drops <= packet_drops + 3'd1;
      end
    end
  end

  assign drop_push = issue && needs_walk;
  assign drop_cell = result_next;
  assign drop_amount = 4'(packet_drops) + 4'd1;

  // Descriptor queue, written in the issue cycle. The oldest descriptor is
  // always held in the output register, which drives hd_data alone, and the
  // entries behind it fill from the issue side.
  assign descriptor_pop = hd_valid && hd_ready;
  assign descriptor_bypass = descriptor_count == '0 || (descriptor_count == 3'd1 && descriptor_pop);
  assign descriptor_shift = descriptor_pop && descriptor_count > 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      hd_valid <= 1'b0;
      descriptor_read <= '0;
      descriptor_write <= '0;
      descriptor_count <= '0;
    end else begin
      hd_valid <= descriptor_count + 3'(issue) - 3'(descriptor_pop) != '0;
      if (descriptor_shift) begin
        descriptor_read <= descriptor_read == 2'(DESCRIPTOR_DEPTH - 2) ? '0 : descriptor_read + 2'd1;
      end
      if (issue && !descriptor_bypass) begin
        descriptor_write <= descriptor_write == 2'(DESCRIPTOR_DEPTH - 2) ? '0 : descriptor_write + 2'd1;
      end
      descriptor_count <= descriptor_count + 3'(issue) - 3'(descriptor_pop);
    end
  end

  for (genvar e = 0; e < DESCRIPTOR_DEPTH - 1; e++) begin : g_descriptor
    logic        descriptor_clk;
    logic [47:0] stored;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (issue && descriptor_write == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      stored <= descriptor;
    end

    assign descriptor_entry[e] = stored;
  end

  assign descriptor_head = descriptor_count > 3'd1 ? descriptor_entry[descriptor_read] : descriptor;

  pb_clock_gate u_output_clock_gate (
    .clk       (clk),
    .enable    ((issue && descriptor_count == '0) || (descriptor_pop && (descriptor_count > 3'd1 || issue))),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    hd_data <= descriptor_head;
  end

endmodule
