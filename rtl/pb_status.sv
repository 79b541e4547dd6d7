module pb_status
  import pb_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [2:0]  fire,
  output logic [2:0]  flags,
  input  logic        request,
  input  logic [1:0]  request_kind,
  input  logic [2:0]  request_bits,
  output logic        acknowledge,
  output logic [25:0] snapshot
);

  localparam logic [1:0] KIND_CLEAR = 2'd0;
  localparam logic [1:0] KIND_INJECT = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;
  localparam logic [7:0] COUNT_MAX = 8'd255;

  logic             request_synced;
  logic             request_previous;
  logic             request_start;
  logic             request_taken;
  logic [1:0]       taken_kind;
  logic [2:0]       taken_bits;
  logic [CHECKS-1:0] fire_registered;
  logic [CHECKS-1:0] clear;
  logic [CHECKS-1:0] flags_cleared;
  logic [CHECKS-1:0] flags_rising;
  logic [1:0]       first;
  logic [1:0]       first_cleared;
  logic [7:0]       counts [CHECKS];

  // request crossing, without reset so that a request held across a core
  // reset is not taken for a new rising edge
  pb_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_synced)
  );

  // previous value resets high, so a request already high at reset release is ignored
  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  assign request_start = request_synced & ~request_previous;

  // held fields, taken on the synchronised edge and acted on a cycle later
  always_ff @(posedge clk) begin
    if (request_start) begin
      taken_kind <= request_kind;
      taken_bits <= request_bits;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_taken <= 1'b0;
    end else begin
      request_taken <= request_start;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (request_taken) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // firings, injects join here
  always_ff @(posedge clk) begin
    if (reset) begin
      fire_registered <= '0;
    end else if (request_taken && taken_kind == KIND_INJECT) begin
      fire_registered <= fire | taken_bits;
    end else begin
      fire_registered <= fire;
    end
  end

  assign clear = (request_taken && taken_kind == KIND_CLEAR) ? taken_bits : '0;

  // transition detectors, a clear goes before a firing in the same cycle
  assign flags_cleared = flags & ~clear;
  assign flags_rising = fire_registered & ~flags_cleared;

  always_ff @(posedge clk) begin
    if (reset) begin
      flags <= '0;
    end else begin
      flags <= flags_cleared | fire_registered;
    end
  end

  // first-failure code, lowest checker wins a tie
  always_comb begin
    first_cleared = first;
    for (int n = 0; n < CHECKS; n++) begin
      if (clear[n] && first == 2'(n + 1)) begin
        first_cleared = 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 2'd0;
    end else if (first_cleared == 2'd0 && flags_rising[CHECK_CHAIN]) begin
      first <= 2'd1;
    end else if (first_cleared == 2'd0 && flags_rising[CHECK_DOUBLE_ALLOC]) begin
      first <= 2'd2;
    end else if (first_cleared == 2'd0 && flags_rising[CHECK_UNDERFLOW]) begin
      first <= 2'd3;
    end else begin
      first <= first_cleared;
    end
  end

  // firings after the first, saturating
  for (genvar n = 0; n < CHECKS; n++) begin : g_count
    always_ff @(posedge clk) begin
      if (reset || clear[n]) begin
        counts[n] <= 8'd0;
      end else if (fire_registered[n] && flags[n] && counts[n] != COUNT_MAX) begin
        counts[n] <= counts[n] + 8'd1;
      end
    end
  end

  // snapshot for FIRST and COUNTS, held while acknowledge is high
  always_ff @(posedge clk) begin
    if (request_taken && taken_kind == KIND_SNAPSHOT) begin
      snapshot <= {first, counts[2], counts[1], counts[0]};
    end
  end

endmodule
