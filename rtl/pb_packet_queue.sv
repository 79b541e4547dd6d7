module pb_packet_queue
  import pb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // completed packets, in the order they were started
  input  logic                  push_valid,
  input  logic [ADDR_BITS-1:0]  push_head,
  input  logic [ADDR_BITS-1:0]  push_next,
  input  logic [6:0]            push_bytes,
  input  logic                  push_end,
  input  logic [3:0]            push_copies,
  input  logic [5:0]            push_cells,
  input  logic [11:0]           push_total,
  input  logic                  push_truncated,
  output logic                  push_room,

  // the oldest packet not yet entered has its link entries in the macros
  input  logic                  enter_valid,
  output logic [5:0]            enter_sequence,

  // first cell of a packet leaving the writer
  input  logic                  start_valid,
  input  logic [5:0]            start_sequence,
  input  logic                  writer_load,
  output logic                  head_capture,
  output logic                  head_capture_select,
  output logic [1:0]            head_capture_slot,

  // the packet that the next command binds to
  input  logic                  accept,
  output logic                  bind_ready,
  output logic [ADDR_BITS-1:0]  bind_head,
  output logic [ADDR_BITS-1:0]  bind_next,
  output logic [6:0]            bind_bytes,
  output logic                  bind_end,
  output logic [5:0]            bind_cells,
  output logic [11:0]           bind_total,
  output logic                  bind_truncated,
  output logic [2:0]            bind_copy,
  output logic                  bind_last,
  output logic [1:0]            bind_slot,
  output logic [5:0]            bind_sequence,

  // the datapath has taken the head of a packet's last command
  input  logic                  release_head,

  // head prefetch
  output logic                  prefetch_valid,
  output logic                  prefetch_early,
  output logic [ADDR_BITS-1:0]  prefetch_cell,
  input  logic                  prefetch_grant,
  output logic                  head_arrive,
  output logic [1:0]            head_arrive_slot,
  output logic [1:0]            head_read_bank
);

  localparam int DEPTH = PACKET_QUEUE_DEPTH;
  localparam int HEAD_SLOTS = 3;

  function automatic logic [1:0] slot_of(input logic [1:0] base, input logic [1:0] offset);
    logic [2:0] sum;
    sum = 3'(base) + 3'(offset);
    slot_of = (sum >= 3'd6) ? 2'(sum - 3'd6) : (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  logic [DEPTH-1:0][ADDR_BITS-1:0]  entry_head;
  logic [DEPTH-1:0][ADDR_BITS-1:0]  entry_next;
  logic [DEPTH-1:0][6:0]            entry_bytes;
  logic [DEPTH-1:0]                 entry_end;
  logic [DEPTH-1:0][3:0]            entry_copies;
  logic [DEPTH-1:0][5:0]            entry_cells;
  logic [DEPTH-1:0][11:0]           entry_total;
  logic [DEPTH-1:0]                 entry_truncated;

  logic [5:0] packet_count;
  logic [5:0] write_pointer;
  logic [5:0] enter_pointer;
  logic [5:0] bind_pointer;
  logic [5:0] release_pointer;
  logic [5:0] release_next;
  logic [4:0] bind_entry;
  logic [3:0] bind_copies;
  logic       bind_pushed;
  logic       bind_filled;

  logic [HEAD_SLOTS-1:0] filled;
  logic [HEAD_SLOTS-1:0] filled_next;
  logic [1:0]            release_slot;
  logic [1:0]            release_slot_next;
  logic [1:0]            bind_offset;
  logic [5:0]            capture_offset;
  logic                  capture_owned;
  logic                  capture_behind;
  logic                  capture_waiting;
  logic                  capture_held;
  logic [5:0]            arrive_offset;
  logic                  oldest_leaving;

  logic                  target_valid;
  logic [5:0]            target_sequence;
  logic [HEAD_SLOTS:0]        target_needed;
  logic [HEAD_SLOTS:0][5:0]   target_sequence_of;
  logic [HEAD_SLOTS:0]        target_entered;
  logic                  target_early;
  logic                  request_load;
  logic                  request_valid;
  logic [5:0]            request_sequence;
  logic                  read_valid;
  logic [5:0]            read_sequence;
  logic [1:0]            read_bank;
  logic                  arrive_valid;
  logic [5:0]            arrive_sequence;

  // queue
  assign packet_count = write_pointer - release_pointer;
  assign push_room = packet_count < 6'(DEPTH);
  assign release_next = release_pointer + 6'(release_head);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      enter_pointer <= '0;
      bind_pointer <= '0;
      release_pointer <= '0;
      bind_copy <= '0;
    end else begin
      write_pointer <= write_pointer + 6'(push_valid);
      enter_pointer <= enter_pointer + 6'(enter_valid);
      release_pointer <= release_next;
      if (accept) begin
        if (bind_last) begin
          bind_pointer <= bind_pointer + 6'd1;
          bind_copy <= '0;
        end else begin
          bind_copy <= bind_copy + 3'd1;
        end
      end
    end
  end

  // entries, one clock gate each
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic                 entry_clk;
    logic [ADDR_BITS-1:0] head;
    logic [ADDR_BITS-1:0] next;
    logic [6:0]           bytes;
    logic                 last;
    logic [3:0]           copies;
    logic [5:0]           cells;
    logic [11:0]          total;
    logic                 truncated;

    pb_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (push_valid && write_pointer[4:0] == 5'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      head <= push_head;
      next <= push_next;
      bytes <= push_bytes;
      last <= push_end;
      copies <= push_copies;
      cells <= push_cells;
      total <= push_total;
      truncated <= push_truncated;
    end

    assign entry_head[e] = head;
    assign entry_next[e] = next;
    assign entry_bytes[e] = bytes;
    assign entry_end[e] = last;
    assign entry_copies[e] = copies;
    assign entry_cells[e] = cells;
    assign entry_total[e] = total;
    assign entry_truncated[e] = truncated;
  end

  // binding
  assign bind_entry = bind_pointer[4:0];
  assign bind_head = entry_head[bind_entry];
  assign bind_next = entry_next[bind_entry];
  assign bind_bytes = entry_bytes[bind_entry];
  assign bind_end = entry_end[bind_entry];
  assign bind_cells = entry_cells[bind_entry];
  assign bind_total = entry_total[bind_entry];
  assign bind_truncated = entry_truncated[bind_entry];
  assign bind_copies = entry_copies[bind_entry];
  assign bind_last = bind_copy == 3'(bind_copies - 4'd1);
  assign bind_offset = 2'(bind_pointer - release_pointer);
  assign bind_slot = slot_of(release_slot, bind_offset);
  assign bind_sequence = bind_pointer;
  assign enter_sequence = enter_pointer;

  // Readiness for the next cycle, so that cmd_ready can rise as a head
  // lands. The packet bound next is never the one giving up its slot, so the
  // release is left out. A packet can be bound before it has entered, since
  // its entry already holds what the command needs.
  assign bind_pushed = push_valid && write_pointer == bind_pointer;
  assign bind_filled = filled[bind_slot] || (start_valid && start_sequence == bind_pointer)
                       || (arrive_valid && arrive_sequence == bind_pointer);
  assign bind_ready = (write_pointer != bind_pointer || push_valid)
                      && (bind_filled || (bind_pushed ? push_truncated : bind_truncated));

  // Head slots belong to the three oldest packets that still need a head, in
  // turn: slot = sequence mod 3, kept as a count beside the release pointer.
  // A slot is emptied when the datapath has taken the head for the packet's
  // last command.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_slot <= '0;
    end else begin
      release_slot <= release_slot_next;
    end
  end

  assign release_slot_next = release_head ? slot_of(release_slot, 2'd1) : release_slot;

  // A first cell one place past the owners takes the slot that this cycle's
  // release empties, since a short queue often places it in the cycle its
  // predecessor's command issues. The datapath reads the old head in that
  // cycle. The release stays off the slot data select, which is safe because
  // no head arrives for a slot that is still filled.
  assign capture_offset = start_sequence - release_pointer;
  assign capture_owned = start_valid && capture_offset < 6'(HEAD_SLOTS);
  assign capture_behind = start_valid && capture_offset == 6'(HEAD_SLOTS) && filled[release_slot];
  assign head_capture_select = capture_owned || capture_behind || capture_held;
  assign head_capture = capture_owned || ((capture_behind || capture_held) && release_head);
  assign head_capture_slot = capture_held ? release_slot : slot_of(release_slot, capture_offset[1:0]);

  // A first cell that missed the release waits in the writer register for as
  // long as no cell follows it, because with four packets waiting the release
  // often comes one cycle after the cell. No first cell is placed meanwhile,
  // and the waiting packet stays the one just past the owners.
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_waiting <= 1'b0;
    end else begin
      capture_waiting <= (capture_behind || capture_held) && !release_head && !writer_load;
    end
  end

  assign capture_held = capture_waiting && filled[release_slot];

  always_comb begin
    filled_next = filled;
    if (release_head) begin
      filled_next[release_slot] = 1'b0;
    end
    if (head_capture) begin
      filled_next[head_capture_slot] = 1'b1;
    end
    if (head_arrive) begin
      filled_next[head_arrive_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= '0;
    end else begin
      filled <= filled_next;
    end
  end

  // Prefetch the oldest packet whose slot is empty. The packet after them is
  // read early when the oldest has its last command bound, and the cell is
  // dropped on arrival if the slot is still taken. A request for a packet
  // that has not entered is marked early, and it gives way to the rewrite
  // unit's planned writes. The packets still waiting to enter, at most four,
  // are the ones just behind the enter pointer.
  assign oldest_leaving = (bind_pointer == release_pointer && bind_last) || bind_pointer != release_pointer;

  for (genvar k = 0; k <= HEAD_SLOTS; k++) begin : g_target
    logic [5:0] sequence_number;
    logic       entered;

    assign sequence_number = release_pointer + 6'(k);
    assign entered = 6'(sequence_number - enter_pointer) >= 6'd4;
    assign target_sequence_of[k] = sequence_number;
    assign target_entered[k] = entered;
    assign target_needed[k] = packet_count > 6'(k) && !entry_truncated[sequence_number[4:0]]
                              && !(request_valid && request_sequence == sequence_number)
                              && !(read_valid && read_sequence == sequence_number)
                              && !(arrive_valid && arrive_sequence == sequence_number);
  end

  always_comb begin
    target_valid = 1'b0;
    target_sequence = target_sequence_of[HEAD_SLOTS];
    target_early = 1'b0;
    for (int k = HEAD_SLOTS; k >= 0; k--) begin
      if (target_needed[k] && (k == HEAD_SLOTS ? oldest_leaving : !filled[slot_of(release_slot, 2'(k))])) begin
        target_valid = 1'b1;
        target_sequence = target_sequence_of[k];
        target_early = !target_entered[k];
      end
    end
  end

  // one request waits for a port while earlier reads are still on their way
  assign request_load = !request_valid || prefetch_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      read_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      if (request_load) begin
        request_valid <= target_valid;
      end
      read_valid <= request_valid && prefetch_grant;
      arrive_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_sequence <= target_sequence;
      prefetch_early <= target_early;
      prefetch_cell <= entry_head[target_sequence[4:0]];
    end
    if (prefetch_grant) begin
      read_sequence <= request_sequence;
      read_bank <= prefetch_cell[ADDR_BITS-1 -: 2];
    end
    arrive_sequence <= read_sequence;
  end

  assign prefetch_valid = request_valid;
  assign head_read_bank = read_bank;
  assign arrive_offset = arrive_sequence - release_pointer;
  assign head_arrive_slot = slot_of(release_slot, arrive_offset[1:0]);
  assign head_arrive = arrive_valid && arrive_offset < 6'(HEAD_SLOTS) && !filled[head_arrive_slot];

endmodule
