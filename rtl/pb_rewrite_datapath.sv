module pb_rewrite_datapath
  import pb_pkg::*;
#(
  parameter int TAG_BITS = 1,
  parameter int ENGINES = EDIT_ENGINES
)
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                hold,
  output logic                in_ready,
  input  logic                in_valid,
  input  logic [511:0]        in_head,
  input  logic [6:0]          in_bytes,
  input  logic [2:0]          in_edit_count,
  input  logic [83:0]         in_edits,
  input  logic                in_ttl_enable,
  input  logic [5:0]          in_ttl_offset,
  input  logic [4:0]          in_csum_word,
  input  logic [6:0]          in_encap_length,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic                template_read,
  input  logic [511:0]        template_data,
  output logic                out_valid,
  output logic [511:0]        out_first,
  output logic [511:0]        out_second,
  output logic [6:0]          out_first_bytes,
  output logic [6:0]          out_second_bytes,
  output logic                out_two_cells,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int EDIT_LIST_BITS = MAX_EDITS * CMD_EDIT_BITS;
  localparam int PASS_BITS = ENGINES < 3 ? 2 : 1;

  // Edits that can still be pending in the last pass are the only ones the
  // TTL and checksum select must patch in. There are none at six engines,
  // where one disabled port is kept.
  localparam int LAST_PASS_EDITS = ENGINES < MAX_EDITS - ENGINES ? ENGINES : MAX_EDITS - ENGINES;
  localparam int PATCH_EDITS = LAST_PASS_EDITS > 0 ? LAST_PASS_EDITS : 1;

  logic                        take;
  logic                        capture;
  logic [MAX_EDITS-1:0]        command_enable;
  logic                        long_command;

  logic                        edit_valid;
  logic                        edit_final;
  logic                        edit_repeat;
  logic                        edit_load;
  logic                        edit_done;
  logic                        edit_clk;
  logic [PASS_BITS-1:0]        edit_passes_left;
  logic [511:0]                edit_head;
  logic [EDIT_LIST_BITS-1:0]   edit_list;
  logic [MAX_EDITS-1:0]        edit_enable;
  logic [TAG_BITS-1:0]         edit_tag;
  logic [6:0]                  edit_bytes;
  logic [6:0]                  edit_length;
  logic                        edit_ttl_enable;
  logic [5:0]                  edit_ttl_offset;
  logic [4:0]                  edit_csum_word;
  logic [ENGINES:0][511:0]     pass_cell;

  logic                        ttl_valid;
  logic                        ttl_clk;
  logic [TAG_BITS-1:0]         ttl_tag;
  logic [6:0]                  ttl_length;
  logic [7:0]                  ttl_total;
  logic [511:0]                ttl_head;

  logic                        coarse_valid;
  logic                        coarse_clk;
  logic [TAG_BITS-1:0]         coarse_tag;
  logic [6:0]                  coarse_length;
  logic [7:0]                  coarse_total;

  logic                        fine_valid;
  logic                        fine_clk;
  logic [TAG_BITS-1:0]         fine_tag;
  logic [6:0]                  fine_length;
  logic [7:0]                  fine_total;
  logic [511:0]                fine_head;

  logic                        merge_valid;
  logic                        merge_clk;
  logic [TAG_BITS-1:0]         merge_tag;
  logic [6:0]                  merge_length;
  logic [7:0]                  merge_total;
  logic                        merge_two_cells;

  logic                        out_load;
  logic                        first_clk;
  logic                        second_clk;

  // command intake
  assign take = in_valid && in_ready && !hold;

  for (genvar i = 0; i < MAX_EDITS; i++) begin : g_command_enable
    assign command_enable[i] = in_edit_count > 3'(i);
  end

  // With two engines a command of five or six edits needs a third pass. It
  // stays for a fourth as well, so that every command leaves on a slot edge.
  assign long_command = |(command_enable >> (2 * ENGINES));

  // stage control
  assign edit_final = edit_passes_left == '0;
  assign edit_repeat = edit_valid && !edit_final;
  assign edit_load = take || (!hold && edit_repeat);
  assign edit_done = edit_valid && edit_final;
  assign out_load = !hold && merge_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      edit_valid <= 1'b0;
      ttl_valid <= 1'b0;
      coarse_valid <= 1'b0;
      fine_valid <= 1'b0;
      merge_valid <= 1'b0;
      out_valid <= 1'b0;
    end
    else if (!hold) begin
      edit_valid <= take || edit_repeat;
      ttl_valid <= edit_done;
      coarse_valid <= ttl_valid;
      fine_valid <= coarse_valid;
      merge_valid <= fine_valid;
      out_valid <= merge_valid;
    end
  end

  // in_ready is a register of its own, equal to !edit_repeat outside reset,
  // so that the command pipeline sees it early in the cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end
    else begin
      in_ready <= !(take || (edit_repeat && (hold || edit_passes_left != PASS_BITS'(1))));
    end
  end

  // The template macro output is valid only in the cycle after the read,
  // so it is captured then even under hold.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= 1'b0;
    end
    else begin
      capture <= template_read;
    end
  end

  // A command leaves the edit stage at most every second advance, so the
  // stage behind a valid one always holds a bubble. The TTL, shift and
  // merge stages therefore load whenever the stage in front is valid, and
  // under hold they only refill that bubble with the same data. This keeps
  // hold off their clock gates.
  pb_clock_gate u_edit_clock_gate (
    .clk      (clk),
    .enable   (edit_load),
    .scan_en  (scan_en),
    .gated_clk(edit_clk)
  );

  pb_clock_gate u_ttl_clock_gate (
    .clk      (clk),
    .enable   (edit_done),
    .scan_en  (scan_en),
    .gated_clk(ttl_clk)
  );

  pb_clock_gate u_coarse_clock_gate (
    .clk      (clk),
    .enable   (ttl_valid),
    .scan_en  (scan_en),
    .gated_clk(coarse_clk)
  );

  pb_clock_gate u_fine_clock_gate (
    .clk      (clk),
    .enable   (coarse_valid),
    .scan_en  (scan_en),
    .gated_clk(fine_clk)
  );

  pb_clock_gate u_merge_clock_gate (
    .clk      (clk),
    .enable   (fine_valid),
    .scan_en  (scan_en),
    .gated_clk(merge_clk)
  );

  pb_clock_gate u_first_clock_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(first_clk)
  );

  pb_clock_gate u_second_clock_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  // edit stage
  always_ff @(posedge edit_clk) begin
    if (edit_repeat) begin
      edit_head <= pass_cell[ENGINES];
      edit_list <= edit_list >> (CMD_EDIT_BITS * ENGINES);
      edit_enable <= edit_enable >> ENGINES;
      edit_passes_left <= edit_passes_left - 1'b1;
    end
    else begin
      edit_head <= in_head;
      edit_list <= in_edits;
      edit_enable <= command_enable;
      edit_passes_left <= PASS_BITS'({long_command, 1'b1});
      edit_tag <= in_tag;
      edit_bytes <= in_bytes;
      edit_length <= in_encap_length;
      edit_ttl_enable <= in_ttl_enable;
      edit_ttl_offset <= in_ttl_offset;
      edit_csum_word <= in_csum_word;
    end
  end

  assign pass_cell[0] = edit_head;

  for (genvar j = 0; j < ENGINES; j++) begin : g_engine
    pb_edit_engine u_engine (
      .cell_in (pass_cell[j]),
      .enable  (edit_enable[j]),
      .offset  (edit_list[CMD_EDIT_BITS*j +: 6]),
      .value   (edit_list[CMD_EDIT_BITS*j + 6 +: 8]),
      .cell_out(pass_cell[j+1])
    );
  end

  // TTL and checksum stage
  pb_ttl_csum #(
    .EDITS(PATCH_EDITS)
  ) u_ttl_csum (
    .stage_clk  (ttl_clk),
    .pass_head  (edit_head),
    .edited_head(pass_cell[ENGINES]),
    .edit_enable(edit_enable[PATCH_EDITS-1:0]),
    .edits      (edit_list[CMD_EDIT_BITS*PATCH_EDITS-1:0]),
    .ttl_enable (edit_ttl_enable),
    .ttl_offset (edit_ttl_offset),
    .csum_word  (edit_csum_word),
    .head_out   (ttl_head)
  );

  always_ff @(posedge ttl_clk) begin
    ttl_tag <= edit_tag;
    ttl_length <= edit_length;
    ttl_total <= {1'b0, edit_bytes} + {1'b0, edit_length};
  end

  // alignment shift stages
  pb_align_shift u_align_shift (
    .coarse_clk   (coarse_clk),
    .fine_clk     (fine_clk),
    .head_in      (ttl_head),
    .coarse_amount(coarse_length[5:3]),
    .fine_amount  (fine_length[2:0]),
    .head_out     (fine_head)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_tag <= ttl_tag;
    coarse_length <= ttl_length;
    coarse_total <= ttl_total;
  end

  always_ff @(posedge fine_clk) begin
    fine_tag <= coarse_tag;
    fine_length <= coarse_length;
    fine_total <= coarse_total;
  end

  // template merge stage
  pb_template_merge u_template_merge (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .capture      (capture),
    .template_data(template_data),
    .head_clk     (merge_clk),
    .head_in      (fine_head),
    .first_clk    (first_clk),
    .second_clk   (second_clk),
    .result_load  (out_load),
    .length       (merge_length),
    .first        (out_first),
    .second       (out_second)
  );

  always_ff @(posedge merge_clk) begin
    merge_tag <= fine_tag;
    merge_length <= fine_length;
    merge_total <= fine_total;
  end

  // result sizes
  assign merge_two_cells = merge_total > 8'd64;

  always_ff @(posedge first_clk) begin
    out_tag <= merge_tag;
    out_two_cells <= merge_two_cells;
    out_first_bytes <= merge_two_cells ? 7'd64 : merge_total[6:0];
    out_second_bytes <= merge_two_cells ? 7'(merge_total - 8'd64) : 7'd0;
  end

endmodule
