`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA = 256;
  localparam int MAX_CYCLES = 8192;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  cullera_pb dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .apb_clk   (apb_clk),
    .apb_rst_n (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int wrong [CHAINS];
  logic [30:0] lfsr [CHAINS];

  // chain table: index, flops, inversions
  initial begin
    int file;
    int index;
    int flops;
    int inversions;
    int longest;
    int cycles;
    int failed;
    string path;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i < CHAINS; i++) length[i] = 0;
    while ($fscanf(file, "%d %d %d\n", index, flops, inversions) == 3) begin
      length[index] = flops;
      inverted[index] = inversions[0];
    end
    $fclose(file);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (length[i] == 0) $fatal(1, "chain %0d has no length", i);
      if (length[i] > longest) longest = length[i];
    end
    cycles = longest + EXTRA;
    if (cycles > MAX_CYCLES) $fatal(1, "chains longer than %0d", MAX_CYCLES - EXTRA);

    // one PRBS31 sequence a chain, from its own seed
    for (int i = 0; i < CHAINS; i++) begin
      lfsr[i] = 31'h1234567 * (i + 1) + 31'h55;
      for (int n = 0; n < cycles; n++) begin
        pattern[i][n] = lfsr[i][30];
        lfsr[i] = {lfsr[i][29:0], lfsr[i][30] ^ lfsr[i][27]};
      end
    end

    // Both clocks rise together. The bit sampled after edge n left scan_in before edge
    // n - length + 1, inverted once a flop.
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < CHAINS; i++) scan_in[i] = pattern[i][n];
      #2.5 clk = 1'b1;
      apb_clk = 1'b1;
      #2.5 clk = 1'b0;
      apb_clk = 1'b0;
      #1;
      for (int i = 0; i < CHAINS; i++) begin
        if (n >= length[i] - 1) begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][n - length[i] + 1] ^ inverted[i])) begin
            if (wrong[i] == 0) $display("chain %0d: cycle %0d gives %b, expected %b", i, n, scan_out[i],
                                        pattern[i][n - length[i] + 1] ^ inverted[i]);
            wrong[i]++;
          end
        end
      end
      #1;
      if (n % 200 == 199) begin
        $display("cycle %0d of %0d", n + 1, cycles);
        $fflush();
      end
    end

    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d wrong", i, length[i], checked[i], wrong[i]);
      if (wrong[i] != 0 || checked[i] < EXTRA) failed++;
    end
    if (failed != 0) $fatal(1, "scan shift FAIL on %0d chains", failed);
    $display("scan shift pass, %0d cycles", cycles);
    $finish;
  end

endmodule
