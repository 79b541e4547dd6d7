`timescale 1ns/1ps

module four_state_tb;

  // rst_n rises before the first apb_clk edge, and apb_rst_n spans four of them
  localparam CORE_RESET_CYCLES = 3;
  localparam SETTLE_CYCLES = 8;
  localparam RESET_CYCLES = 40;
  localparam IDLE_CYCLES = 60;

  reg clk = 1'b0;
  reg apb_clk = 1'b0;
  reg rst_n = 1'b0;
  reg apb_rst_n = 1'b1;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;

  always #0.5 clk = ~clk;
  always #5 apb_clk = ~apb_clk;

  wire wr_ready, rd_valid, rd_sop, rd_eop, rq_ready, cmd_ready, hd_valid;
  wire apb_pready, apb_pslverr, irq;
  wire [511:0] rd_data;
  wire [6:0] rd_bytes;
  wire [47:0] hd_data;
  wire [31:0] apb_prdata;
  wire [15:0] scan_out;

  cullera_pb dut (
    .clk(clk), .rst_n(rst_n), .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .wr_valid(1'b0), .wr_ready(wr_ready), .wr_data(512'b0), .wr_sop(1'b0), .wr_eop(1'b0),
    .wr_bytes(7'b0), .wr_copies(4'b0),
    .rd_valid(rd_valid), .rd_ready(1'b0), .rd_data(rd_data), .rd_sop(rd_sop), .rd_eop(rd_eop),
    .rd_bytes(rd_bytes),
    .rq_valid(1'b0), .rq_ready(rq_ready), .rq_head(10'b0),
    .cmd_valid(1'b0), .cmd_ready(cmd_ready), .cmd_data(128'b0),
    .hd_valid(hd_valid), .hd_ready(1'b0), .hd_data(hd_data),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'b0), .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .irq(irq),
    .scan_en(scan_en), .scan_in(16'b0), .scan_out(scan_out), .test_mode(test_mode)
  );

  // one bit for each control output, scan_out only while scan_en is low
  wire [25:0] control = {wr_ready, rd_valid, rd_sop, rd_eop, rq_ready, cmd_ready, hd_valid,
                         apb_pready, apb_pslverr, irq, scan_en ? 16'b0 : scan_out};

  function [8*11-1:0] control_name(input integer bit_index);
    begin
      case (bit_index)
        25: control_name = "wr_ready";
        24: control_name = "rd_valid";
        23: control_name = "rd_sop";
        22: control_name = "rd_eop";
        21: control_name = "rq_ready";
        20: control_name = "cmd_ready";
        19: control_name = "hd_valid";
        18: control_name = "apb_pready";
        17: control_name = "apb_pslverr";
        16: control_name = "irq";
        default: control_name = "scan_out";
      endcase
    end
  endfunction

  integer samples = 0;
  integer bad_samples = 0;
  real first_bad [0:25];
  integer bit_index;
  reg checking = 1'b0;

  initial begin
    for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1)
      first_bad[bit_index] = -1;
  end

  // sample a quarter period after each clk edge, clear of every clk and apb_clk edge
  always @(posedge clk) begin
    #0.25;
    if (checking) begin
      samples = samples + 1;
      if (^control === 1'bx) begin
        bad_samples = bad_samples + 1;
        for (bit_index = 0; bit_index < 26; bit_index = bit_index + 1)
          if (control[bit_index] !== 1'b0 && control[bit_index] !== 1'b1 && first_bad[bit_index] < 0)
            first_bad[bit_index] = $realtime;
      end
    end
  end

  integer failures;
  initial begin
    // apb_rst_n falls after time zero, because the synchroniser's asynchronous clear acts on an edge
    #0.1;
    apb_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - CORE_RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #0.25;
    apb_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.75;

    failures = 0;
    for (bit_index = 25; bit_index >= 0; bit_index = bit_index - 1)
      if (first_bad[bit_index] >= 0) begin
        failures = failures + 1;
        if (bit_index < 16)
          $display("X/Z  %0s[%0d] first at %0.2f ns", control_name(bit_index), bit_index, first_bad[bit_index]);
        else
          $display("X/Z  %0s first at %0.2f ns", control_name(bit_index), first_bad[bit_index]);
      end
    $display("final values: wr_ready=%b rd_valid=%b rd_sop=%b rd_eop=%b rq_ready=%b cmd_ready=%b hd_valid=%b",
             wr_ready, rd_valid, rd_sop, rd_eop, rq_ready, cmd_ready, hd_valid);
    $display("final values: apb_pready=%b apb_pslverr=%b irq=%b scan_out=%b",
             apb_pready, apb_pslverr, irq, scan_out);
    if (failures == 0 && samples > 0)
      $display("FOUR_STATE PASS: %0d samples after reset, no control output X or Z", samples);
    else
      $display("FOUR_STATE FAIL: %0d of %0d outputs X or Z in %0d of %0d samples", failures, 26, bad_samples, samples);
    $finish;
  end

endmodule
