// Bridge unit testbench

`timescale 1ps / 1fs

module tb_bridge;

  localparam realtime CORE_PERIOD = 740.7;
  localparam realtime HCLK_PERIOD = 4000.0;
  localparam realtime DRIVE_DELAY = 100.0;
  localparam int      TIMEOUT_CYCLES    = 200;
  localparam int      TRIAL_OFFSETS     = 80;
  localparam int      TRIAL_LATENCIES[3] = '{0, 3, 40};

  typedef enum int {
    RESET_CORE,
    RESET_BUS,
    RESET_BOTH
  } reset_kind_t;

  typedef struct {
    int          id;
    logic        write;
    logic [15:0] addr;
    logic [31:0] wdata;
    realtime     issued;
    bit          performed;
    bit          error;
    logic [31:0] rdata;
    bit          abandoned;
  } access_t;

  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        test_mode = 1'b0;
  logic        reset_phase_n;
  logic        reset_block_n;
  logic        hreset_n;
  logic [1:0]  phase;

  logic        acc_valid = 1'b0;
  logic [15:0] acc_addr = '0;
  logic        acc_write = 1'b0;
  logic [31:0] acc_wdata = '0;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic        acc_error;

  logic        reg_req;
  logic [15:0] reg_addr;
  logic        reg_write;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic [31:0] reg_rdata;
  logic        reg_error;

  access_t     open_list[$];
  int          next_id = 0;
  int          core_reset_cycles = 4;
  int          bus_reset_cycles = 2;
  bit          checking = 1'b0;
  bit          block_was_up = 1'b0;
  int          failures = 0;
  int          okay_count = 0;
  int          error_count = 0;
  int          dropped_count = 0;
  int          performed_count = 0;
  realtime     core_down_time = -1.0e9;
  bit          waiting = 1'b0;
  bit          done_seen = 1'b0;
  bit          done_error;
  logic [31:0] done_rdata;

  // Clocks, hclk at a random phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #($urandom_range(0, 3999) * 1.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  bpp_clocks u_clocks (
    .core_clk     (core_clk),
    .reset_phase_n(reset_phase_n),
    .tap_clock_on (reset_block_n),
    .test_mode    (test_mode),
    .half_clk     (),
    .quarter_clk  (),
    .tap_clk      (),
    .phase        (phase),
    .half_next    (),
    .half_now     (),
    .quarter_next (),
    .quarter_now  ()
  );

  bpp_resets u_resets (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .phase        (phase),
    .reset_phase_n(reset_phase_n),
    .reset_block_n(reset_block_n),
    .hreset_n     (hreset_n)
  );

  bpp_bridge dut (
    .hclk     (hclk),
    .hreset_n (hreset_n),
    .acc_valid(acc_valid),
    .acc_addr (acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_done (acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error),
    .core_clk (core_clk),
    .rst_n    (reset_block_n),
    .test_mode(test_mode),
    .reg_req  (reg_req),
    .reg_addr (reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_done (reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );


  // Free-running copy of the bridge, its gate opened by test_mode, on the same inputs
  logic        ref_acc_done;
  logic [31:0] ref_acc_rdata;
  logic        ref_acc_error;
  logic        ref_reg_req;
  logic [15:0] ref_reg_addr;
  logic        ref_reg_write;
  logic [31:0] ref_reg_wdata;

  bpp_bridge ref_bridge (
    .hclk     (hclk),
    .hreset_n (hreset_n),
    .acc_valid(acc_valid),
    .acc_addr (acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_done (ref_acc_done),
    .acc_rdata(ref_acc_rdata),
    .acc_error(ref_acc_error),
    .core_clk (core_clk),
    .rst_n    (reset_block_n),
    .test_mode(1'b1),
    .reg_req  (ref_reg_req),
    .reg_addr (ref_reg_addr),
    .reg_write(ref_reg_write),
    .reg_wdata(ref_reg_wdata),
    .reg_done (reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  // Compare the copies at every edge of either clock once both resets have
  // acted, as both start from random states. Registers without a reset are
  // compared from their first load after that. The synchronizer model resolves each
  // copy at random, so the copies are compared only with the RTL synchronizer.
`ifdef SYNC_MODEL
  localparam bit COMPARE_COPIES = 1'b0;
`else
  localparam bit COMPARE_COPIES = 1'b1;
`endif

  bit core_reset_seen = 1'b0;
  bit bus_reset_seen = 1'b0;
  bit request_loaded = 1'b0;
  bit response_loaded = 1'b0;
  int mismatches = 0;
  int bridge_open = 0;
  int core_edges = 0;

  always @(posedge core_clk) begin
    if (!reset_block_n) begin
      core_reset_seen <= 1'b1;
    end
    if (core_reset_seen && reg_req) begin
      request_loaded <= 1'b1;
    end
    if (core_reset_seen && dut.busy && reg_done) begin
      response_loaded <= 1'b1;
    end
    core_edges++;
    bridge_open += int'(dut.unit_clock_enable);
  end

  always @(posedge hclk) begin
    if (!hreset_n) begin
      bus_reset_seen <= 1'b1;
    end
  end

  task automatic compare(input string name, input logic [31:0] gated, input logic [31:0] free);
    if (gated !== free) begin
      mismatches++;
      if (mismatches <= 10) begin
        $error("%0t: %s is %h on the gated copy and %h on the free one", $realtime, name, gated, free);
      end
    end
  endtask

  always @(posedge core_clk or posedge hclk) begin
    if (COMPARE_COPIES && core_reset_seen && bus_reset_seen) begin
      compare("acc_done", 32'(acc_done), 32'(ref_acc_done));
      compare("acc_error", 32'(acc_error), 32'(ref_acc_error));
      compare("reg_req", 32'(reg_req), 32'(ref_reg_req));
      if (request_loaded) begin
        compare("reg_addr", 32'(reg_addr), 32'(ref_reg_addr));
        compare("reg_write", 32'(reg_write), 32'(ref_reg_write));
        compare("reg_wdata", reg_wdata, ref_reg_wdata);
      end
      if (response_loaded) begin
        compare("acc_rdata", acc_rdata, ref_acc_rdata);
      end
    end
  end

  core_responder u_core (
    .core_clk (core_clk),
    .rst_n    (reset_block_n),
    .reg_req  (reg_req),
    .reg_addr (reg_addr),
    .reg_write(reg_write),
    .reg_wdata(reg_wdata),
    .reg_done (reg_done),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $realtime, message);
    failures++;
  endtask

  // Note when the core side was last in reset
  always @(posedge core_clk) begin
    if (!reset_block_n) begin
      core_down_time = $realtime;
    end
    if (checking && !reset_block_n && !block_was_up && reg_req) begin
      fail("request on the core side during its reset");
    end
    block_was_up = reset_block_n;
  end

  // Match every access the core performs to an open one, in order
  always @(posedge core_clk) begin
    int index;
    bit twice;
    if (checking && reset_block_n && reg_done) begin
      index = -1;
      twice = 1'b0;
      for (int i = 0; i < open_list.size(); i++) begin
        if (open_list[i].addr == reg_addr && open_list[i].write == reg_write
            && open_list[i].wdata == reg_wdata) begin
          if (open_list[i].performed) begin
            twice = 1'b1;
          end else if (index < 0) begin
            index = i;
          end
        end
      end
      if (index < 0 && twice) begin
        fail($sformatf("access performed twice: addr %h write %0d", reg_addr, reg_write));
      end else if (index < 0) begin
        fail($sformatf("core performed an access that is not open: addr %h write %0d",
                       reg_addr, reg_write));
      end else begin
        for (int i = 0; i < index; i++) begin
          if (!open_list[0].abandoned && !open_list[0].performed) begin
            fail($sformatf("access %0d skipped", open_list[0].id));
          end
          void'(open_list.pop_front());
        end
        open_list[0].performed = 1'b1;
        open_list[0].error     = reg_error;
        open_list[0].rdata     = reg_rdata;
        performed_count++;
      end
    end
  end

  // Check that the handshakes are known out of reset
  always @(posedge hclk) begin
    if (checking && hreset_n && $isunknown(acc_done)) begin
      fail("acc_done unknown");
    end
  end

  always @(posedge core_clk) begin
    if (checking && reset_block_n && block_was_up && $isunknown(reg_req)) begin
      fail("reg_req unknown");
    end
  end

  // Collect responses on the bus side
  always @(posedge hclk) begin
    if (checking && hreset_n && acc_done) begin
      if (!waiting) begin
        fail("done with no access open");
      end
      done_seen  = 1'b1;
      done_error = acc_error;
      done_rdata = acc_rdata;
    end
  end

  // Mark the open access abandoned when its bus side is reset
  always @(negedge hreset_n) begin
    if (open_list.size() > 0) begin
      open_list[open_list.size() - 1].abandoned = 1'b1;
    end
  end

  // Check the response of the newest open access
  task automatic close_access(input bit error, input logic [31:0] rdata);
    access_t current;
    bit      core_reset;
    current    = open_list[open_list.size() - 1];
    core_reset = core_down_time >= current.issued - 5.0 * HCLK_PERIOD;
    if (!error) begin
      okay_count++;
      if (!current.performed) begin
        fail($sformatf("access %0d OKAY but never performed", current.id));
      end else if (current.error) begin
        fail($sformatf("access %0d OKAY but the core gave ERROR", current.id));
      end else if (!current.write && rdata !== current.rdata) begin
        fail($sformatf("access %0d read %h, core gave %h", current.id, rdata, current.rdata));
      end
    end else begin
      error_count++;
      if (!core_reset && !(current.performed && current.error)) begin
        fail($sformatf("access %0d ERROR with no cause", current.id));
      end
    end
    open_list.delete();
  endtask

  // Issue one access the way the bus slave does, and wait for its end
  task automatic run_access(input logic write, input logic [15:0] addr, output bit completed,
                            output bit error);
    access_t entry;
    int      cycles;
    while (!hreset_n) begin
      @(posedge hclk);
    end
    #(DRIVE_DELAY);
    entry.id        = next_id++;
    entry.write     = write;
    entry.addr      = addr;
    entry.wdata     = {entry.id[15:0], 16'($urandom())};
    entry.issued    = $realtime;
    entry.performed = 1'b0;
    entry.abandoned = 1'b0;
    open_list.push_back(entry);
    acc_valid = 1'b1;
    acc_addr  = addr;
    acc_write = write;
    acc_wdata = entry.wdata;
    waiting   = 1'b1;
    done_seen = 1'b0;
    @(posedge hclk);
    #(DRIVE_DELAY);
    acc_valid = 1'b0;
    completed = 1'b0;
    error     = 1'b0;
    cycles    = 0;
    while (!completed && hreset_n && cycles < TIMEOUT_CYCLES) begin
      @(posedge hclk);
      #(DRIVE_DELAY);
      cycles++;
      if (done_seen) begin
        completed = 1'b1;
        error     = done_error;
        close_access(done_error, done_rdata);
      end
    end
    if (!completed && hreset_n) begin
      fail($sformatf("access %0d timed out", entry.id));
    end
    if (!completed) begin
      dropped_count++;
    end
    waiting = 1'b0;
  endtask

  // Pick an address from a small set, so that reads find earlier writes
  function automatic logic [15:0] pick_addr();
    return {4'($urandom_range(0, 15)), 6'h00, 4'($urandom_range(0, 15)), 2'b00};
  endfunction

  task automatic random_access(output bit completed, output bit error);
    run_access(1'($urandom()), pick_addr(), completed, error);
  endtask

  task automatic fire_reset(input reset_kind_t kind);
    fork
      if (kind != RESET_BUS) begin
        core_rst_n = 1'b0;
        #(core_reset_cycles * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
      if (kind != RESET_CORE) begin
        hresetn = 1'b0;
        repeat (bus_reset_cycles) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join
  endtask

  // Run accesses until one is OKAY
  task automatic recover();
    bit completed;
    bit error;
    int tries;
    tries = 0;
    do begin
      random_access(completed, error);
      tries++;
    end while ((!completed || error) && tries < 40);
    if (!completed || error) begin
      fail("no OKAY access after reset");
    end
  endtask

  // Fire a reset at a given delay into an access, then access in the first cycle after it
  task automatic reset_trial(input reset_kind_t kind, input realtime offset);
    bit completed;
    bit error;
    fork
      random_access(completed, error);
      begin
        @(posedge acc_valid);
        #(offset);
        fire_reset(kind);
      end
    join
    random_access(completed, error);
    recover();
  endtask

  initial begin
    bit          completed;
    bit          error;
    reset_kind_t kind;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("bus_reset_cycles=%d", bus_reset_cycles));

    // Leave a random start state through both resets at their minimum lengths
    $display("tb_bridge: core reset %0d core cycles, bus reset %0d hclk cycles",
             core_reset_cycles, bus_reset_cycles);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    #(CORE_PERIOD * 3.3);
    checking = 1'b1;
    fire_reset(RESET_BOTH);
    recover();

    // Traffic with no reset
    $display("tb_bridge: 300 accesses");
    repeat (300) begin
      random_access(completed, error);
      repeat ($urandom_range(0, 2)) @(posedge hclk);
    end

    // Each reset at every core cycle of an access, with short and long core latencies
    for (int k = 0; k < 3; k++) begin
      kind = reset_kind_t'(k);
      foreach (TRIAL_LATENCIES[l]) begin
        $display("tb_bridge: %s reset at offsets 0 to %0d core cycles, core latency %0d",
                 kind.name(), TRIAL_OFFSETS - 1, TRIAL_LATENCIES[l]);
        u_core.fixed_latency = TRIAL_LATENCIES[l];
        for (int offset = 0; offset < TRIAL_OFFSETS; offset++) begin
          reset_trial(kind, offset * CORE_PERIOD + $urandom_range(0, 700) * 1.0);
        end
      end
    end
    u_core.fixed_latency = -1;

    $display("tb_bridge: %0d OKAY, %0d ERROR, %0d dropped by reset, %0d performed",
             okay_count, error_count, dropped_count, performed_count);
    if (COMPARE_COPIES) begin
      $display("tb_bridge: bridge core side clock open at %0d of %0d core edges", bridge_open, core_edges);
      $display("tb_bridge: %0d differences between the gated and the free-running copies", mismatches);
    end else begin
      $display("tb_bridge: gated and free-running copies not compared with the synchronizer model");
    end
    failures += mismatches;
    if (failures == 0 && okay_count > 300) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(1_000_000_000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
