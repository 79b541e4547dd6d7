module pb_alloc
  import pb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // allocations take the bank's prefetched free index
  input  logic [BANKS-1:0]                 writer_take,
  input  logic [BANKS-1:0]                 rewrite_take,
  output logic [BANKS-1:0]                 candidate_valid,
  output logic [BANKS-1:0][INDEX_BITS-1:0] candidate_index,

  // frees from the count pipelines
  input  logic [BANKS-1:0]                 free_valid,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] free_index,

  // free cells, candidates included; the total lags by a cycle and comes
  // with the number of cells taken in that cycle
  output logic [BANKS-1:0][8:0]            free_count,
  output logic [10:0]                      free_total,
  output logic [2:0]                       recent_takes,
  output logic [2:0]                       open_banks,
  output logic [2:0]                       wide_banks,

  output logic                             double_allocation
);

  localparam int GROUPS = CELLS_PER_BANK / 16;

  // lowest set bit of 16, with the bits below each one ORed in a log tree
  function automatic logic [15:0] lowest(input logic [15:0] value);
    logic [15:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    below = below | (below << 8);
    lowest = value & ~below;
  endfunction

  // index of a one-hot 16, each bit a reduction OR
  function automatic logic [3:0] encode(input logic [15:0] onehot);
    for (int j = 0; j < 4; j++) begin
      logic [15:0] mask;
      for (int i = 0; i < 16; i++) begin
        mask[i] = i[j];
      end
      encode[j] = |(onehot & mask);
    end
  endfunction

  logic [BANKS-1:0]                 fault;
  logic [BANKS-1:0]                 fault_seen;
  logic [BANKS-1:0]                 taken_any;
  logic [BANKS-1:0]                 release_valid;
  logic [BANKS-1:0][INDEX_BITS-1:0] release_index;

  // Frees are registered here first, because the link pipelines that send
  // them sit far from the maps.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= '0;
    end else begin
      release_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= free_index;
  end

  // Each bank keeps two cells out of the map: the candidate handed out and a
  // spare behind it. A take moves the spare up, and the map refills the
  // spare in a loop of map, lowest free bit and map update that a register
  // selects, so the take itself drives only the candidate registers. A freed
  // cell joins the search two cycles after its free.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [CELLS_PER_BANK-1:0]  free_map;
    logic [CELLS_PER_BANK-1:0]  released;
    logic [CELLS_PER_BANK-1:0]  chosen;
    logic [GROUPS-1:0]          group_any;
    logic [GROUPS-1:0]          group_first;
    logic [GROUPS-1:0][15:0]    group_lowest;
    logic [GROUPS-1:0][3:0]     group_index;
    logic [3:0]                 low_index;
    logic [INDEX_BITS-1:0]      found_index;
    logic                       found;
    logic                       spare_valid;
    logic [INDEX_BITS-1:0]      spare_index;
    logic                       refill;
    logic                       take;
    logic                       taken;
    logic                       already_free;
    logic                       freed;
    logic [8:0]                 count_kept;
    logic [8:0]                 count_taken;

    assign take = writer_take[b] || rewrite_take[b];
    assign taken = take && candidate_valid[b];
    assign refill = !spare_valid;
    assign released = release_valid[b] ? (CELLS_PER_BANK'(1) << release_index[b]) : '0;
    assign already_free = release_valid[b] && (free_map[release_index[b]] || (candidate_valid[b] && candidate_index[b] == release_index[b])
                                               || (spare_valid && spare_index == release_index[b]));

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_any[g] = |free_map[16*g +: 16];
      assign group_lowest[g] = lowest(free_map[16*g +: 16]);
      assign group_index[g] = encode(group_lowest[g]);
      assign chosen[16*g +: 16] = group_lowest[g] & {16{group_first[g]}};
    end

    assign group_first = lowest(group_any);
    assign found = |group_any;
    assign found_index = {encode(group_first), low_index};

    for (genvar j = 0; j < 4; j++) begin : g_index_bit
      logic [GROUPS-1:0] column;

      for (genvar g = 0; g < GROUPS; g++) begin : g_column
        assign column[g] = group_index[g][j];
      end

      assign low_index[j] = |(column & group_first);
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        free_map <= '1;
        spare_valid <= 1'b0;
        candidate_valid[b] <= 1'b0;
      end else begin
        free_map <= (refill ? (free_map & ~chosen) : free_map) | released;
        if (!candidate_valid[b] || take) begin
          candidate_valid[b] <= spare_valid || (refill && found);
          spare_valid <= spare_valid && refill && found;
        end else if (refill) begin
          spare_valid <= found;
        end
      end
    end

    // a refill goes straight to the candidate when the spare moves up in the same cycle
    always_ff @(posedge clk) begin
      if (!candidate_valid[b] || take) begin
        candidate_index[b] <= spare_valid ? spare_index : found_index;
      end
      if (refill) begin
        spare_index <= found_index;
      end
    end

    assign taken_any[b] = taken;

    // Both counts are ready before the take is known. A free of a free cell
    // only fires the checker, so the count leaves the check out.
    assign freed = release_valid[b];
    assign count_kept = freed ? free_count[b] + 9'd1 : free_count[b];
    assign count_taken = freed ? free_count[b] : free_count[b] - 9'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        free_count[b] <= 9'(CELLS_PER_BANK);
      end else begin
        free_count[b] <= taken ? count_taken : count_kept;
      end
    end

    // two takers, a take with nothing free, or a free of a free cell
    assign fault[b] = (writer_take[b] && rewrite_take[b]) || (take && !candidate_valid[b]) || already_free;
  end

  // Totals, kept off the allocation path. A bank counted in wide_banks had
  // two free cells a cycle ago, so it still has one.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_total <= 11'(BANKS * CELLS_PER_BANK);
      recent_takes <= '0;
      wide_banks <= 3'(BANKS);
      open_banks <= 3'(BANKS);
    end else begin
      wide_banks <= 3'(free_count[0] >= 9'd2) + 3'(free_count[1] >= 9'd2) + 3'(free_count[2] >= 9'd2) + 3'(free_count[3] >= 9'd2);
      open_banks <= 3'(free_count[0] >= 9'(OPEN_BANK_CELLS)) + 3'(free_count[1] >= 9'(OPEN_BANK_CELLS))
                    + 3'(free_count[2] >= 9'(OPEN_BANK_CELLS)) + 3'(free_count[3] >= 9'(OPEN_BANK_CELLS));
      free_total <= 11'(free_count[0]) + 11'(free_count[1]) + 11'(free_count[2]) + 11'(free_count[3]);
      recent_takes <= 3'(taken_any[0]) + 3'(taken_any[1]) + 3'(taken_any[2]) + 3'(taken_any[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fault_seen <= '0;
      double_allocation <= 1'b0;
    end else begin
      fault_seen <= fault;
      double_allocation <= |fault_seen;
    end
  end

endmodule
