// AHB slave unit testbench

`timescale 1ps / 1fs

module tb_ahb;

  localparam realtime CORE_PERIOD  = 740.7;
  localparam realtime HCLK_PERIOD  = 4000.0;
  localparam realtime DRIVE_DELAY  = 1000.0;
  localparam realtime SAMPLE_DELAY = 2500.0;
  localparam int      TRIAL_OFFSETS = 80;
  localparam int      TRIAL_LATENCIES[3] = '{0, 3, 40};
  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  typedef enum int {
    TARGET_NONE,
    TARGET_OURS,
    TARGET_OTHER
  } target_t;

  typedef enum int {
    RESET_CORE,
    RESET_BUS,
    RESET_BOTH
  } reset_kind_t;

  typedef struct packed {
    target_t     target;
    logic        hsel;
    logic [1:0]  htrans;
    logic [15:0] haddr;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    bit          decode_error;
    int          cycles;
    bit          first_error;
  } transfer_t;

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
  logic        core_rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        test_mode = 1'b0;
  logic        reset_phase_n;
  logic        reset_block_n;
  logic        hreset_n;
  logic [1:0]  phase;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  logic        acc_valid;
  logic [15:0] acc_addr;
  logic        acc_write;
  logic [31:0] acc_wdata;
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

  target_t     owner = TARGET_NONE;
  int          other_wait = 0;
  transfer_t   address_phase;
  transfer_t   data_phase;
  logic        seen_hready;
  logic        seen_hresp;
  logic [31:0] seen_hrdata;
  access_t     open_list[$];
  int          next_id = 0;
  bit          checking = 1'b0;
  bit          force_good = 1'b0;
  bit          block_was_up = 1'b0;
  realtime     core_down_time = -1.0e9;
  int          failures = 0;
  int          okay_count = 0;
  int          core_error_count = 0;
  int          decode_error_count = 0;
  int          idle_count = 0;
  int          other_count = 0;
  int          held_count = 0;
  int          abandoned_count = 0;
  int          cancel_count = 0;
  int          core_reset_cycles = 4;
  int          bus_reset_cycles = 2;
  event        good_taken;

  // Clocks, hclk at a random phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #($urandom_range(0, 3999) * 1.0);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // Route the ready of the slave in the data phase
  assign hready = (owner == TARGET_OURS)  ? hreadyout :
                  (owner == TARGET_OTHER) ? (other_wait == 0) :
                  1'b1;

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

  bpp_ahb dut (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .test_mode(test_mode),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hresp    (hresp),
    .hrdata   (hrdata),
    .acc_valid(acc_valid),
    .acc_addr (acc_addr),
    .acc_write(acc_write),
    .acc_wdata(acc_wdata),
    .acc_done (acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  bpp_bridge u_bridge (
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


  // Free-running copy of the slave, its gate opened by test_mode, on the same inputs
  logic        ref_hreadyout;
  logic        ref_hresp;
  logic [31:0] ref_hrdata;
  logic        ref_acc_valid;
  logic [15:0] ref_acc_addr;
  logic        ref_acc_write;
  logic [31:0] ref_acc_wdata;

  bpp_ahb ref_ahb (
    .hclk     (hclk),
    .hresetn  (hresetn),
    .test_mode(1'b1),
    .hsel     (hsel),
    .haddr    (haddr),
    .htrans   (htrans),
    .hwrite   (hwrite),
    .hsize    (hsize),
    .hwdata   (hwdata),
    .hready   (hready),
    .hreadyout(ref_hreadyout),
    .hresp    (ref_hresp),
    .hrdata   (ref_hrdata),
    .acc_valid(ref_acc_valid),
    .acc_addr (ref_acc_addr),
    .acc_write(ref_acc_write),
    .acc_wdata(ref_acc_wdata),
    .acc_done (acc_done),
    .acc_rdata(acc_rdata),
    .acc_error(acc_error)
  );

  bit address_loaded = 1'b0;
  bit wdata_loaded = 1'b0;
  bit ahb_reset_seen = 1'b0;
  int ahb_open = 0;
  int bus_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      ahb_reset_seen <= 1'b1;
    end
    if (ahb_reset_seen && acc_valid) begin
      address_loaded <= 1'b1;
    end
    if (ahb_reset_seen && acc_valid && acc_write) begin
      wdata_loaded <= 1'b1;
    end
    bus_edges++;
    ahb_open += int'(dut.unit_clock_enable);
  end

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
    if (core_reset_seen && u_bridge.busy && reg_done) begin
      response_loaded <= 1'b1;
    end
    core_edges++;
    bridge_open += int'(u_bridge.unit_clock_enable);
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
      if (ahb_reset_seen) begin
        compare("hreadyout", 32'(hreadyout), 32'(ref_hreadyout));
        compare("hresp", 32'(hresp), 32'(ref_hresp));
        compare("hrdata", hrdata, ref_hrdata);
        compare("acc_valid", 32'(acc_valid), 32'(ref_acc_valid));
      end
      if (address_loaded) begin
        compare("acc_addr", 32'(acc_addr), 32'(ref_acc_addr));
        compare("acc_write", 32'(acc_write), 32'(ref_acc_write));
      end
      if (wdata_loaded) begin
        compare("acc_wdata", acc_wdata, ref_acc_wdata);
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

  ahb_monitor u_monitor (
    .hclk     (hclk),
    .hresetn  (hresetn && checking),
    .hsel     (hsel),
    .htrans   (htrans),
    .hready   (hready),
    .hreadyout(hreadyout),
    .hresp    (hresp)
  );

  task automatic fail(input string message);
    $error("%0t: %s", $realtime, message);
    failures++;
  endtask

  // Decode the register map independently of the slave
  function automatic bit decode_error(input logic [15:0] addr, input logic write,
                                      input logic [2:0] size);
    bit mapped;
    bit writable;
    mapped   = addr inside {16'h0000, 16'h0004, 16'h0008, 16'h000C, 16'h0010, 16'h0014}
            || (addr >= 16'h4000 && addr <= 16'h47FF)
            || (addr >= 16'h8000 && addr <= 16'h87FF);
    writable = addr inside {16'h0004, 16'h000C} || addr >= 16'h4000;
    return !mapped || addr[1:0] != 2'b00 || size != 3'b010 || (write && !writable);
  endfunction

  // Draw an address that the map accepts
  function automatic logic [15:0] good_addr();
    case ($urandom_range(0, 3))
      0: return 16'(4 * $urandom_range(0, 5));
      1: return {5'b01000, 7'($urandom_range(0, 7)), 4'($urandom_range(0, 15)) & 4'hC};
      2: return {5'b10000, 7'($urandom_range(0, 7)), 4'($urandom_range(0, 15)) & 4'hC};
      default: return {5'b01000, 7'($urandom_range(0, 127)), 4'hC};
    endcase
  endfunction

  // Draw the next address phase
  function automatic transfer_t next_transfer();
    transfer_t next;
    int        pick;
    next.hsel   = 1'b1;
    next.htrans = $urandom_range(0, 1) ? HTRANS_NONSEQ : HTRANS_SEQ;
    next.haddr  = good_addr();

    // Keep the first transfer after a reset apart from one the reset may have left in flight
    while (force_good && open_list.size() > 0 && next.haddr == open_list[open_list.size() - 1].addr) begin
      next.haddr = good_addr();
    end
    next.hwrite = 1'($urandom());
    next.hsize  = 3'b010;
    next.hwdata = $urandom();
    pick = force_good ? 0 : $urandom_range(0, 99);
    if (pick < 45) begin
      next.hwrite = (next.haddr inside {16'h0000, 16'h0008, 16'h0010, 16'h0014}) ? 1'b0 : next.hwrite;
    end else if (pick < 50) begin
      next.haddr  = 16'(4 * (2 * $urandom_range(0, 2)));
      next.hwrite = 1'b1;
    end else if (pick < 53) begin
      next.haddr = 16'h0014;
      next.hwrite = 1'b1;
    end else if (pick < 58) begin
      next.haddr = {$urandom_range(0, 1) ? 5'b01001 : 5'b00000, 11'($urandom_range(6, 2047))} & 16'hFFFC;
    end else if (pick < 61) begin
      next.haddr = next.haddr | 16'($urandom_range(1, 3));
    end else if (pick < 64) begin
      next.hsize = 3'($urandom_range(0, 1)) | ($urandom_range(0, 1) ? 3'b100 : 3'b000);
    end else if (pick < 74) begin
      next.htrans = $urandom_range(0, 1) ? HTRANS_IDLE : HTRANS_BUSY;
    end else if (pick < 90) begin
      next.hsel = 1'b0;
    end else begin
      next.hsel   = 1'b0;
      next.htrans = HTRANS_IDLE;
    end
    next.target = next.hsel ? TARGET_OURS : (next.htrans[1] ? TARGET_OTHER : TARGET_NONE);
    next.decode_error = next.hsel && next.htrans[1] && decode_error(next.haddr, next.hwrite, next.hsize);
    next.cycles = 0;
    next.first_error = 1'b0;
    return next;
  endfunction

  function automatic transfer_t idle_transfer();
    transfer_t idle;
    idle = '{target: TARGET_NONE, hsel: 1'b0, htrans: HTRANS_IDLE, haddr: 16'h0, hwrite: 1'b0,
             hsize: 3'b010, hwdata: 32'h0, decode_error: 1'b0, cycles: 0, first_error: 1'b0};
    return idle;
  endfunction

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
            && (!reg_write || open_list[i].wdata == reg_wdata)) begin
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
      end
    end
  end

  // Open an access for a transfer that goes to the core
  task automatic open_access(input transfer_t transfer);
    access_t entry;
    entry.id        = next_id++;
    entry.write     = transfer.hwrite;
    entry.addr      = transfer.haddr;
    entry.wdata     = transfer.hwdata;
    entry.issued    = $realtime;
    entry.performed = 1'b0;
    entry.abandoned = 1'b0;
    open_list.push_back(entry);
    if (!hreset_n) begin
      held_count++;
    end
  endtask

  // Check the end of a data phase of ours
  task automatic close_transfer(input transfer_t transfer, input logic error,
                                input logic [31:0] rdata);
    access_t current;
    bit      core_reset;
    if (!transfer.htrans[1]) begin
      idle_count++;
      if (error || transfer.cycles != 0) begin
        fail("IDLE or BUSY transfer not answered OKAY at once");
      end
    end else if (transfer.decode_error) begin
      decode_error_count++;
      if (!error || !transfer.first_error || transfer.cycles != 1) begin
        fail($sformatf("addr %h write %0d size %0d: expected an immediate ERROR, got %s after %0d waits",
                       transfer.haddr, transfer.hwrite, transfer.hsize, error ? "ERROR" : "OKAY",
                       transfer.cycles));
      end
    end else begin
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
        core_error_count++;
        if (!transfer.first_error) begin
          fail($sformatf("access %0d ERROR without its first cycle", current.id));
        end
        if (!core_reset && !(current.performed && current.error)) begin
          fail($sformatf("access %0d ERROR with no cause", current.id));
        end
      end
      open_list.delete();
    end
  endtask

  // Run the master and the other slave, one hclk cycle per pass, changing their outputs only after the edge
  initial begin
    int wait_next;
    address_phase = idle_transfer();
    data_phase    = idle_transfer();
    seen_hready   = 1'b1;
    seen_hresp    = 1'b0;
    seen_hrdata   = '0;
    forever begin
      @(posedge hclk);
      wait_next = other_wait;
      if (!hresetn) begin
        if (data_phase.target == TARGET_OURS && data_phase.htrans[1] && !data_phase.decode_error
            && open_list.size() > 0) begin
          open_list[open_list.size() - 1].abandoned = 1'b1;
          abandoned_count++;
        end
        address_phase = idle_transfer();
        data_phase    = idle_transfer();
        wait_next     = 0;
      end else if (seen_hready) begin
        if (data_phase.target == TARGET_OURS && checking) begin
          close_transfer(data_phase, seen_hresp, seen_hrdata);
        end
        data_phase = address_phase;
        if (data_phase.target == TARGET_OURS && data_phase.htrans[1]) begin
          if (!data_phase.decode_error) begin
            open_access(data_phase);
            -> good_taken;
          end
        end else if (data_phase.target == TARGET_OTHER) begin
          other_count++;
          wait_next = $urandom_range(0, 2);
        end
        address_phase = next_transfer();
        force_good    = 1'b0;
      end else begin
        data_phase.cycles++;
        if (data_phase.target == TARGET_OTHER) begin
          wait_next--;
        end
        // Cancel the next transfer in the first ERROR cycle at times
        if (data_phase.target == TARGET_OURS && seen_hresp) begin
          data_phase.first_error = 1'b1;
          if ($urandom_range(0, 1) == 1 && address_phase.target != TARGET_NONE) begin
            address_phase = idle_transfer();
            cancel_count++;
          end
        end
      end

      #(DRIVE_DELAY);
      other_wait = wait_next;
      owner      = data_phase.target;
      hsel       = address_phase.hsel;
      haddr      = address_phase.haddr;
      htrans     = address_phase.htrans;
      hwrite     = address_phase.hwrite;
      hsize      = address_phase.hsize;
      hwdata     = data_phase.hwdata;

      #(SAMPLE_DELAY - DRIVE_DELAY);
      seen_hready = hready;
      seen_hresp  = hresp;
      seen_hrdata = hrdata;
    end
  end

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
        #($urandom_range(100, 3900) * 1.0);
        force_good = 1'b1;
        hresetn    = 1'b1;
      end
    join
  endtask

  // Wait for a few OKAY transfers
  task automatic recover();
    int target;
    int cycles;
    target = okay_count + 3;
    cycles = 0;
    while (okay_count < target && cycles < 1000) begin
      @(posedge hclk);
      cycles++;
    end
    if (okay_count < target) begin
      fail("no OKAY transfers after reset");
    end
  endtask

  initial begin
    reset_kind_t kind;

    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("bus_reset_cycles=%d", bus_reset_cycles));

    // Leave a random start state through both resets at their minimum lengths
    $display("tb_ahb: core reset %0d core cycles, bus reset %0d hclk cycles",
             core_reset_cycles, bus_reset_cycles);
    #(CORE_PERIOD * 3.3);
    checking = 1'b1;
    fire_reset(RESET_BOTH);
    recover();

    // Traffic with no reset
    $display("tb_ahb: 4000 cycles of traffic");
    repeat (4000) @(posedge hclk);

    // Each reset at every core cycle of a transfer, with short and long core latencies
    for (int k = 0; k < 3; k++) begin
      kind = reset_kind_t'(k);
      foreach (TRIAL_LATENCIES[l]) begin
        $display("tb_ahb: %s reset at offsets 0 to %0d core cycles, core latency %0d",
                 kind.name(), TRIAL_OFFSETS - 1, TRIAL_LATENCIES[l]);
        u_core.fixed_latency = TRIAL_LATENCIES[l];
        for (int offset = 0; offset < TRIAL_OFFSETS; offset++) begin
          @(good_taken);
          #(offset * CORE_PERIOD + $urandom_range(0, 700) * 1.0);
          fire_reset(kind);
          recover();
        end
      end
    end
    u_core.fixed_latency = -1;

    $display("tb_ahb: %0d OKAY, %0d ERROR from the core side, %0d decode ERROR, %0d IDLE or BUSY",
             okay_count, core_error_count, decode_error_count, idle_count);
    $display("tb_ahb: %0d to the other slave, %0d cancelled, %0d taken in reset, %0d dropped by reset",
             other_count, cancel_count, held_count, abandoned_count);
    if (COMPARE_COPIES) begin
      $display("tb_ahb: bridge core side clock open at %0d of %0d core edges", bridge_open, core_edges);
      $display("tb_ahb: AHB slave clock open at %0d of %0d hclk edges", ahb_open, bus_edges);
      $display("tb_ahb: %0d differences between the gated and the free-running copies", mismatches);
    end else begin
      $display("tb_ahb: gated and free-running copies not compared with the synchronizer model");
    end
    failures += mismatches;
    if (failures == 0 && okay_count > 1000 && held_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d failures)", failures);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(2_000_000_000.0);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
