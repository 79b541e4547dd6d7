`timescale 1ns/1ps

// The bench with checks on internal rules of Cullera-PB specification. The checks name signals
// inside the design, so this top stands apart from the bench that design.json lists, which must
// not reach inside it and also runs on flat netlists.
module cullera_pb_invariants;
  import pb_pkg::*;

  cullera_pb_tb bench ();

  int invariant_failures = 0;

  function automatic void violated(string message);
    invariant_failures++;
    bench.errors++;
    $display("BENCH FAIL %t: %s", $realtime, message);
  endfunction

  // Reserve of free cells: cells that the rewrite unit takes come back when their copies are read,
  // so after every writer allocation the free cells and those cells together must still hold the
  // reserve in two banks or more
  bit rewrite_owned [BANKS][CELLS_PER_BANK];
  int owned_count [BANKS];
  int effective [BANKS];
  int banks_with_cells;
  int cells;
  int free_cells;
  bit writer_took;
  longint writer_takes = 0;
  longint writer_takes_tight = 0;

  always @(posedge bench.clk) begin
    if (bench.dut.u_alloc.reset) begin
      foreach (rewrite_owned[b, i]) rewrite_owned[b][i] = 0;
      owned_count = '{default: 0};
    end else begin
      writer_took = 0;
      banks_with_cells = 0;
      cells = 0;
      free_cells = 0;
      for (int b = 0; b < BANKS; b++) begin
        effective[b] = int'(bench.dut.u_alloc.free_count[b]) + owned_count[b];
        if (bench.dut.writer_take[b] && bench.dut.u_alloc.candidate_valid[b]) begin
          writer_took = 1;
          effective[b]--;
        end
        if (effective[b] > 0) banks_with_cells++;
        cells += effective[b];
        free_cells += int'(bench.dut.u_alloc.free_count[b]);
      end
      if (writer_took) begin
        writer_takes++;
        if (free_cells < 8) writer_takes_tight++;
        if (cells < RESERVE_CELLS || banks_with_cells < 2)
          violated($sformatf("reserve: a writer allocation leaves %0d cells free or taken by the rewrite unit, in %0d banks (%0d %0d %0d %0d), writer %b rewrite %b",
                             cells, banks_with_cells, effective[0], effective[1], effective[2], effective[3],
                             bench.dut.writer_take, bench.dut.rewrite_take));
      end

      // the free count rises at the edge at which a released cell joins the map
      for (int b = 0; b < BANKS; b++) begin
        if (bench.dut.u_alloc.release_valid[b] && rewrite_owned[b][bench.dut.u_alloc.release_index[b]]) begin
          rewrite_owned[b][bench.dut.u_alloc.release_index[b]] = 0;
          owned_count[b]--;
        end
        if (bench.dut.rewrite_take[b] && bench.dut.u_alloc.candidate_valid[b]) begin
          rewrite_owned[b][bench.dut.u_alloc.candidate_index[b]] = 1;
          owned_count[b]++;
        end
      end
    end
  end

  // resets: every registered copy of a domain's reset enters and leaves reset on one edge
  realtime clk_edge = 0;
  realtime apb_edge = 0;

  always @(posedge bench.clk) clk_edge = $realtime;
  always @(posedge bench.apb_clk) apb_edge = $realtime;

  always @(negedge bench.clk) begin
    if (bench.dut.unit_reset != {$bits(bench.dut.unit_reset){bench.dut.unit_reset[0]}} ||
        bench.dut.lane_reset != {$bits(bench.dut.lane_reset){bench.dut.unit_reset[0]}} ||
        bench.dut.link_reset != {$bits(bench.dut.link_reset){bench.dut.unit_reset[0]}})
      violated($sformatf("reset copies of the clk domain differ: unit %b lane %b link %b",
                         bench.dut.unit_reset, bench.dut.lane_reset, bench.dut.link_reset));
  end

  always @(bench.dut.apb_reset) begin
    if ($realtime != apb_edge)
      violated($sformatf("the apb_clk reset copy changed %0.3f ns after the last apb_clk edge", $realtime - apb_edge));
  end

  always @(bench.dut.unit_reset or bench.dut.lane_reset or bench.dut.link_reset) begin
    if ($realtime != clk_edge)
      violated($sformatf("a clk reset copy changed %0.3f ns after the last clk edge", $realtime - clk_edge));
  end

  // The issue check reads the plan's needs from registers of the cycle before. While a result
  // waits, it must decide as the same check on the result's fields of this cycle.
  longint issue_checks = 0;
  logic same_cycle_cells;
  logic same_cycle_room;

  always @(posedge bench.clk) begin
    if (!bench.dut.u_rewrite.reset && bench.dut.u_rewrite.pending) begin
      issue_checks++;
      same_cycle_cells = bench.dut.u_rewrite.plan_fit
        && (bench.dut.u_rewrite.new_cells == 0
            || (bench.dut.candidate_valid[bench.dut.u_rewrite.tail_bank] && bench.dut.bank_loadable[bench.dut.u_rewrite.tail_bank]
                && bench.dut.link_room[bench.dut.u_rewrite.tail_bank]))
        && (bench.dut.u_rewrite.new_cells != 2
            || (bench.dut.candidate_valid[bench.dut.u_rewrite.lead_bank] && bench.dut.bank_loadable[bench.dut.u_rewrite.lead_bank]
                && bench.dut.link_room[bench.dut.u_rewrite.lead_bank]))
        && (!bench.dut.u_rewrite.in_place
            || (bench.dut.bank_loadable[bench.dut.u_rewrite.head_bank] && bench.dut.link_room[bench.dut.u_rewrite.head_bank]));
      same_cycle_room = (!bench.dut.u_rewrite.forward || (same_cycle_cells && bench.dut.open_room))
        && (!bench.dut.u_rewrite.needs_decrement || bench.dut.u_rewrite.decrement_count < 3'(bench.dut.u_rewrite.DECREMENT_DEPTH)
            || bench.dut.u_rewrite.decrement_cell[bench.dut.u_rewrite.decrement_tail] == bench.dut.u_rewrite.result_head)
        && (!bench.dut.u_rewrite.needs_walk || bench.dut.drop_room)
        && bench.dut.u_rewrite.descriptor_count < 3'(bench.dut.u_rewrite.DESCRIPTOR_DEPTH);
      if (bench.dut.u_rewrite.issue !== same_cycle_room)
        violated($sformatf("issue %b where the check on this cycle's result fields gives %b (planned new %b head %b, new cells %0d, tail %0d, lead %0d)",
                           bench.dut.u_rewrite.issue, same_cycle_room, bench.dut.u_rewrite.planned_new,
                           bench.dut.u_rewrite.planned_head, bench.dut.u_rewrite.new_cells,
                           bench.dut.u_rewrite.tail_bank, bench.dut.u_rewrite.lead_bank));
    end
  end

  final $display("invariants: %0d writer allocations, %0d of them with fewer than eight cells free, %0d issue checks, %0d failures",
                 writer_takes, writer_takes_tight, issue_checks, invariant_failures);

endmodule
