// Register file and table loader

module bpp_control_registers
  import bpp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        half_next,

  input  logic        reg_req,
  input  logic [15:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        enable,
  output logic [4:0]  tap_gain,

  input  logic        idle,
  input  logic [1:0]  bank0_state,
  input  logic [1:0]  bank1_state,
  input  logic        est_busy,
  input  logic        tb_full,
  input  logic        handoff_full,
  input  logic        drop_full,
  input  logic        drop_short,
  input  logic        peak_done,

  output logic        pre_en,
  output logic        pre_we,
  output logic [7:0]  pre_addr,
  output logic [63:0] pre_wdata,
  input  logic [63:0] pre_rdata,

  output logic        phasor_en,
  output logic        phasor_we,
  output logic [7:0]  phasor_addr,
  output logic [63:0] phasor_wdata,
  input  logic [63:0] phasor_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4250_5000 | BIN_LANES;

  // table read latency in core cycles from the request
  localparam logic [3:0] PREAMBLE_WAIT = 4'd4;
  localparam logic [3:0] PHASOR_WAIT   = 4'd9;

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_PREAMBLE,
    LOAD_PHASOR_SLOT,
    LOAD_PHASOR,
    LOAD_WAIT
  } load_state_t;

  load_state_t load_state;
  logic [3:0]  wait_count;
  logic        read_high;
  logic        read_phasor;
  logic [31:0] table_low;

  logic        is_id;
  logic        is_ctrl;
  logic        is_status;
  logic        is_gain;
  logic        is_bursts;
  logic        is_drops;
  logic        is_preamble;
  logic        is_phasor;
  logic        is_table;
  logic        is_register;
  logic        aligned;
  logic        table_open;
  logic        table_word;
  logic [31:0] register_value;
  logic [1:0]  bank0_status;
  logic [1:0]  bank1_status;
  logic [63:0] table_rdata;

  logic [15:0] burst_count;
  logic [15:0] drop_full_count;
  logic [15:0] drop_short_count;

  // address decode
  assign aligned     = (reg_addr[1:0] == 2'd0);
  assign is_id       = aligned & (reg_addr == 16'h0000);
  assign is_ctrl     = aligned & (reg_addr == 16'h0004);
  assign is_status   = aligned & (reg_addr == 16'h0008);
  assign is_gain     = aligned & (reg_addr == 16'h000C);
  assign is_bursts   = aligned & (reg_addr == 16'h0010);
  assign is_drops    = aligned & (reg_addr == 16'h0014);
  assign is_preamble = aligned & (reg_addr[15:11] == 5'b01000);
  assign is_phasor   = aligned & (reg_addr[15:11] == 5'b10000);
  assign is_table    = is_preamble | is_phasor;
  assign is_register = is_id | is_ctrl | is_status | is_gain | is_bursts | is_drops;
  assign table_open  = ~enable & idle;

  // a table write to the low half is only held
  assign table_word = ~reg_write | reg_addr[2];

  // status shows a bank being read as full
  assign bank0_status = (bank0_state == 2'd3) ? 2'd2 : bank0_state;
  assign bank1_status = (bank1_state == 2'd3) ? 2'd2 : bank1_state;

  always_comb begin
    register_value = 32'd0;
    if (is_id) begin
      register_value = ID_VALUE;
    end
    if (is_ctrl) begin
      register_value = {31'd0, enable};
    end
    if (is_status) begin
      register_value = {24'd0, handoff_full, tb_full, est_busy, bank1_status, bank0_status, idle};
    end
    if (is_gain) begin
      register_value = {27'd0, tap_gain};
    end
    if (is_bursts) begin
      register_value = {16'd0, burst_count};
    end
    if (is_drops) begin
      register_value = {drop_short_count, drop_full_count};
    end
  end

  // access sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      reg_done   <= 1'b0;
      reg_rdata  <= 32'd0;
      reg_error  <= 1'b0;
      enable     <= 1'b0;
      tap_gain   <= 5'd24;
      pre_en     <= 1'b0;
      phasor_en  <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      reg_done  <= 1'b0;
      pre_en    <= 1'b0;
      phasor_en <= 1'b0;
      case (load_state)
        LOAD_IDLE: begin
          if (reg_req) begin
            if (is_register) begin
              reg_done  <= 1'b1;
              reg_rdata <= register_value;
              reg_error <= reg_write & ~is_ctrl & ~is_gain;
              if (reg_write && is_ctrl) begin
                enable <= reg_wdata[0];
              end
              if (reg_write && is_gain) begin
                tap_gain <= reg_wdata[4:0];
              end
            end else if (!is_table || !table_open) begin
              reg_done  <= 1'b1;
              reg_rdata <= 32'd0;
              reg_error <= 1'b1;
            end else if (!table_word) begin
              reg_done  <= 1'b1;
              reg_rdata <= 32'd0;
              reg_error <= 1'b0;
            end else if (is_preamble) begin
              pre_en     <= 1'b1;
              wait_count <= PREAMBLE_WAIT;
              load_state <= LOAD_PREAMBLE;
            end else begin
              load_state <= LOAD_PHASOR_SLOT;
            end
          end
        end
        LOAD_PREAMBLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            load_state <= LOAD_WAIT;
          end
        end
        LOAD_PHASOR_SLOT: begin
          if (!half_next) begin
            phasor_en  <= 1'b1;
            wait_count <= PHASOR_WAIT;
            load_state <= LOAD_PHASOR;
          end
        end
        LOAD_PHASOR: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd1) begin
            load_state <= LOAD_WAIT;
          end
        end
        default: begin
          reg_done   <= 1'b1;
          reg_rdata  <= read_high ? table_rdata[63:32] : table_rdata[31:0];
          reg_error  <= 1'b0;
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  // table word, low half held until the high half
  always_ff @(posedge clk) begin
    if (load_state == LOAD_IDLE && reg_req && is_table && table_open && !table_word) begin
      table_low <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (load_state == LOAD_IDLE && reg_req) begin
      read_high    <= reg_addr[2];
      read_phasor  <= is_phasor;
      pre_we       <= reg_write;
      pre_addr     <= reg_addr[10:3];
      pre_wdata    <= {reg_wdata, table_low};
      phasor_we    <= reg_write;
      phasor_addr  <= reg_addr[10:3];
      phasor_wdata <= {reg_wdata, table_low};
    end
  end

  assign table_rdata = read_phasor ? phasor_rdata : pre_rdata;

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_count      <= 16'd0;
      drop_full_count  <= 16'd0;
      drop_short_count <= 16'd0;
    end else begin
      if (peak_done) begin
        burst_count <= burst_count + 16'd1;
      end
      if (drop_full) begin
        drop_full_count <= drop_full_count + 16'd1;
      end
      if (drop_short) begin
        drop_short_count <= drop_short_count + 16'd1;
      end
    end
  end

endmodule
