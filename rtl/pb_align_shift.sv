module pb_align_shift (
  input  logic         coarse_clk,
  input  logic         fine_clk,
  input  logic [511:0] head_in,
  input  logic [2:0]   coarse_amount,
  input  logic [2:0]   fine_amount,
  output logic [511:0] head_out
);

  // The head is rotated by L mod 64 bytes, byte k moving to byte k + L.
  // Bytes from L up form the first cell after the template, and the bytes
  // that wrap below L are the second cell's, already at byte 0. At L = 64
  // the rotation is zero and the whole head is the second cell.
  function automatic logic [511:0] rotate(input logic [511:0] data, input int bytes);
    rotate = (data << (8 * bytes)) | (data >> (512 - 8 * bytes));
  endfunction

  logic [511:0] coarse_head;
  logic [511:0] coarse_by_8;
  logic [511:0] coarse_by_16;
  logic [511:0] coarse_by_32;
  logic [511:0] fine_head;
  logic [511:0] fine_by_1;
  logic [511:0] fine_by_2;

  // coarse stage, multiples of 8 bytes
  always_ff @(posedge coarse_clk) begin
    coarse_head <= head_in;
  end

  assign coarse_by_8 = coarse_amount[0] ? rotate(coarse_head, 8) : coarse_head;
  assign coarse_by_16 = coarse_amount[1] ? rotate(coarse_by_8, 16) : coarse_by_8;
  assign coarse_by_32 = coarse_amount[2] ? rotate(coarse_by_16, 32) : coarse_by_16;

  // fine stage, 0 to 7 bytes
  always_ff @(posedge fine_clk) begin
    fine_head <= coarse_by_32;
  end

  assign fine_by_1 = fine_amount[0] ? rotate(fine_head, 1) : fine_head;
  assign fine_by_2 = fine_amount[1] ? rotate(fine_by_1, 2) : fine_by_1;
  assign head_out = fine_amount[2] ? rotate(fine_by_2, 4) : fine_by_2;

endmodule
