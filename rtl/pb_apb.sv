module pb_apb (
  input  logic         apb_clk,
  input  logic         reset,
  input  logic         open,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,
  input  logic [2:0]   flags,
  input  logic         core_reset,
  output logic         request,
  output logic [1:0]   request_kind,
  output logic [2:0]   request_bits,
  input  logic         acknowledge,
  input  logic [25:0]  snapshot,
  output logic         load_request,
  output logic [5:0]   load_index,
  output logic         load_half,
  output logic [255:0] load_data,
  input  logic         load_acknowledge
);

  typedef enum logic [3:0] {
    REGISTER_STATUS,
    REGISTER_IRQ_ENABLE,
    REGISTER_CLEAR,
    REGISTER_INJECT,
    REGISTER_FIRST,
    REGISTER_COUNTS,
    REGISTER_TEMPLATE_DATA,
    REGISTER_TEMPLATE_LOAD,
    REGISTER_NONE
  } register_t;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_START,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  localparam logic [1:0] KIND_CLEAR = 2'd0;
  localparam logic [1:0] KIND_INJECT = 2'd1;
  localparam logic [1:0] KIND_SNAPSHOT = 2'd2;
  localparam logic [4:0] RESET_SEEN_AGE = 5'd8;
  localparam logic [4:0] TIMEOUT_AGE = 5'd31;

  logic [2:0]  flags_synced;
  logic        core_reset_synced;
  logic        acknowledge_synced;
  logic        load_acknowledge_synced;
  logic [9:0]  word_address;
  logic        aligned;
  logic [2:0]  staging_word;
  register_t   decoded;
  register_t   selected;
  logic [2:0]  selected_word;
  logic        selected_write;
  logic        transfer_end;
  logic        core_side;
  logic        wrong_direction;
  logic        channel_acknowledge;
  logic        decoded_channel_busy;
  logic        stale;
  logic        open_previous;
  logic        refused;
  logic        abandoned;
  logic [4:0]  request_age;
  state_t      state;
  logic [2:0]  irq_enable;
  logic [31:0] staging [8];
  logic [31:0] local_read_data;
  logic [31:0] snapshot_read_data;

  // crossings from the core, without reset so that they always show its present state
  pb_sync #(.WIDTH(3)) u_flags_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (flags),
    .q     (flags_synced)
  );

  pb_sync u_core_reset_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (core_reset),
    .q     (core_reset_synced)
  );

  pb_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  pb_sync u_load_acknowledge_sync (
    .clk   (apb_clk),
    .reset (1'b0),
    .d     (load_acknowledge),
    .q     (load_acknowledge_synced)
  );

  // address decode
  assign word_address = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign staging_word = apb_paddr[4:2];

  always_comb begin
    decoded = REGISTER_NONE;
    if (aligned) begin
      case (word_address)
        10'h000: decoded = REGISTER_STATUS;
        10'h001: decoded = REGISTER_IRQ_ENABLE;
        10'h002: decoded = REGISTER_CLEAR;
        10'h003: decoded = REGISTER_INJECT;
        10'h004: decoded = REGISTER_FIRST;
        10'h005: decoded = REGISTER_COUNTS;
        10'h008: decoded = REGISTER_TEMPLATE_DATA;
        10'h009: decoded = REGISTER_TEMPLATE_DATA;
        10'h00A: decoded = REGISTER_TEMPLATE_DATA;
        10'h00B: decoded = REGISTER_TEMPLATE_DATA;
        10'h00C: decoded = REGISTER_TEMPLATE_DATA;
        10'h00D: decoded = REGISTER_TEMPLATE_DATA;
        10'h00E: decoded = REGISTER_TEMPLATE_DATA;
        10'h00F: decoded = REGISTER_TEMPLATE_DATA;
        10'h010: decoded = REGISTER_TEMPLATE_LOAD;
        default: decoded = REGISTER_NONE;
      endcase
    end
  end

  assign core_side = decoded == REGISTER_CLEAR
                  || decoded == REGISTER_INJECT
                  || decoded == REGISTER_FIRST
                  || decoded == REGISTER_COUNTS
                  || decoded == REGISTER_TEMPLATE_LOAD;

  // reads of write-only and writes of read-only core-side registers reach nothing
  assign wrong_direction = apb_pwrite ? (decoded == REGISTER_FIRST || decoded == REGISTER_COUNTS)
                                      : (decoded == REGISTER_CLEAR || decoded == REGISTER_INJECT
                                         || decoded == REGISTER_TEMPLATE_LOAD);

  always_comb begin
    case (decoded)
      REGISTER_STATUS: local_read_data = {28'd0, core_reset_synced, flags_synced};
      REGISTER_IRQ_ENABLE: local_read_data = {29'd0, irq_enable};
      REGISTER_TEMPLATE_DATA: local_read_data = staging[staging_word];
      default: local_read_data = '0;
    endcase
  end

  // handshake channel of the register, a previous handshake must have ended
  assign decoded_channel_busy = decoded == REGISTER_TEMPLATE_LOAD ? load_acknowledge_synced
                                                                  : acknowledge_synced;
  assign channel_acknowledge = selected == REGISTER_TEMPLATE_LOAD ? load_acknowledge_synced
                                                                  : acknowledge_synced;

  assign snapshot_read_data = selected == REGISTER_FIRST ? {30'd0, snapshot[25:24]} : {8'd0, snapshot[23:0]};

  // a request that meets the core in reset is never acted on, and the wait
  // ends with pslverr. a core reset seen after eight cycles of request came
  // after the request arrived, so nothing done before it survives. a reset too
  // short for the synchroniser ends the wait after 32 cycles instead, where a
  // normal handshake takes under five
  always_ff @(posedge apb_clk) begin
    if (reset || state != STATE_WAIT) begin
      request_age <= '0;
    end else if (request_age != TIMEOUT_AGE) begin
      request_age <= request_age + 5'd1;
    end
  end

  assign abandoned = (core_reset_synced && request_age >= RESET_SEEN_AGE) || request_age == TIMEOUT_AGE;

  // A transfer selected on the first closed edge may have been set up or
  // taken before apb_rst_n asserted, with its response hidden by the
  // forced-low apb_pready. It gets pslverr once the unit is open again, and
  // the mark holds until it ends at the port. The unit's own state cannot
  // tell this, because at power-up it is undefined.
  always_ff @(posedge apb_clk) begin
    open_previous <= open;
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_psel || (apb_penable && apb_pready && open)) begin
      stale <= 1'b0;
    end else if (open_previous && !open) begin
      stale <= 1'b1;
    end
  end

  assign refused = decoded == REGISTER_NONE || stale || (core_side && core_reset_synced);

  // access state
  always_ff @(posedge apb_clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      request <= 1'b0;
      load_request <= 1'b0;
      selected <= REGISTER_NONE;
      selected_write <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (apb_psel && open) begin
            selected <= decoded;
            selected_write <= apb_pwrite;
            if (refused) begin
              selected <= REGISTER_NONE;
              state <= STATE_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (core_side && !wrong_direction && decoded_channel_busy) begin
              state <= STATE_START;
            end else if (core_side && !wrong_direction) begin
              state <= STATE_WAIT;
              request <= decoded != REGISTER_TEMPLATE_LOAD;
              load_request <= decoded == REGISTER_TEMPLATE_LOAD;
            end else begin
              state <= STATE_RESPOND;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b0;
              apb_prdata <= apb_pwrite ? '0 : local_read_data;
            end
          end
        end

        STATE_START: begin
          if (core_reset_synced) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!channel_acknowledge) begin
            state <= STATE_WAIT;
            request <= selected != REGISTER_TEMPLATE_LOAD;
            load_request <= selected == REGISTER_TEMPLATE_LOAD;
          end
        end

        STATE_WAIT: begin
          if (abandoned) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            request <= 1'b0;
            load_request <= 1'b0;
          end else if (channel_acknowledge) begin
            state <= STATE_RESPOND;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b0;
            apb_prdata <= selected_write ? '0 : snapshot_read_data;
            request <= 1'b0;
            load_request <= 1'b0;
          end
        end

        STATE_RESPOND: begin
          state <= STATE_IDLE;
          apb_pready <= 1'b0;
          apb_pslverr <= 1'b0;
        end
      endcase

      // no request before the reset has reached this unit, whatever its
      // power-up state
      if (!open) begin
        request <= 1'b0;
        load_request <= 1'b0;
      end
    end
  end

  // local register writes, at the end of the transfer
  assign transfer_end = apb_psel & apb_penable & apb_pready;

  always_ff @(posedge apb_clk) begin
    if (state == STATE_IDLE && apb_psel) begin
      selected_word <= staging_word;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      irq_enable <= '0;
    end else if (transfer_end && selected_write && selected == REGISTER_IRQ_ENABLE) begin
      irq_enable <= apb_pwdata[2:0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_staging
    always_ff @(posedge apb_clk) begin
      if (reset) begin
        staging[k] <= '0;
      end else if (transfer_end && selected_write && selected == REGISTER_TEMPLATE_DATA
                   && selected_word == 3'(k)) begin
        staging[k] <= apb_pwdata;
      end
    end
  end

  // held request fields, stable while a request is high
  always_ff @(posedge apb_clk) begin
    if (state == STATE_IDLE && apb_psel && core_side && !refused) begin
      request_bits <= apb_pwdata[2:0];
      load_index <= apb_pwdata[5:0];
      load_half <= apb_pwdata[8];
      case (decoded)
        REGISTER_CLEAR: request_kind <= KIND_CLEAR;
        REGISTER_INJECT: request_kind <= KIND_INJECT;
        default: request_kind <= KIND_SNAPSHOT;
      endcase
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_load_data
    assign load_data[32*k +: 32] = staging[k];
  end

  always_ff @(posedge apb_clk) begin
    if (reset) begin
      irq <= 1'b0;
    end else begin
      irq <= |(flags_synced & irq_enable);
    end
  end

endmodule
