module pb_template (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [5:0]   read_index,
  output logic [511:0] read_data,
  input  logic         load_request,
  input  logic [5:0]   load_index,
  input  logic         load_half,
  input  logic [255:0] load_data,
  output logic         load_acknowledge
);

  logic         request_synced;
  logic         request_previous;
  logic         request_start;
  logic         capture_clk;
  logic [5:0]   write_index;
  logic         write_half;
  logic [255:0] write_data;
  logic [2:0]   capture_age;
  logic         write_pending;
  logic         write_now;
  logic [5:0]   address;
  logic         low_enable;
  logic         high_enable;

  // load request crossing, without reset so that a request held across a
  // core reset is not taken for a new rising edge
  pb_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (load_request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request_previous <= 1'b1;
    end else begin
      request_previous <= request_synced;
    end
  end

  assign request_start = request_synced & ~request_previous;

  // held load data, captured once per request
  pb_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (request_start),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_index <= load_index;
    write_half <= load_half;
    write_data <= load_data;
  end

  // an APB reset drops the request and clears the staging registers at one
  // edge, so the capture is written only if the request is still seen high
  // two cycles later
  always_ff @(posedge clk) begin
    if (reset) begin
      capture_age <= '0;
    end else begin
      capture_age <= {capture_age[1:0], request_start};
    end
  end

  // write in the next cycle without a read
  assign write_now = write_pending & ~read_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else if (capture_age[2] && request_synced) begin
      write_pending <= 1'b1;
    end else if (write_now) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_acknowledge <= 1'b0;
    end else if (write_now) begin
      load_acknowledge <= 1'b1;
    end else if (!request_synced) begin
      load_acknowledge <= 1'b0;
    end
  end

  // macro ports, idle during scan shift
  assign address = read_enable ? read_index : write_index;
  assign low_enable = ~scan_en & (read_enable | (write_now & ~write_half));
  assign high_enable = ~scan_en & (read_enable | (write_now & write_half));

  pb_sram_template u_low (
    .clk        (clk),
    .enable     (low_enable),
    .write      (write_now),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[255:0])
  );

  pb_sram_template u_high (
    .clk        (clk),
    .enable     (high_enable),
    .write      (write_now),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data[511:256])
  );

endmodule
