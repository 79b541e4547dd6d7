module pb_lane
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // cells from the parser
  input  logic [LANE_BITS-1:0] write_data,
  input  logic [1:0]           input_load,
  input  logic                 input_head,
  input  logic                 writer_load,

  // bank port operations for the next cycle
  input  logic [BANKS-1:0]                 bank_enable,
  input  logic [BANKS-1:0]                 bank_write,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] bank_address,
  input  logic [BANKS-1:0]                 bank_from_writeback,

  // write-backs held in the bank data registers
  input  logic [BANKS-1:0]                 writeback_load,
  input  logic [BANKS-1:0]                 writeback_second,

  // rewrite results
  input  logic [LANE_BITS-1:0] rewrite_first,
  input  logic [LANE_BITS-1:0] rewrite_second,

  // read port
  input  logic                 read_arrive,
  input  logic [1:0]           arrive_bank,
  input  logic                 read_ready,
  output logic [LANE_BITS-1:0] read_data,

  // head buffer
  input  logic                 head_capture,
  input  logic                 head_capture_select,
  input  logic [1:0]           head_capture_slot,
  input  logic                 head_arrive,
  input  logic [1:0]           head_arrive_slot,
  input  logic [1:0]           head_read_bank,
  input  logic [1:0]           head_select,
  output logic [LANE_BITS-1:0] head_data
);

  localparam int OUTPUT_DEPTH = 5;
  localparam int QUEUE_DEPTH = OUTPUT_DEPTH - 1;
  localparam int HEAD_SLOTS = 3;

  logic [1:0][LANE_BITS-1:0]  input_cell;
  logic                       writer_clk;
  logic [LANE_BITS-1:0]       writer_cell;

  logic [BANKS-1:0]                 enable_q;
  logic [BANKS-1:0]                 write_q;
  logic [BANKS-1:0][INDEX_BITS-1:0] address_q;
  logic [BANKS-1:0]                 from_writeback_q;
  logic [BANKS-1:0][LANE_BITS-1:0]  writeback_cell;
  logic [BANKS-1:0][LANE_BITS-1:0]  bank_read;

  logic [1:0]           read_bank;
  logic [1:0]           head_bank;
  logic [LANE_BITS-1:0] read_mux;
  logic [LANE_BITS-1:0] head_mux;

  logic [2:0]                            output_count;
  logic                                  read_pop;
  logic                                  output_bypass;
  logic                                  pop_loads;
  logic                                  output_load;
  logic                                  read_clk;
  logic [QUEUE_DEPTH-1:0]                output_write_pointer;
  logic [QUEUE_DEPTH-1:0]                output_read_pointer;
  logic [QUEUE_DEPTH-1:0][LANE_BITS-1:0] output_cell;
  logic [LANE_BITS-1:0]                  queue_head;
  logic [LANE_BITS-1:0]                  output_next;

  logic [HEAD_SLOTS-1:0]                head_load;
  logic [HEAD_SLOTS-1:0][LANE_BITS-1:0] head_cell;

  // two-entry input queue, then the writer register in front of the banks
  for (genvar e = 0; e < 2; e++) begin : g_input
    logic                 input_clk;
    logic [LANE_BITS-1:0] stored;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (input_load[e]),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      stored <= write_data;
    end

    assign input_cell[e] = stored;
  end

  pb_clock_gate u_writer_clock_gate (
    .clk       (clk),
    .enable    (writer_load),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  always_ff @(posedge writer_clk) begin
    writer_cell <= input_cell[input_head];
  end

  // Bank port registers and macros. The port, select and count registers
  // below repeat in every lane, and are kept so that synthesis does not
  // merge the four copies back into one register far from three of them.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= '0;
      write_q <= '0;
    end else begin
      enable_q <= bank_enable;
      write_q <= bank_write;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    address_q <= bank_address;
    from_writeback_q <= bank_from_writeback;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_clk;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (writeback_load[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [LANE_BITS-1:0] stored;

    always_ff @(posedge bank_clk) begin
      stored <= writeback_second[b] ? rewrite_second : rewrite_first;
    end

    assign writeback_cell[b] = stored;

    pb_sram_data u_data (
      .clk        (clk),
      .enable     (enable_q[b]),
      .write      (write_q[b]),
      .address    (address_q[b]),
      .write_data (from_writeback_q[b] ? writeback_cell[b] : writer_cell),
      .read_data  (bank_read[b])
    );
  end

  // read mux selects, registered in the lane so that they fan out locally
  (* keep *)
  always_ff @(posedge clk) begin
    read_bank <= arrive_bank;
    head_bank <= head_read_bank;
  end

  assign read_mux = bank_read[read_bank];
  assign head_mux = bank_read[head_bank];

  // Output buffer. The oldest cell is always held in the output register,
  // which drives the read port alone, and the entries behind it fill from the
  // banks. Each lane keeps its own count of the buffer, the same as the read
  // engine's, so that rd_ready runs from its pin to the lane and no further.
  assign read_pop = output_count != '0 && read_ready;
  assign output_bypass = output_count == '0 || (output_count == 3'd1 && read_pop);

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      output_count <= '0;
      output_write_pointer <= QUEUE_DEPTH'(1);
      output_read_pointer <= QUEUE_DEPTH'(1);
    end else begin
      output_count <= output_count + 3'(read_arrive) - 3'(read_pop);
      if (read_arrive && !output_bypass) begin
        output_write_pointer <= {output_write_pointer[QUEUE_DEPTH-2:0], output_write_pointer[QUEUE_DEPTH-1]};
      end
      if (read_pop && output_count > 3'd1) begin
        output_read_pointer <= {output_read_pointer[QUEUE_DEPTH-2:0], output_read_pointer[QUEUE_DEPTH-1]};
      end
    end
  end

  // an arrival that goes straight to the output register also writes its free entry
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_output
    logic output_clk;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (read_arrive && output_write_pointer[e]),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    logic [LANE_BITS-1:0] entry;

    always_ff @(posedge output_clk) begin
      entry <= read_mux;
    end

    assign output_cell[e] = entry;
  end

  always_comb begin
    queue_head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      queue_head = queue_head | (output_cell[e] & {LANE_BITS{output_read_pointer[e]}});
    end
  end

  assign output_next = output_count > 3'd1 ? queue_head : read_mux;

  // rd_ready reaches the enable through one gate
  assign pop_loads = output_count > 3'd1 || (output_count == 3'd1 && read_arrive);
  assign output_load = (read_arrive && output_count == '0) || (read_ready && pop_loads);

  pb_clock_gate u_read_clock_gate (
    .clk       (clk),
    .enable    (output_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= output_next;
  end

  // head buffer
  for (genvar s = 0; s < HEAD_SLOTS; s++) begin : g_head
    logic head_clk;

    assign head_load[s] = (head_capture && head_capture_slot == 2'(s)) || (head_arrive && head_arrive_slot == 2'(s));

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (head_load[s]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    logic [LANE_BITS-1:0] stored;

    always_ff @(posedge head_clk) begin
      stored <= (head_capture_select && head_capture_slot == 2'(s)) ? writer_cell : head_mux;
    end

    assign head_cell[s] = stored;
  end

  always_comb begin
    case (head_select)
      2'd1:    head_data = head_cell[1];
      2'd2:    head_data = head_cell[2];
      default: head_data = head_cell[0];
    endcase
  end

endmodule
