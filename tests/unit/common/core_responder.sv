// Register responder on the core side of the bridge

module core_responder #(
  parameter logic [3:0] ERROR_SLOT = 4'hB
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic [15:0] reg_addr,
  input  logic        reg_write,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  int unsigned max_latency = 6;
  int          fixed_latency = -1;
  int unsigned next_latency;
  int unsigned wait_count;
  bit          busy;
  logic [15:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic [31:0] mem [logic [15:0]];

  // Read a word, with a pattern for words never written
  function automatic logic [31:0] read_word(input logic [15:0] addr);
    if (mem.exists(addr)) begin
      return mem[addr];
    end
    return {addr, ~addr};
  endfunction

  initial begin
    void'($value$plusargs("max_latency=%d", max_latency));
    next_latency = 0;
  end

  // Answer in the request cycle when the drawn latency is zero
  assign reg_done  = (reg_req && !busy && next_latency == 0) || (busy && wait_count == 0);
  assign reg_error = (reg_addr[5:2] == ERROR_SLOT);
  assign reg_rdata = reg_write ? 32'h0 : read_word(reg_addr);

  always @(posedge core_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      // Check the request handshake
      if (reg_req && busy) begin
        $error("core: request while the previous one is open");
      end
      if (busy && (reg_addr != held_addr || reg_write != held_write || reg_wdata != held_wdata)) begin
        $error("core: request payload changed before done");
      end

      // Perform the access
      if (reg_done && reg_write && !reg_error) begin
        mem[reg_addr] = reg_wdata;
      end

      if (reg_req && !busy && next_latency != 0) begin
        busy       <= 1'b1;
        wait_count <= next_latency - 1;
        held_addr  <= reg_addr;
        held_write <= reg_write;
        held_wdata <= reg_wdata;
      end else if (busy && wait_count == 0) begin
        busy <= 1'b0;
      end else if (busy) begin
        wait_count <= wait_count - 1;
      end
    end

    // Draw the next latency, sometimes long
    if (fixed_latency >= 0) begin
      next_latency <= fixed_latency;
    end else if ($urandom_range(0, 7) == 0) begin
      next_latency <= $urandom_range(0, 4 * max_latency);
    end else begin
      next_latency <= $urandom_range(0, max_latency);
    end
  end

endmodule
