// AHB-Lite slave

module bpp_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        acc_valid,
  output logic [15:0] acc_addr,
  output logic        acc_write,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        acc_error
);

  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CTRL     = 16'h0004;
  localparam logic [15:0] ADDR_STATUS   = 16'h0008;
  localparam logic [15:0] ADDR_TAP_GAIN = 16'h000C;
  localparam logic [15:0] ADDR_BURSTS   = 16'h0010;
  localparam logic [15:0] ADDR_DROPS    = 16'h0014;
  localparam logic [4:0]  PAGE_PREAMBLE = 5'b01000;
  localparam logic [4:0]  PAGE_PHASOR   = 5'b10000;
  localparam logic [2:0]  SIZE_WORD     = 3'b010;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WDATA,
    STATE_BRIDGE,
    STATE_ERROR
  } state_t;

  state_t state;
  logic   address_valid;
  logic   mapped;
  logic   writable;
  logic   address_error;
  logic   unit_clock_enable;
  logic   unit_clk;

  // Decode the address phase
  assign address_valid = hsel & hready & htrans[1];

  always_comb begin
    unique case (haddr)
      ADDR_CTRL, ADDR_TAP_GAIN: begin
        mapped   = 1'b1;
        writable = 1'b1;
      end
      ADDR_ID, ADDR_STATUS, ADDR_BURSTS, ADDR_DROPS: begin
        mapped   = 1'b1;
        writable = 1'b0;
      end
      default: begin
        mapped   = (haddr[15:11] == PAGE_PREAMBLE) | (haddr[15:11] == PAGE_PHASOR);
        writable = 1'b1;
      end
    endcase
  end

  assign address_error = ~mapped
                       | (haddr[1:0] != 2'b00)
                       | (hsize != SIZE_WORD)
                       | (hwrite & ~writable);

  // Open the unit clock in reset, for a transfer until its response, and
  // for the return of the response to OKAY. The state and the response stay
  // on the free clock.
  assign unit_clock_enable = ~hresetn | address_valid | (state != STATE_IDLE) | hresp;

  bpp_clock_gate u_unit_gate (
    .clk         (hclk),
    .enable      (unit_clock_enable),
    .test_enable (test_mode),
    .gclk        (unit_clk)
  );

  // Capture the transfer
  always_ff @(posedge unit_clk) begin
    if (address_valid) begin
      acc_addr  <= haddr;
      acc_write <= hwrite;
    end
  end

  // Run the data phase
  // The bus reset is sampled here as a synchronous input, as AHB releases it
  // on a clock edge, so a transfer in the first cycle after it rises is taken.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hresp <= 1'b0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (address_valid && address_error) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (address_valid) begin
            state <= STATE_WDATA;
            hresp <= 1'b0;
          end else begin
            hresp <= 1'b0;
          end
        end

        STATE_WDATA: begin
          state <= STATE_BRIDGE;
        end

        STATE_BRIDGE: begin
          if (acc_done) begin
            state <= acc_error ? STATE_ERROR : STATE_IDLE;
            hresp <= acc_error;
          end
        end

        STATE_ERROR: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge unit_clk) begin
    acc_valid <= 1'b0;

    if (!hresetn) begin
      hreadyout <= 1'b1;
      hrdata    <= '0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          hreadyout <= ~address_valid;
        end

        STATE_WDATA: begin
          acc_valid <= 1'b1;
          if (acc_write) begin
            acc_wdata <= hwdata;
          end
        end

        STATE_BRIDGE: begin
          if (acc_done) begin
            hreadyout <= ~acc_error;
            if (!acc_write && !acc_error) begin
              hrdata <= acc_rdata;
            end
          end
        end

        STATE_ERROR: begin
          hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // Hold the checks off until this domain's reset has been seen, because the
  // simulation may start from a random state. Only the checks read the flag.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      reset_seen <= 1'b1;
    end
  end

  // unit clock open for every load, from the registers' own conditions
  assert property (@(posedge hclk) disable iff (!reset_seen) !hresetn |-> unit_clock_enable);
  assert property (@(posedge hclk) disable iff (!hresetn || !reset_seen)
    address_valid || acc_valid != (state == STATE_WDATA) || state == STATE_WDATA
    || (state == STATE_BRIDGE && acc_done) || state == STATE_ERROR
    || (state == STATE_IDLE && hreadyout != ~address_valid) |-> unit_clock_enable);

  // unit clock closed between transfers
  // The reset is sampled with the rest, because disable iff would see
  // its new value at the release edge, against an enable sampled in reset.
  assert property (@(posedge hclk) disable iff (!reset_seen)
    hresetn && (state == STATE_IDLE && !address_valid && hreadyout && !hresp && !acc_valid) |-> !unit_clock_enable);

endmodule
