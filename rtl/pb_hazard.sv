module pb_hazard
  import pb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // pending writes and their owners: {rewrite, slot[1:0]}
  input  logic [BANKS-1:0][3:0]       queue_valid,
  input  logic [BANKS-1:0][3:0][2:0]  queue_tag,
  input  logic [BANKS-1:0]            writeback_valid,
  input  logic [BANKS-1:0][2:0]       writeback_tag,
  input  logic [1:0]                  writer_stage_valid,
  input  logic [2:0]                  writer_stage_tag,
  input  logic [1:0]                  rewrite_stage_valid,
  input  logic [2:0]                  rewrite_stage_tag,

  // writer packets waiting for their link entries
  output logic [3:0]                  writer_busy,

  // rewrite results that are not yet all in the banks
  input  logic                        open_valid,
  input  logic [ADDR_BITS-1:0]        open_head,
  input  logic [5:0]                  open_sequence,
  input  logic [5:0]                  enter_sequence,
  output logic                        open_room,
  output logic [1:0]                  open_slot,

  // read requests wait for the result they would read
  input  logic [ADDR_BITS-1:0]        request_head,
  output logic                        request_blocked
);

  localparam int SLOTS = 4;

  logic [7:0]                         owner_busy;
  logic [SLOTS-1:0]                   entry_valid;
  logic [SLOTS-1:0][ADDR_BITS-1:0]    entry_head;
  logic [SLOTS-1:0][5:0]              entry_sequence;
  logic [SLOTS-1:0]                   entry_waiting;
  logic [SLOTS-1:0]                   entry_blocks;

  for (genvar o = 0; o < 8; o++) begin : g_owner
    logic [BANKS-1:0][3:0] queued;
    logic [BANKS-1:0]      held;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign held[b] = writeback_valid[b] && writeback_tag[b] == 3'(o);
      for (genvar e = 0; e < 4; e++) begin : g_entry
        assign queued[b][e] = queue_valid[b][e] && queue_tag[b][e] == 3'(o);
      end
    end

    assign owner_busy[o] = |queued || |held || ((|writer_stage_valid) && writer_stage_tag == 3'(o))
                           || ((|rewrite_stage_valid) && rewrite_stage_tag == 3'(o));
  end

  assign writer_busy = owner_busy[3:0];

  // first free slot
  always_comb begin
    open_room = 1'b0;
    open_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!entry_valid[s]) begin
        open_room = 1'b1;
        open_slot = 2'(s);
      end
    end
  end

  // A command can bind to a packet whose link entries are still queued, so
  // its result also stays marked until the packet has entered the packet
  // queue. At most four packets wait to enter.
  for (genvar s = 0; s < SLOTS; s++) begin : g_waiting
    assign entry_waiting[s] = 6'(entry_sequence[s] - enter_sequence) < 6'd4;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_valid && open_slot == 2'(s)) begin
          entry_valid[s] <= 1'b1;
        end else if (!owner_busy[4 + s] && !entry_waiting[s]) begin
          entry_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (open_valid && open_slot == 2'(s)) begin
        entry_head[s] <= open_head;
        entry_sequence[s] <= open_sequence;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign entry_blocks[s] = entry_valid[s] && entry_head[s] == request_head;
  end

  assign request_blocked = |entry_blocks;

endmodule
