module pb_lane
  import pb_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // cells from the parser
  input  logic [LANE_BITS-1:0] write_data,
  input  logic                 input_load,
  input  logic                 input_from_skid,
  input  logic                 skid_load,

  // bank port operations for the next cycle
  input  logic [BANKS-1:0]                 bank_enable,
  input  logic [BANKS-1:0]                 bank_write,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] bank_address,
  input  logic [BANKS-1:0]                 bank_data_load,
  input  logic [BANKS-1:0][1:0]            bank_data_select,

  // rewrite results
  input  logic [LANE_BITS-1:0] rewrite_first,
  input  logic [LANE_BITS-1:0] rewrite_second,

  // read port
  input  logic                 read_arrive,
  input  logic [1:0]           read_bank,
  input  logic                 read_pop,
  output logic [LANE_BITS-1:0] read_data,

  // head buffer
  input  logic                 head_capture,
  input  logic [1:0]           head_capture_slot,
  input  logic                 head_arrive,
  input  logic [1:0]           head_arrive_slot,
  input  logic [1:0]           head_bank,
  input  logic [1:0]           head_select,
  output logic [LANE_BITS-1:0] head_data
);

  localparam int OUTPUT_DEPTH = 5;
  localparam int HEAD_SLOTS = 3;

  logic                 input_clk;
  logic                 skid_clk;
  logic [LANE_BITS-1:0] input_cell;
  logic [LANE_BITS-1:0] skid_cell;

  logic [BANKS-1:0]                 enable_q;
  logic [BANKS-1:0]                 write_q;
  logic [BANKS-1:0][INDEX_BITS-1:0] address_q;
  logic [BANKS-1:0][LANE_BITS-1:0]  bank_cell;
  logic [BANKS-1:0][LANE_BITS-1:0]  bank_read;

  logic [LANE_BITS-1:0] read_mux;
  logic [LANE_BITS-1:0] head_mux;

  logic [OUTPUT_DEPTH-1:0]                output_write_pointer;
  logic [OUTPUT_DEPTH-1:0]                output_read_pointer;
  logic [OUTPUT_DEPTH-1:0][LANE_BITS-1:0] output_cell;

  logic [HEAD_SLOTS-1:0]                head_load;
  logic [HEAD_SLOTS-1:0][LANE_BITS-1:0] head_cell;

  // input register and skid entry
  pb_clock_gate u_input_clock_gate (
    .clk       (clk),
    .enable    (input_load),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_cell <= input_from_skid ? skid_cell : write_data;
  end

  pb_clock_gate u_skid_clock_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_cell <= write_data;
  end

  // bank port registers and macros
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= '0;
      write_q <= '0;
    end else begin
      enable_q <= bank_enable;
      write_q <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= bank_address;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic bank_clk;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (bank_data_load[b]),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    logic [LANE_BITS-1:0] stored;

    always_ff @(posedge bank_clk) begin
      case (bank_data_select[b])
        2'd1:    stored <= rewrite_first;
        2'd2:    stored <= rewrite_second;
        default: stored <= input_cell;
      endcase
    end

    assign bank_cell[b] = stored;

    pb_sram_data u_data (
      .clk        (clk),
      .enable     (enable_q[b]),
      .write      (write_q[b]),
      .address    (address_q[b]),
      .write_data (bank_cell[b]),
      .read_data  (bank_read[b])
    );
  end

  assign read_mux = bank_read[read_bank];
  assign head_mux = bank_read[head_bank];

  // output buffer, its head drives the read port
  always_ff @(posedge clk) begin
    if (reset) begin
      output_write_pointer <= OUTPUT_DEPTH'(1);
      output_read_pointer <= OUTPUT_DEPTH'(1);
    end else begin
      if (read_arrive) begin
        output_write_pointer <= {output_write_pointer[OUTPUT_DEPTH-2:0], output_write_pointer[OUTPUT_DEPTH-1]};
      end
      if (read_pop) begin
        output_read_pointer <= {output_read_pointer[OUTPUT_DEPTH-2:0], output_read_pointer[OUTPUT_DEPTH-1]};
      end
    end
  end

  for (genvar e = 0; e < OUTPUT_DEPTH; e++) begin : g_output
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
    read_data = '0;
    for (int e = 0; e < OUTPUT_DEPTH; e++) begin
      read_data = read_data | (output_cell[e] & {LANE_BITS{output_read_pointer[e]}});
    end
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
      stored <= (head_capture && head_capture_slot == 2'(s)) ? input_cell : head_mux;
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
