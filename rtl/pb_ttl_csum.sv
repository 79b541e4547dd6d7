module pb_ttl_csum
  import pb_pkg::*;
#(
  parameter int EDITS = 1
)
(
  input  logic                             stage_clk,
  input  logic [511:0]                     pass_head,
  input  logic [511:0]                     edited_head,
  input  logic [EDITS-1:0]                 edit_enable,
  input  logic [EDITS*CMD_EDIT_BITS-1:0]   edits,
  input  logic                             ttl_enable,
  input  logic [5:0]                       ttl_offset,
  input  logic [4:0]                       csum_word,
  output logic [511:0]                     head_out
);

  logic [7:0]   ttl_field;
  logic [7:0]   csum_high_field;
  logic [7:0]   csum_low_field;
  logic [511:0] head;
  logic [7:0]   ttl;
  logic [15:0]  checksum;
  logic         ttl_enabled;
  logic [5:0]   ttl_position;
  logic [4:0]   csum_position;
  logic         decrement;
  logic [7:0]   ttl_next;
  logic [16:0]  csum_sum;
  logic [16:0]  csum_wrap;
  logic [15:0]  csum_next;
  logic [511:0] csum_spread;
  logic [63:0]  ttl_select;
  logic [31:0]  csum_select;

  // The fields are picked from the cell entering the last pass and patched
  // with that pass's own edits, so the byte selects run beside the engines
  // instead of after them.
  always_comb begin
    ttl_field = pass_head[{ttl_offset, 3'd0} +: 8];
    csum_high_field = pass_head[{csum_word, 4'd0} +: 8];
    csum_low_field = pass_head[{csum_word, 4'd8} +: 8];
    for (int j = 0; j < EDITS; j++) begin
      if (edit_enable[j] && edits[CMD_EDIT_BITS*j +: 6] == ttl_offset) begin
        ttl_field = edits[CMD_EDIT_BITS*j + 6 +: 8];
      end
      if (edit_enable[j] && edits[CMD_EDIT_BITS*j +: 6] == {csum_word, 1'b0}) begin
        csum_high_field = edits[CMD_EDIT_BITS*j + 6 +: 8];
      end
      if (edit_enable[j] && edits[CMD_EDIT_BITS*j +: 6] == {csum_word, 1'b1}) begin
        csum_low_field = edits[CMD_EDIT_BITS*j + 6 +: 8];
      end
    end
  end

  // stage registers
  always_ff @(posedge stage_clk) begin
    head <= edited_head;
    ttl <= ttl_field;
    checksum <= {csum_high_field, csum_low_field};
    ttl_enabled <= ttl_enable;
    ttl_position <= ttl_offset;
    csum_position <= csum_word;
  end

  // decrement and incremental checksum
  assign decrement = ttl_enabled && ttl != 8'd0;
  assign ttl_next = ttl - 8'd1;

  // With m' = m - d, the update ~(~HC + ~m + m') reduces to HC + d modulo
  // 0xFFFF, where d is 0x0100 for a TTL in the high byte and 0x0001 in the
  // low byte. A sum of exactly 0xFFFF gives zero, as the full formula does.
  assign csum_sum = {1'b0, checksum} + {8'd0, !ttl_position[0], 7'd0, ttl_position[0]};
  assign csum_wrap = csum_sum + 17'd1;
  assign csum_next = csum_wrap[16] ? csum_wrap[15:0] : csum_sum[15:0];
  assign csum_spread = {32{csum_next[7:0], csum_next[15:8]}};

  assign ttl_select = {63'd0, decrement} << ttl_position;
  assign csum_select = {31'd0, decrement} << csum_position;

  for (genvar k = 0; k < 64; k++) begin : g_byte
    assign head_out[8*k +: 8] = ttl_select[k] ? ttl_next : csum_select[k/2] ? csum_spread[8*k +: 8] : head[8*k +: 8];
  end

endmodule
