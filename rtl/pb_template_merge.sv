module pb_template_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         capture,
  input  logic [511:0] template_data,
  input  logic         head_clk,
  input  logic [511:0] head_in,
  input  logic         first_clk,
  input  logic         second_clk,
  input  logic         result_load,
  input  logic [6:0]   length,
  output logic [511:0] first,
  output logic [511:0] second
);

  // A template is captured in the cycle after its command's first decode
  // cycle and kept until the result is loaded, six advances after the take.
  // Takes are at least two advances apart, so three slots serve the commands
  // in the datapath and a fourth the one still waiting to be taken. A command
  // that needs four passes at two engines waits eight advances but keeps the
  // next take four away.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0]        write_slot;
  logic [SLOTS-1:0]        read_slot;
  logic [SLOTS-1:0]        slot_clk;
  logic [SLOTS-1:0][511:0] slot_template;
  logic [511:0]            template_cell;
  logic [511:0]            head;
  logic [511:0]            merged;

  // template slots
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
    end
    else begin
      if (capture) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (result_load) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    pb_clock_gate u_clock_gate (
      .clk      (clk),
      .enable   (capture && write_slot[s]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk[s])
    );

    logic [511:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= template_data;
    end

    assign slot_template[s] = data & {512{read_slot[s]}};
  end

  always_comb begin
    template_cell = '0;
    for (int s = 0; s < SLOTS; s++) begin
      template_cell = template_cell | slot_template[s];
    end
  end

  // merge stage
  always_ff @(posedge head_clk) begin
    head <= head_in;
  end

  for (genvar k = 0; k < 64; k++) begin : g_byte
    assign merged[8*k +: 8] = length > 7'(k) ? template_cell[8*k +: 8] : head[8*k +: 8];
  end

  // result registers
  always_ff @(posedge first_clk) begin
    first <= merged;
  end

  always_ff @(posedge second_clk) begin
    second <= head;
  end

endmodule
