module pb_bank_sched
  import pb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // read engine, its bank for the next cycle
  input  logic                             reader_valid,
  input  logic [1:0]                       reader_bank,
  input  logic [INDEX_BITS-1:0]            reader_index,

  // prefetched free cells
  input  logic [BANKS-1:0]                 candidate_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] candidate_index,

  // writer
  input  logic                             writer_request,
  input  logic                             writer_first,
  input  logic [BANKS-1:0]                 writer_allowed,
  output logic                             writer_grant,
  output logic [1:0]                       writer_bank,
  output logic [BANKS-1:0]                 writer_take,

  // rewrite unit: banks it has planned for this cycle, and its writes
  input  logic [BANKS-1:0]                 rewrite_reserved,
  input  logic [BANKS-1:0]                 rewrite_load,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] rewrite_address,
  input  logic [BANKS-1:0][1:0]            rewrite_select,
  input  logic [2:0]                       rewrite_tag,
  output logic [BANKS-1:0]                 loadable,
  output logic [BANKS-1:0]                 reader_next,

  // head prefetch
  input  logic                             prefetch_valid,
  input  logic                             prefetch_early,
  input  logic [ADDR_BITS-1:0]             prefetch_cell,
  output logic                             prefetch_grant,

  // bank ports for the next cycle
  output logic [BANKS-1:0]                 bank_enable,
  output logic [BANKS-1:0]                 bank_write,
  output logic [BANKS-1:0][INDEX_BITS-1:0] bank_address,
  output logic [BANKS-1:0]                 bank_from_writeback,

  // write-backs held in the bank data registers
  output logic [BANKS-1:0]                 writeback_load,
  output logic [BANKS-1:0]                 writeback_second,
  output logic [BANKS-1:0]                 writeback_valid,
  output logic [BANKS-1:0][2:0]            writeback_tag,
  output logic                             writeback_stalled
);

  function automatic logic [1:0] first_bank(input logic [BANKS-1:0] mask);
    first_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (mask[b]) begin
        first_bank = 2'(b);
      end
    end
  endfunction

  logic [BANKS-1:0]                 writeback_issuing;
  logic [BANKS-1:0][INDEX_BITS-1:0] writeback_index;
  logic [BANKS-1:0][1:0]            writeback_age;

  logic [1:0]       last_writer_bank;
  logic [1:0]       last_head_bank;
  logic [1:0]       rotation;
  logic [BANKS-1:0] writer_eligible;
  logic [BANKS-1:0][BANKS-1:0] writer_pick;
  logic [BANKS-1:0] writer_onehot;

  logic [BANKS-1:0] prefetch_onehot;
  logic [BANKS-1:0] prefetch_taken;

  for (genvar b = 0; b < BANKS; b++) begin : g_state
    assign reader_next[b] = reader_valid && reader_bank == 2'(b);
    assign loadable[b] = !writeback_valid[b] || writeback_issuing[b];
  end

  // A head prefetch goes ahead of the writer and of a rewrite write just
  // loaded, which then waits one cycle in its data register: a late head
  // costs a command slot. An early prefetch, for a packet that has not yet
  // entered the packet queue, has time to spare and keeps off the banks the
  // rewrite unit has planned. Both terms of that mask are registers, so the
  // path from prefetch_valid is not lengthened.
  assign prefetch_onehot = prefetch_valid ? (BANKS'(1) << prefetch_cell[ADDR_BITS-1 -: 2]) : '0;
  assign prefetch_taken = prefetch_onehot & ~reader_next & ~(writeback_valid & ~writeback_issuing)
                          & ~(prefetch_early ? rewrite_reserved : '0);
  assign prefetch_grant = |prefetch_taken;

  // Writer, steered round the banks from the last one it used, clear of the
  // banks the rewrite unit has planned and of a head prefetch. First cells go
  // round on their own so that heads, which take the head prefetches and
  // in-place writes, spread over all banks whatever the packet length.
  assign writer_eligible = writer_allowed & candidate_valid & loadable & ~reader_next & ~rewrite_reserved & ~prefetch_taken;

  assign rotation = writer_first ? last_head_bank : last_writer_bank;

  // the first preferred bank after the rotation point, worked out for every
  // rotation at once
  for (genvar r = 0; r < BANKS; r++) begin : g_rotation
    for (genvar k = 0; k < BANKS; k++) begin : g_order
      localparam int BANK = (r + 1 + k) % BANKS;
      logic [BANKS-1:0] ahead;

      for (genvar j = 0; j < BANKS; j++) begin : g_ahead
        assign ahead[j] = j < k ? writer_eligible[(r + 1 + j) % BANKS] : 1'b0;
      end

      assign writer_pick[r][BANK] = writer_eligible[BANK] && !(|ahead);
    end
  end

  assign writer_grant = writer_request && |writer_eligible;
  assign writer_onehot = writer_grant ? writer_pick[rotation] : '0;
  assign writer_bank = first_bank(writer_pick[rotation]);
  assign writer_take = writer_onehot;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_writer_bank <= '0;
      last_head_bank <= '0;
    end else if (writer_grant) begin
      last_writer_bank <= writer_bank;
      if (writer_first) begin
        last_head_bank <= writer_bank;
      end
    end
  end

  // The data registers of planned banks are loaded whether or not the plan
  // issues; only an issued plan makes them write-backs.
  assign writeback_load = rewrite_reserved & loadable;

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    assign writeback_second[b] = rewrite_select[b] == 2'd2;
  end

  // port order: read engine, waiting write-back, prefetch, writer, rewrite
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = 1'b1;
      bank_write[b] = 1'b1;
      bank_address[b] = candidate_index[b];
      bank_from_writeback[b] = !writer_onehot[b];
      if (reader_next[b]) begin
        bank_write[b] = 1'b0;
        bank_address[b] = reader_index;
      end else if (writeback_valid[b] && !writeback_issuing[b]) begin
        bank_address[b] = writeback_index[b];
      end else if (prefetch_taken[b]) begin
        bank_write[b] = 1'b0;
        bank_address[b] = prefetch_cell[INDEX_BITS-1:0];
      end else if (writer_onehot[b]) begin
        bank_address[b] = candidate_index[b];
      end else if (rewrite_load[b]) begin
        bank_address[b] = rewrite_address[b];
      end else begin
        bank_enable[b] = 1'b0;
        bank_write[b] = 1'b0;
      end
    end
  end

  // write-back state
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= '0;
      writeback_issuing <= '0;
      writeback_age <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        writeback_valid[b] <= rewrite_load[b] || (writeback_valid[b] && !writeback_issuing[b]);
        writeback_issuing[b] <= !reader_next[b] && ((writeback_valid[b] && !writeback_issuing[b]) || (rewrite_load[b] && !prefetch_taken[b]));
        if (writeback_valid[b] && !writeback_issuing[b] && reader_next[b]) begin
          writeback_age[b] <= (writeback_age[b] == 2'd3) ? writeback_age[b] : writeback_age[b] + 2'd1;
        end else begin
          writeback_age[b] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rewrite_load[b]) begin
        writeback_index[b] <= rewrite_address[b];
        writeback_tag[b] <= rewrite_tag;
      end
    end
  end

  always_comb begin
    writeback_stalled = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      writeback_stalled = writeback_stalled || writeback_age[b] == 2'd3;
    end
  end

endmodule
