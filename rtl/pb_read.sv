module pb_read
  import pb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // read requests
  input  logic                        rq_valid,
  output logic                        rq_ready,
  input  logic [ADDR_BITS-1:0]        rq_head,

  // entries read by the previous cycle's operations
  input  logic [BANKS-1:0]                 link_drop,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]  link_next,
  input  logic [BANKS-1:0][6:0]            link_bytes,
  input  logic [BANKS-1:0]                 link_end,
  input  logic [BANKS-1:0][2:0]            link_drops,

  // link reads
  output logic [BANKS-1:0]            reader_link_valid,
  output logic [INDEX_BITS-1:0]       reader_link_index,
  output logic [3:0]                  reader_link_amount,
  output logic [BANKS-1:0]            drop_link_valid,
  output logic [INDEX_BITS-1:0]       drop_link_index,
  output logic [3:0]                  drop_link_amount,
  input  logic [BANKS-1:0]            drop_link_grant,

  // drop walks from the rewrite unit
  input  logic                        drop_push,
  input  logic [ADDR_BITS-1:0]        drop_cell,
  input  logic [3:0]                  drop_amount,
  output logic                        drop_room,

  // data read in the next cycle
  output logic                        data_valid,
  output logic [1:0]                  data_bank,
  output logic [INDEX_BITS-1:0]       data_index,

  // lanes
  output logic                        read_arrive,
  output logic [1:0]                  arrive_bank,

  // read port sideband
  output logic                        rd_valid,
  input  logic                        rd_ready,
  output logic                        rd_sop,
  output logic                        rd_eop,
  output logic [6:0]                  rd_bytes,

  // hazards and pauses
  output logic [ADDR_BITS-1:0]        request_head,
  input  logic                        request_blocked,
  input  logic                        pause,

  output logic                        chain_length
);

  localparam int REQUEST_DEPTH = 4;
  localparam int DROP_DEPTH = 4;
  localparam int OUTPUT_DEPTH = 5;
  localparam int QUEUE_DEPTH = OUTPUT_DEPTH - 1;
  localparam int LAST_POSITION = MAX_CELLS - 1;

  // request queue
  logic [REQUEST_DEPTH-1:0][ADDR_BITS-1:0] request_cell;
  logic [1:0]                              request_read;
  logic [1:0]                              request_write;
  logic [2:0]                              request_count;
  logic                                    request_accept;
  logic                                    request_pending;
  logic                                    request_take;

  // walk
  logic                  walk_valid;
  logic [ADDR_BITS-1:0]  walk_cell;
  logic [5:0]            walk_position;
  logic                  walk_first;
  logic [2:0]            walk_extra;
  logic [2:0]            walk_extra_next;
  logic [2:0]            resume_extra;
  logic [2:0]            candidate_extra;
  logic [ADDR_BITS-1:0]  walk_next;
  logic [6:0]            walk_bytes;
  logic                  walk_end;
  logic                  walk_last;
  logic                  walk_continue;
  logic                  resume_valid;
  logic [ADDR_BITS-1:0]  resume_cell;
  logic [5:0]            resume_position;
  logic                  candidate_valid;
  logic [ADDR_BITS-1:0]  candidate_cell;
  logic [5:0]            candidate_position;
  logic                  candidate_first;
  logic                  issue;
  logic [2:0]            outstanding;

  // cells on their way to the output buffer
  logic                  second_valid;
  logic [1:0]            second_bank;
  logic                  second_first;
  logic                  second_last;
  logic [6:0]            second_bytes;
  logic                  third_valid;
  logic                  third_first;
  logic                  third_last;
  logic                  read_pop;
  logic [6:0]            third_bytes;

  // output buffer sideband
  logic [QUEUE_DEPTH-1:0]      output_first;
  logic [QUEUE_DEPTH-1:0]      output_last;
  logic [QUEUE_DEPTH-1:0][6:0] output_bytes;
  logic [1:0]                  output_write;
  logic [1:0]                  output_read;
  logic [2:0]                  output_count;
  logic                        output_valid;
  logic                        output_bypass;
  logic                        output_load;

  // drop walk
  logic [DROP_DEPTH-1:0][ADDR_BITS-1:0] drop_queue;
  logic [DROP_DEPTH-1:0][3:0]           drop_queue_amount;
  logic [3:0]            drop_current_amount;
  logic [1:0]            drop_read;
  logic [1:0]            drop_write;
  logic [2:0]            drop_count;
  logic                  drop_active;
  logic                  drop_waiting;
  logic [INDEX_BITS-1:0] drop_current;
  logic [ADDR_BITS-1:0]  drop_next;
  logic [ADDR_BITS-1:0]  drop_head;
  logic [5:0]            drop_position;
  logic [BANKS-1:0]      drop_select;
  logic [BANKS-1:0]      drop_wait_select;
  logic [BANKS-1:0]      drop_start_select;
  logic [BANKS-1:0]      drop_next_select;
  logic                  drop_end;
  logic                  drop_result;
  logic                  drop_last;
  logic                  drop_start;

  // request queue
  assign request_accept = rq_valid && rq_ready;
  assign request_pending = request_count != '0;
  assign request_head = request_cell[request_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      request_read <= '0;
      request_write <= '0;
      request_count <= '0;
      rq_ready <= 1'b0;
    end else begin
      request_read <= request_read + 2'(request_take);
      request_write <= request_write + 2'(request_accept);
      request_count <= request_count + 3'(request_accept) - 3'(request_take);
      rq_ready <= request_count + 3'(request_accept) - 3'(request_take) < 3'(REQUEST_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (request_accept) begin
      request_cell[request_write] <= rq_head;
    end
  end

  // Chain walk, one cell a cycle: the next pointer goes straight back to the
  // link macros, so this loop is kept to a bank mux and a select.
  assign walk_next = link_next[walk_cell[ADDR_BITS-1 -: 2]];
  assign walk_end = link_end[walk_cell[ADDR_BITS-1 -: 2]];
  assign walk_bytes = link_bytes[walk_cell[ADDR_BITS-1 -: 2]];
  assign walk_last = walk_end || walk_position == 6'(LAST_POSITION);
  assign walk_continue = walk_valid && !walk_last;

  // A head written in place carries the drops of the packet's earlier
  // copies, and the rest of its chain is counted down by that much more.
  assign walk_extra_next = walk_extra + link_drops[walk_cell[ADDR_BITS-1 -: 2]];

  always_comb begin
    candidate_valid = 1'b1;
    candidate_cell = walk_next;
    candidate_position = walk_position + 6'd1;
    candidate_first = 1'b0;
    candidate_extra = walk_extra_next;
    request_take = 1'b0;
    if (!walk_continue) begin
      if (resume_valid) begin
        candidate_cell = resume_cell;
        candidate_position = resume_position;
        candidate_extra = resume_extra;
      end else begin
        candidate_valid = request_pending && !request_blocked;
        candidate_cell = request_head;
        candidate_position = '0;
        candidate_extra = '0;
        candidate_first = 1'b1;
        request_take = issue;
      end
    end
  end

  assign issue = candidate_valid && outstanding < 3'(OUTPUT_DEPTH) && !pause;

  always_comb begin
    reader_link_valid = '0;
    reader_link_valid[candidate_cell[ADDR_BITS-1 -: 2]] = issue;
  end

  assign reader_link_index = candidate_cell[INDEX_BITS-1:0];
  assign reader_link_amount = 4'(candidate_extra) + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
      resume_valid <= 1'b0;
    end else begin
      walk_valid <= issue;
      resume_valid <= (walk_continue || resume_valid) && !issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      walk_cell <= candidate_cell;
      walk_position <= candidate_position;
      walk_first <= candidate_first;
      walk_extra <= candidate_extra;
    end
    if (walk_continue) begin
      resume_cell <= walk_next;
      resume_position <= walk_position + 6'd1;
      resume_extra <= walk_extra_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_length <= 1'b0;
    end else begin
      chain_length <= (walk_valid && walk_position == 6'(LAST_POSITION) && !walk_end) || (drop_result && drop_position == 6'(LAST_POSITION) && !drop_end);
    end
  end

  // data read in the next cycle, data out of the macro in the one after
  assign data_valid = walk_valid;
  assign data_bank = walk_cell[ADDR_BITS-1 -: 2];
  assign data_index = walk_cell[INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= walk_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_bank <= data_bank;
    second_first <= walk_first;
    second_last <= walk_last;
    second_bytes <= walk_bytes;
    third_first <= second_first;
    third_last <= second_last;
    third_bytes <= second_bytes;
  end

  // the lanes keep their own copy of the bank select one cycle on
  assign read_arrive = third_valid;
  assign arrive_bank = second_bank;

  // Output buffer, credits taken at issue and returned at the port. As in
  // the lanes, the oldest cell's flags sit in the output register and the
  // entries behind it fill from the banks.
  assign rd_valid = output_valid;
  assign read_pop = rd_valid && rd_ready;
  assign output_bypass = output_count == '0 || (output_count == 3'd1 && read_pop);
  assign output_load = (third_valid && output_count == '0) || (read_pop && (output_count > 3'd1 || third_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      output_write <= '0;
      output_read <= '0;
      output_count <= '0;
      output_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      if (third_valid && !output_bypass) begin
        output_write <= (output_write == 2'(QUEUE_DEPTH - 1)) ? '0 : output_write + 2'd1;
      end
      if (read_pop && output_count > 3'd1) begin
        output_read <= (output_read == 2'(QUEUE_DEPTH - 1)) ? '0 : output_read + 2'd1;
      end
      output_count <= output_count + 3'(third_valid) - 3'(read_pop);
      output_valid <= third_valid || output_count > 3'd1 || (output_valid && !read_pop);
      outstanding <= outstanding + 3'(issue) - 3'(read_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (third_valid) begin
      output_first[output_write] <= third_first;
      output_last[output_write] <= third_last;
      output_bytes[output_write] <= third_bytes;
    end
  end

  // sop and eop are reset so that the port never shows an unknown flag
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_sop <= 1'b0;
      rd_eop <= 1'b0;
    end else if (output_load) begin
      rd_sop <= output_count > 3'd1 ? output_first[output_read] : third_first;
      rd_eop <= output_count > 3'd1 ? output_last[output_read] : third_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      rd_bytes <= output_count > 3'd1 ? output_bytes[output_read] : third_bytes;
    end
  end

  // drop walks, one cell every other cycle in ports the read engine leaves free
  assign drop_room = drop_count < 3'(DROP_DEPTH);

  // The walk keeps its bank one-hot, and a second copy only while it waits,
  // so the link results are picked by an AND-OR with no decode.
  assign drop_waiting = |drop_wait_select;
  assign drop_result = |(link_drop & drop_wait_select);
  assign drop_end = |(link_end & drop_wait_select);
  assign drop_last = drop_end || drop_position == 6'(LAST_POSITION);
  assign drop_start = !drop_active && drop_count != '0;
  assign drop_link_index = drop_current;
  assign drop_link_amount = drop_current_amount;
  assign drop_link_valid = (drop_active && !drop_waiting) ? drop_select : '0;

  always_comb begin
    drop_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      drop_next = drop_next | (link_next[b] & {ADDR_BITS{drop_wait_select[b]}});
    end
  end

  assign drop_head = drop_queue[drop_read];
  assign drop_start_select = BANKS'(1) << drop_head[ADDR_BITS-1 -: 2];
  assign drop_next_select = BANKS'(1) << drop_next[ADDR_BITS-1 -: 2];

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_read <= '0;
      drop_write <= '0;
      drop_count <= '0;
      drop_active <= 1'b0;
      drop_wait_select <= '0;
    end else begin
      drop_write <= drop_write + 2'(drop_push);
      drop_read <= drop_read + 2'(drop_start);
      drop_count <= drop_count + 3'(drop_push) - 3'(drop_start);
      if (drop_start) begin
        drop_active <= 1'b1;
        drop_wait_select <= '0;
      end else if (drop_result) begin
        drop_active <= !drop_last;
        drop_wait_select <= '0;
      end else if (|(drop_link_valid & drop_link_grant)) begin
        drop_wait_select <= drop_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_push) begin
      drop_queue[drop_write] <= drop_cell;
      drop_queue_amount[drop_write] <= drop_amount;
    end
    if (drop_start) begin
      drop_current <= drop_head[INDEX_BITS-1:0];
      drop_select <= drop_start_select;
      drop_current_amount <= drop_queue_amount[drop_read];
      drop_position <= '0;
    end else if (drop_result) begin
      drop_current <= drop_next[INDEX_BITS-1:0];
      drop_select <= drop_next_select;
      drop_position <= drop_position + 6'd1;
    end
  end

endmodule
