module pb_write
  import pb_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,

  // cells from the parser
  input  logic                             wr_valid,
  output logic                             wr_ready,
  input  logic                             wr_sop,
  input  logic                             wr_eop,
  input  logic [6:0]                       wr_bytes,
  input  logic [3:0]                       wr_copies,

  // lane input queue and writer register
  output logic [1:0]                       input_load,
  output logic                             input_head,
  output logic                             writer_load,

  // placement
  output logic                             place_request,
  output logic                             place_first,
  output logic [BANKS-1:0]                 place_allowed,
  input  logic                             place_grant,
  input  logic [1:0]                       place_bank,
  input  logic [BANKS-1:0][INDEX_BITS-1:0] candidate_index,
  input  logic [BANKS-1:0][8:0]            free_count,
  input  logic [10:0]                      free_total,
  input  logic [2:0]                       recent_takes,
  input  logic [2:0]                       open_banks,
  input  logic [2:0]                       wide_banks,
  input  logic [1:0]                       planned_cells,

  // link entries
  input  logic [BANKS-1:0]                 link_room,
  output logic [BANKS-1:0]                 link_push,
  output logic [BANKS-1:0]                 link_push_next,
  output logic [BANKS-1:0][INDEX_BITS-1:0] link_index,
  output logic [LINK_ENTRY_BITS-1:0]       link_entry_first,
  output logic [LINK_ENTRY_BITS-1:0]       link_entry_second,
  output logic [BANKS-1:0]                 link_select_second,
  output logic [1:0]                       stage_valid,
  output logic [2:0]                       stage_tag,
  input  logic [3:0]                       tag_busy,

  // completed packets
  output logic                             push_valid,
  output logic [ADDR_BITS-1:0]             push_head,
  output logic [ADDR_BITS-1:0]             push_next,
  output logic [6:0]                       push_bytes,
  output logic                             push_end,
  output logic [3:0]                       push_copies,
  output logic [5:0]                       push_cells,
  output logic [11:0]                      push_total,
  output logic                             push_truncated,
  input  logic                             push_room,
  output logic                             enter_valid,
  input  logic                             command_closes,
  output logic                             start_valid,
  output logic [5:0]                       start_sequence,

  output logic                             chain_length
);

  localparam int COMPLETION_DEPTH = 4;

  function automatic logic [LINK_ENTRY_BITS-1:0] link_value(input logic [ADDR_BITS-1:0] next, input logic [6:0] bytes,
                                                      input logic last, input logic [3:0] refs);
    link_value = '0;
    link_value[LINK_NEXT_LSB +: ADDR_BITS] = next;
    link_value[LINK_BYTES_LSB +: 7] = bytes;
    link_value[LINK_END_BIT] = last;
    link_value[LINK_REFS_LSB +: 4] = refs;
  endfunction

  // input queue, two entries
  logic       input_valid;
  logic       input_sop;
  logic       input_eop;
  logic [6:0] input_bytes;
  logic [3:0] input_copies;
  logic [1:0] queue_sop;
  logic [1:0] queue_eop;
  logic [1:0][6:0] queue_bytes;
  logic [1:0][3:0] queue_copies;
  logic [1:0] queue_count;
  logic [1:0] queue_count_next;
  logic       queue_write;
  logic       queue_read;
  logic       accept;

  // open packet
  logic [3:0]           packet_copies;
  logic [5:0]           packet_cells;
  logic                 packet_truncated;
  logic [ADDR_BITS-1:0] packet_head;
  logic [ADDR_BITS-1:0] head_next;
  logic [6:0]           head_bytes;
  logic                 head_end;
  logic [11:0]          packet_total;
  logic [ADDR_BITS-1:0] last_cell;
  logic [6:0]           last_bytes;
  logic [1:0]           packet_tag;
  logic [5:0]           sequence_counter;

  // this cycle's cell
  logic                 discard;
  logic                 truncate;
  logic                 go;
  logic                 place;
  logic [3:0]           copies;
  logic [ADDR_BITS-1:0] placed_cell;
  logic [1:0]           last_bank;
  logic                 needs_previous;
  logic                 completion_room;
  logic [BANKS-1:0]     reserve_ok;
  logic [11:0]          free_base;
  logic [1:0]           late_takes;
  logic [3:0]           free_enough;
  logic [5:0]           waiting_packets;
  logic [5:0]           waiting_base;
  logic                 closed;
  logic                 queue_open;

  // completions waiting for their link entries
  logic [COMPLETION_DEPTH-1:0][ADDR_BITS-1:0] done_head;
  logic [COMPLETION_DEPTH-1:0][ADDR_BITS-1:0] done_next;
  logic [COMPLETION_DEPTH-1:0][6:0]           done_bytes;
  logic [COMPLETION_DEPTH-1:0]                done_end;
  logic [COMPLETION_DEPTH-1:0][3:0]           done_copies;
  logic [COMPLETION_DEPTH-1:0][5:0]           done_cells;
  logic [COMPLETION_DEPTH-1:0][11:0]          done_total;
  logic [COMPLETION_DEPTH-1:0]                done_truncated;
  logic [ADDR_BITS-1:0]                       done_head_value;
  logic [ADDR_BITS-1:0]                       done_next_value;
  logic [6:0]                                 done_bytes_value;
  logic                                       done_end_value;
  logic [5:0]                                 done_cells_value;
  logic [11:0]                                done_total_value;
  logic                                       done_truncated_value;
  logic [1:0]                                 done_read;
  logic [2:0]                                 done_count;
  logic [1:0]                                 handed_read;
  logic [2:0]                                 handed_count;
  logic                                       done_push;

  // link entry staging
  logic                  first_next;
  logic                  second_next;
  logic                  first_valid;
  logic [1:0]            first_bank;
  logic [INDEX_BITS-1:0] first_index;
  logic                  second_valid;
  logic [1:0]            second_bank;
  logic [INDEX_BITS-1:0] second_index;

  // Input queue: a cell is written at the write pointer whatever the writer
  // does this cycle, and every cell at the head is copied to the lanes'
  // writer registers, so no lane clock gate waits for the bank choice.
  assign accept = wr_valid && wr_ready;
  assign input_valid = queue_count != '0;
  assign input_head = queue_read;
  assign writer_load = input_valid;
  assign queue_count_next = queue_count + 2'(accept) - 2'(go);

  for (genvar e = 0; e < 2; e++) begin : g_input
    assign input_load[e] = accept && queue_write == e[0];
  end

  assign input_sop = queue_sop[queue_read];
  assign input_eop = queue_eop[queue_read];
  assign input_bytes = queue_bytes[queue_read];
  assign input_copies = queue_copies[queue_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_write <= queue_write ^ accept;
      queue_read <= queue_read ^ go;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      queue_sop[queue_write] <= wr_sop;
      queue_eop[queue_write] <= wr_eop;
      queue_bytes[queue_write] <= wr_bytes;
      queue_copies[queue_write] <= wr_copies;
    end
  end

  // Raise wr_ready only while four cells stay free after the next cell,
  // once the cells already taken in are placed. Placing a cell leaves that
  // count as it is, so only this cycle's accept and the rewrite unit's
  // planned cells come late, and they pick one of four precomputed
  // thresholds. The planned cells are counted whether or not the plan issues
  // this cycle, which keeps the command port off this path. Frees are left out.
  assign free_base = 12'(free_total) - 12'(recent_takes) - 12'(queue_count);

  always_comb begin
    late_takes = 2'(accept) + planned_cells;
  end

  // Complete packets that still lack commands, counted at the ports. A
  // packet closed by a command leaves the count a cycle late, so wr_ready
  // never waits for this cycle's command acceptance.
  always_ff @(posedge clk) begin
    if (reset) begin
      closed <= 1'b0;
      waiting_packets <= '0;
    end else begin
      closed <= command_closes;
      waiting_packets <= waiting_packets + 6'(accept && wr_eop) - 6'(closed);
    end
  end

  assign waiting_base = waiting_packets - 6'(closed);
  assign queue_open = (accept && wr_eop) ? waiting_base < 6'(PACKET_QUEUE_DEPTH - 1) : waiting_base < 6'(PACKET_QUEUE_DEPTH);

  // A continuation cell may not join its predecessor's bank, and taking a
  // bank's last cell would strand the rewrite unit's reserve in one bank. Two
  // banks with OPEN_BANK_CELLS free therefore stay open to every accepted cell
  // after the cells and rewrite allocations still in flight.
  for (genvar k = 0; k < 4; k++) begin : g_threshold
    assign free_enough[k] = !free_base[11] && free_base >= 12'(RESERVE_CELLS + 1 + k);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= queue_count_next != 2'd2 && free_enough[late_takes] && open_banks >= 3'd2 && queue_open;
    end
  end

  // placement of the cell at the head of the input queue
  assign copies = input_sop ? input_copies : packet_copies;
  assign discard = !input_sop && (packet_truncated || packet_cells == 6'(MAX_CELLS - 1));
  assign truncate = !input_sop && !packet_truncated && packet_cells == 6'(MAX_CELLS - 1);
  assign last_bank = last_cell[ADDR_BITS-1 -: 2];
  assign needs_previous = !input_sop && !packet_truncated;
  assign completion_room = done_count < 3'(COMPLETION_DEPTH);

  // never take a bank's last cell unless two other banks keep cells
  for (genvar b = 0; b < BANKS; b++) begin : g_allowed
    assign reserve_ok[b] = free_count[b] >= 9'd2 || wide_banks >= 3'd3;
    assign place_allowed[b] = reserve_ok[b]
                              && (input_sop || last_bank != 2'(b))
                              && (!input_eop || link_room[b]);
  end

  assign place_request = input_valid && !discard && (!needs_previous || link_room[last_bank]) && (!input_sop || completion_room);
  assign place = place_request && place_grant;
  assign place_first = input_sop;
  assign go = input_valid && (discard ? (!truncate || link_room[last_bank]) : place_grant && place_request);
  assign placed_cell = {place_bank, candidate_index[place_bank]};

  // the head is captured from the writer register in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= place && input_sop;
    end
  end

  always_ff @(posedge clk) begin
    start_sequence <= sequence_counter;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chain_length <= 1'b0;
    end else begin
      chain_length <= go && truncate;
    end
  end

  // open packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      sequence_counter <= '0;
      packet_tag <= '0;
      packet_truncated <= 1'b0;
      packet_cells <= '0;
    end else if (go) begin
      if (input_sop) begin
        sequence_counter <= sequence_counter + 6'd1;
        packet_truncated <= 1'b0;
        packet_cells <= 6'd1;
      end else if (truncate) begin
        packet_truncated <= 1'b1;
      end else if (!discard) begin
        packet_cells <= packet_cells + 6'd1;
      end
      if (input_eop) begin
        packet_tag <= packet_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go && !discard) begin
      last_cell <= placed_cell;
      last_bytes <= input_bytes;
      if (input_sop) begin
        packet_copies <= input_copies;
        packet_head <= placed_cell;
        packet_total <= 12'(input_bytes);
        head_bytes <= input_bytes;
        head_next <= '0;
        head_end <= 1'b1;
      end else begin
        packet_total <= packet_total + 12'(input_bytes);
        if (packet_cells == 6'd1) begin
          head_next <= placed_cell;
          head_end <= 1'b0;
        end
      end
    end
  end

  // link entries: the previous cell's once this one is placed, this one's at the end
  assign first_next = go && (discard ? truncate : needs_previous);
  assign second_next = go && !discard && input_eop;

  for (genvar b = 0; b < BANKS; b++) begin : g_push_next
    assign link_push_next[b] = (first_next && last_bank == 2'(b)) || (second_next && place_bank == 2'(b));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_next;
      second_valid <= second_next;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      first_bank <= last_bank;
      first_index <= last_cell[INDEX_BITS-1:0];
      link_entry_first <= link_value(discard ? '0 : placed_cell, last_bytes, discard, packet_copies);
      second_bank <= place_bank;
      second_index <= candidate_index[place_bank];
      link_entry_second <= link_value('0, input_bytes, 1'b1, copies);
      stage_tag <= {1'b0, packet_tag};
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      link_push[b] = (first_valid && first_bank == 2'(b)) || (second_valid && second_bank == 2'(b));
      link_select_second[b] = second_valid && second_bank == 2'(b);
      link_index[b] = link_select_second[b] ? second_index : first_index;
    end
  end

  assign stage_valid = {second_valid, first_valid};

  // Completed packets go to the packet queue in the next cycle and enter it
  // once their link entries are in the macros. A slot is kept until then,
  // since its tag marks the packet's entries in the link queues.
  assign done_head_value = input_sop ? placed_cell : packet_head;
  assign done_next_value = input_sop ? '0 : (packet_cells == 6'd1 ? placed_cell : head_next);
  assign done_bytes_value = input_sop ? input_bytes : head_bytes;
  assign done_end_value = input_sop || (packet_cells != 6'd1 && head_end);
  assign done_cells_value = input_sop ? 6'd1 : packet_cells + 6'(!discard);
  assign done_total_value = input_sop ? 12'(input_bytes) : packet_total + (discard ? '0 : 12'(input_bytes));
  assign done_truncated_value = truncate || (!input_sop && packet_truncated);

  for (genvar e = 0; e < COMPLETION_DEPTH; e++) begin : g_done
    logic                 done_clk;
    logic [ADDR_BITS-1:0] head;
    logic [ADDR_BITS-1:0] next;
    logic [6:0]           bytes;
    logic                 last;
    logic [3:0]           copies_stored;
    logic [5:0]           cells;
    logic [11:0]          total;
    logic                 truncated;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (go && input_eop && packet_tag == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (done_clk)
    );

    always_ff @(posedge done_clk) begin
      head <= done_head_value;
      next <= done_next_value;
      bytes <= done_bytes_value;
      last <= done_end_value;
      copies_stored <= copies;
      cells <= done_cells_value;
      total <= done_total_value;
      truncated <= done_truncated_value;
    end

    assign done_head[e] = head;
    assign done_next[e] = next;
    assign done_bytes[e] = bytes;
    assign done_end[e] = last;
    assign done_copies[e] = copies_stored;
    assign done_cells[e] = cells;
    assign done_total[e] = total;
    assign done_truncated[e] = truncated;
  end

  assign done_push = handed_count != '0 && push_room;
  assign enter_valid = done_count != handed_count && !tag_busy[done_read];

  always_ff @(posedge clk) begin
    if (reset) begin
      done_read <= '0;
      done_count <= '0;
      handed_read <= '0;
      handed_count <= '0;
    end else begin
      done_read <= done_read + 2'(enter_valid);
      done_count <= done_count + 3'(go && input_eop) - 3'(enter_valid);
      handed_read <= handed_read + 2'(done_push);
      handed_count <= handed_count + 3'(go && input_eop) - 3'(done_push);
    end
  end

  assign push_valid = done_push;
  assign push_head = done_head[handed_read];
  assign push_next = done_next[handed_read];
  assign push_bytes = done_bytes[handed_read];
  assign push_end = done_end[handed_read];
  assign push_copies = done_copies[handed_read];
  assign push_cells = done_cells[handed_read];
  assign push_total = done_total[handed_read];
  assign push_truncated = done_truncated[handed_read];

endmodule
