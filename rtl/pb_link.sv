module pb_link
  import pb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // count decrements, the read walk is never refused
  input  logic                  reader_valid,
  input  logic [INDEX_BITS-1:0] reader_index,
  input  logic [3:0]            reader_amount,
  input  logic                  rewrite_valid,
  input  logic [INDEX_BITS-1:0] rewrite_index,
  input  logic [3:0]            rewrite_amount,
  output logic                  rewrite_grant,
  input  logic                  drop_valid,
  input  logic [INDEX_BITS-1:0] drop_index,
  input  logic [3:0]            drop_amount,
  output logic                  drop_grant,

  // entry read by the previous cycle's operation
  output logic                  result_drop,
  output logic [ADDR_BITS-1:0]  result_next,
  output logic [6:0]            result_bytes,
  output logic                  result_end,
  output logic [2:0]            result_drops,

  // entry writes that need no read
  input  logic                  writer_push,
  input  logic [INDEX_BITS-1:0] writer_index,
  input  logic [LINK_ENTRY_BITS-1:0] writer_entry,
  input  logic [2:0]            writer_tag,
  input  logic                  rewrite_push,
  input  logic                  writer_push_next,
  input  logic                  rewrite_push_next,
  input  logic [INDEX_BITS-1:0] rewrite_push_index,
  input  logic [LINK_ENTRY_BITS-1:0] rewrite_push_entry,
  input  logic                  rewrite_push_head,
  input  logic [2:0]            rewrite_push_tag,
  output logic                  queue_room,
  output logic                  queue_stalled,
  output logic [3:0]            queue_valid,
  output logic [3:0][2:0]       queue_tag,

  // count results
  output logic                  free_valid,
  output logic [INDEX_BITS-1:0] free_index,
  output logic                  underflow
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [LINK_BITS-1:0] REFS_MASK = LINK_BITS'(4'hf) << LINK_REFS_LSB;
  localparam logic [LINK_BITS-1:0] HEAD_MASK = (LINK_BITS'(7'h7f) << LINK_BYTES_LSB) | (LINK_BITS'(3'h7) << LINK_DROPS_LSB);

  logic                  read_enable;
  logic [INDEX_BITS-1:0] read_index;
  logic [63:0]           read_word;

  logic                  stage_valid;
  logic                  stage_drop;
  logic [INDEX_BITS-1:0] stage_index;
  logic [LINK_BITS-1:0]  stage_entry;
  logic [3:0]            stage_refs;
  logic [3:0]            stage_amount;
  logic [3:0]            refs;
  logic [3:0]            amount;

  logic                  pending_valid;
  logic [INDEX_BITS-1:0] pending_index;
  logic [3:0]            pending_refs;
  logic                  pending_zero;
  logic                  written_valid;
  logic [INDEX_BITS-1:0] written_index;
  logic [3:0]            written_refs;
  logic                  written_zero;

  logic [1:0]                               queue_head;
  logic [INDEX_BITS-1:0]                    head_index;
  logic [2:0]                               queue_count;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0]   queue_index;
  logic [QUEUE_DEPTH-1:0][LINK_ENTRY_BITS-1:0] queue_entry;
  logic [QUEUE_DEPTH-1:0]                   queue_head_update;
  logic                                     queue_pop;
  logic [1:0]                               writer_slot;
  logic [1:0]                               rewrite_slot;
  logic [1:0]                               queue_stall_age;
  logic                                     queue_busy;

  logic                  write_enable;
  logic [6:0]            write_address;
  logic [63:0]           write_data;
  logic [63:0]           write_mask;
  logic [LINK_BITS-1:0]  half_data;
  logic [LINK_BITS-1:0]  half_mask;
  logic                  write_half;

  // Read port. A decrement or drop step is also held in the cycle of a push
  // that cannot be written in the next cycle (a count write is due then, or
  // two entries arrive), because its count write two cycles on would go
  // ahead of the waiting entry.
  assign queue_busy = queue_count != '0 || ((writer_push || rewrite_push) && (stage_valid || (writer_push && rewrite_push)));
  assign rewrite_grant = rewrite_valid && !reader_valid && !queue_busy;
  assign drop_grant = drop_valid && !reader_valid && !rewrite_valid && !queue_busy;
  assign read_enable = reader_valid || rewrite_grant || drop_grant;

  always_comb begin
    if (reader_valid) begin
      read_index = reader_index;
    end else if (rewrite_valid) begin
      read_index = rewrite_index;
    end else begin
      read_index = drop_index;
    end
  end

  pb_sram_link u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_index[INDEX_BITS-1:1]),
    .read_data     (read_word),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_drop <= 1'b0;
    end else begin
      stage_valid <= read_enable;
      stage_drop <= drop_grant;
    end
  end

  always_ff @(posedge clk) begin
    stage_index <= read_index;
    stage_amount <= amount;
  end

  always_comb begin
    if (reader_valid) begin
      amount = reader_amount;
    end else if (rewrite_valid) begin
      amount = rewrite_amount;
    end else begin
      amount = drop_amount;
    end
  end

  assign stage_entry = stage_index[0] ? read_word[63:32] : read_word[31:0];
  assign stage_refs = stage_entry[LINK_REFS_LSB +: 4];

  assign result_drop = stage_valid && stage_drop;
  assign result_next = stage_entry[LINK_NEXT_LSB +: ADDR_BITS];
  assign result_bytes = stage_entry[LINK_BYTES_LSB +: 7];
  assign result_end = stage_entry[LINK_END_BIT];
  assign result_drops = stage_entry[LINK_DROPS_LSB +: 3];

  // Forward the count from the write under way and the one just done: the
  // macro returns the old word for a read in the cycle of a write.
  always_comb begin
    if (pending_valid && pending_index == stage_index) begin
      refs = pending_refs;
    end else if (written_valid && written_index == stage_index) begin
      refs = written_refs;
    end else begin
      refs = stage_refs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      written_valid <= 1'b0;
      underflow <= 1'b0;
    end else begin
      pending_valid <= stage_valid;
      written_valid <= pending_valid;
      underflow <= stage_valid && refs < stage_amount;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= stage_index;
    pending_refs <= (refs <= stage_amount) ? '0 : refs - stage_amount;
    pending_zero <= refs != '0 && refs <= stage_amount;
    written_index <= pending_index;
    written_refs <= pending_refs;
    written_zero <= pending_zero;
  end

  // a cell is freed once its last count write has retired
  assign free_valid = written_valid && written_zero;
  assign free_index = written_index;

  // entry write queue, drained whenever no count write is due
  assign queue_pop = !pending_valid && queue_count != '0;
  assign writer_slot = queue_head + 2'(queue_count);
  assign rewrite_slot = writer_slot + 2'(writer_push);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_count <= '0;
      queue_valid <= '0;
      queue_stall_age <= '0;
    end else begin
      queue_head <= queue_head + 2'(queue_pop);
      queue_count <= queue_count + 3'(writer_push) + 3'(rewrite_push) - 3'(queue_pop);
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        if ((writer_push && writer_slot == 2'(e)) || (rewrite_push && rewrite_slot == 2'(e))) begin
          queue_valid[e] <= 1'b1;
        end else if (queue_pop && queue_head == 2'(e)) begin
          queue_valid[e] <= 1'b0;
        end
      end
      if (queue_count != '0 && pending_valid) begin
        queue_stall_age <= (queue_stall_age == 2'd3) ? queue_stall_age : queue_stall_age + 2'd1;
      end else begin
        queue_stall_age <= '0;
      end
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic                  from_writer;
    logic [INDEX_BITS-1:0] index;
    logic [LINK_ENTRY_BITS-1:0] entry;
    logic                  head_update;
    logic [2:0]            tag;

    assign from_writer = writer_push && writer_slot == 2'(e);

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (from_writer || (rewrite_push && rewrite_slot == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index <= from_writer ? writer_index : rewrite_push_index;
      entry <= from_writer ? writer_entry : rewrite_push_entry;
      head_update <= !from_writer && rewrite_push_head;
      tag <= from_writer ? writer_tag : rewrite_push_tag;
    end

    assign queue_index[e] = index;
    assign queue_entry[e] = entry;
    assign queue_head_update[e] = head_update;
    assign queue_tag[e] = tag;
  end

  // Room for one push from each side in the cycle after next, counting the
  // pushes already decided; kept in a register since both sides decide on it.
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_room <= 1'b1;
    end else begin
      queue_room <= 4'(queue_count) + 4'(writer_push) + 4'(rewrite_push) - 4'(queue_pop) + 4'(writer_push_next) + 4'(rewrite_push_next) <= 4'd2;
    end
  end

  assign queue_stalled = queue_stall_age == 2'd3;

  // write port, the count write has priority
  assign head_index = queue_index[queue_head];

  always_comb begin
    if (pending_valid) begin
      write_half = pending_index[0];
      half_data = LINK_BITS'(pending_refs) << LINK_REFS_LSB;
      half_mask = REFS_MASK;
      write_address = pending_index[INDEX_BITS-1:1];
    end else begin
      write_half = head_index[0];
      half_data = LINK_BITS'(queue_entry[queue_head]);
      half_mask = queue_head_update[queue_head] ? HEAD_MASK : '1;
      write_address = head_index[INDEX_BITS-1:1];
    end
  end

  assign write_enable = pending_valid || queue_count != '0;
  assign write_data = write_half ? {half_data, LINK_BITS'(0)} : {LINK_BITS'(0), half_data};
  assign write_mask = write_half ? {half_mask, LINK_BITS'(0)} : {LINK_BITS'(0), half_mask};

endmodule
