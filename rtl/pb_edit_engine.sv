module pb_edit_engine (
  input  logic [511:0] cell_in,
  input  logic         enable,
  input  logic [5:0]   offset,
  input  logic [7:0]   value,
  output logic [511:0] cell_out
);

  logic [63:0] hit;

  assign hit = {63'd0, enable} << offset;

  for (genvar k = 0; k < 64; k++) begin : g_byte
    assign cell_out[8*k +: 8] = hit[k] ? value : cell_in[8*k +: 8];
  end

endmodule
