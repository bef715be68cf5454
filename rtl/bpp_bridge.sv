// Bus to core bridge

module bpp_bridge (
  input  logic        hclk,
  input  logic        hreset_n,
  input  logic        acc_valid,
  input  logic [15:0] acc_addr,
  input  logic        acc_write,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic        acc_error,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        reg_req,
  output logic [15:0] reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Bus side
  logic        req_toggle;
  logic        ack_sync;
  logic        last_ack;
  logic        core_up;
  logic        pending;
  logic        ack_seen;

  // Core side
  logic        ack_toggle;
  logic        req_sync;
  logic        last_req;
  logic        bus_up;
  logic        busy;
  logic        aborted;
  logic        request_seen;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        unit_clock_enable;
  logic        unit_clk;

  // Synchronize the acknowledge and the core reset into hclk
  bpp_sync #(
    .STAGES     (4),
    .RESET_ASYNC(1'b0)
  ) u_ack_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (ack_toggle),
    .q    (ack_sync)
  );

  bpp_sync #(
    .STAGES     (2),
    .RESET_ASYNC(1'b0)
  ) u_core_up_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (rst_n),
    .q    (core_up)
  );

  assign ack_seen = pending & (ack_sync ^ last_ack);

  // Send requests and collect responses
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      pending    <= 1'b0;
      req_toggle <= 1'b0;
      acc_done   <= 1'b0;
      acc_error  <= 1'b0;
    end else begin
      acc_done <= 1'b0;

      if (!core_up && (acc_valid || pending)) begin
        pending   <= 1'b0;
        acc_done  <= 1'b1;
        acc_error <= 1'b1;
      end else if (acc_valid) begin
        req_toggle <= ~req_toggle;
        pending    <= 1'b1;
      end else if (ack_seen) begin
        pending   <= 1'b0;
        acc_done  <= 1'b1;
        acc_error <= resp_error;
      end
    end
  end

  // Follow the acknowledge whenever no request is out. An acknowledge still in
  // flight from before a bus reset is absorbed here, because the first request
  // after that reset leaves on the second edge after hreset_n rises.
  always_ff @(posedge hclk) begin
    if (!pending || ack_seen) begin
      last_ack <= ack_sync;
    end
  end

  assign acc_rdata = resp_rdata;

  // Synchronize the request and the bus reset into core_clk
  bpp_sync #(
    .STAGES     (4),
    .RESET_ASYNC(1'b0)
  ) u_req_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (req_toggle),
    .q    (req_sync)
  );

  bpp_sync #(
    .STAGES     (2),
    .RESET_ASYNC(1'b0)
  ) u_bus_up_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (hreset_n),
    .q    (bus_up)
  );

  assign request_seen = ~busy & bus_up & (req_sync ^ last_req);

  // Open the core side's unit clock in reset, while a request waits at the
  // synchronizer and until it is served. The busy flag and the last seen
  // request stay on the free clock, as do the synchronizers.
  assign unit_clock_enable = ~rst_n | busy | (req_sync ^ last_req);

  bpp_clock_gate u_unit_gate (
    .clk         (core_clk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // Serve one request at a time
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (request_seen) begin
      busy <= 1'b1;
    end else if (busy && reg_done) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      aborted    <= 1'b0;
      reg_req    <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      reg_req <= request_seen;

      if (request_seen) begin
        aborted <= 1'b0;
      end else if (busy) begin
        if (!bus_up) begin
          aborted <= 1'b1;
        end

        // Answer only a bus side that has stayed out of reset since the request
        if (reg_done) begin
          if (bus_up && !aborted) begin
            ack_toggle <= ~ack_toggle;
          end
        end
      end
    end
  end

  // Follow the request toggle while idle, in reset, or while the bus side is
  // in reset
  always_ff @(posedge core_clk) begin
    if (!rst_n || !busy || !bus_up) begin
      last_req <= req_sync;
    end
  end

  // Capture the request
  always_ff @(posedge unit_clk) begin
    if (request_seen) begin
      reg_addr  <= acc_addr;
      reg_write <= acc_write;
      reg_wdata <= acc_wdata;
    end
  end

  // Hold the response for the bus side
  always_ff @(posedge unit_clk) begin
    if (busy && reg_done) begin
      resp_rdata <= reg_rdata;
      resp_error <= reg_error;
    end
  end

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // core side's unit clock open for every load, from the registers' own conditions
  assert property (@(posedge core_clk) disable iff (!reset_seen) !rst_n |-> unit_clock_enable);
  assert property (@(posedge core_clk) disable iff (!rst_n || !reset_seen)
    request_seen || reg_req || (busy && (!bus_up || reg_done)) |-> unit_clock_enable);

  // core side's unit clock closed while no request waits or runs
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge core_clk) disable iff (!reset_seen)
    rst_n && (!busy && !reg_req && req_sync == last_req) |-> !unit_clock_enable);

endmodule
