// Inverter unit testbench

`timescale 1ns / 1ps

module tb_bpp_inverter;

  import bpp_pkg::*;

  localparam int VECTORS       = 1024;
  localparam int BINS          = 512;
  localparam int WORDS         = 256;
  localparam int LATENCY_LIMIT = 18;
  localparam int PASS_TIMEOUT  = 2000;

  // clocks, phase changes at the falling edge so that every edge sees it settled
  logic       core_clk;
  logic       half_clk;
  logic       quarter_clk;
  logic [1:0] phase;
  int         half_edge;

  initial begin
    core_clk    = 1'b0;
    half_clk    = 1'b0;
    quarter_clk = 1'b0;
    phase       = 2'd0;
    forever begin
      #1;
      core_clk    = 1'b1;
      half_clk    = phase[0];
      quarter_clk = (phase == 2'd3);
      #1;
      core_clk    = 1'b0;
      half_clk    = 1'b0;
      quarter_clk = 1'b0;
      phase       = phase + 2'd1;
    end
  end

  always @(posedge half_clk) begin
    half_edge <= half_edge + 1;
  end

  // design under test with the estimate store and the tap buffer
  logic         rst_n;
  logic         inv_start;
  logic [4:0]   tap_gain;
  logic         inv_est_done;
  logic         inv_done;
  logic         est_re;
  logic [6:0]   est_raddr0;
  logic [6:0]   est_raddr1;
  logic [319:0] est_rdata0;
  logic [319:0] est_rdata1;
  logic         phasor_en;
  logic         phasor_we;
  logic [7:0]   phasor_addr;
  logic [63:0]  phasor_wdata;
  logic [63:0]  phasor_rdata;
  logic         tb_we;
  logic [7:0]   tb_addr;
  logic [191:0] tb_wdata;
  logic         tb_re;
  logic [7:0]   tb_raddr;
  logic [191:0] tb_rdata;
  logic         tb_sel_port;
  logic         owner_inverter;
  logic         est_we;
  logic [7:0]   est_wpair;
  logic [319:0] est_wdata;
  logic         load_we;
  logic [7:0]   load_pair;
  logic [319:0] load_data;

  bpp_inverter dut (
    .half_clk     (half_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .inv_start    (inv_start),
    .tap_gain     (tap_gain),
    .inv_est_done (inv_est_done),
    .inv_done     (inv_done),
    .est_re       (est_re),
    .est_raddr0   (est_raddr0),
    .est_raddr1   (est_raddr1),
    .est_rdata0   (est_rdata0),
    .est_rdata1   (est_rdata1),
    .phasor_en    (phasor_en),
    .phasor_we    (phasor_we),
    .phasor_addr  (phasor_addr),
    .phasor_wdata (phasor_wdata),
    .phasor_rdata (phasor_rdata),
    .tb_we        (tb_we),
    .tb_addr      (tb_addr),
    .tb_wdata     (tb_wdata)
  );

  bpp_estimate_store u_store (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .owner_inverter (owner_inverter),
    .wr_en          (est_we),
    .wr_pair        (est_wpair),
    .wr_data        (est_wdata),
    .corr_re        (1'b0),
    .corr_raddr     (7'd0),
    .inv_re         (est_re),
    .inv_raddr0     (est_raddr0),
    .inv_raddr1     (est_raddr1),
    .rdata0         (est_rdata0),
    .rdata1         (est_rdata1)
  );

  bpp_tap_buffer u_tap_buffer (
    .half_clk    (half_clk),
    .test_mode   (1'b0),
    .tb_we       (tb_we),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_re       (tb_re),
    .tb_raddr    (tb_raddr),
    .tb_rdata    (tb_rdata),
    .tb_sel_port (tb_sel_port)
  );


  // outputs of the free-running copies
  logic ref_inv_est_done;
  logic ref_inv_done;
  logic ref_est_re;
  logic [6:0] ref_est_raddr0;
  logic [6:0] ref_est_raddr1;
  logic [63:0] ref_phasor_rdata;
  logic ref_tb_we;
  logic [7:0] ref_tb_addr;
  logic [191:0] ref_tb_wdata;
  logic [319:0] ref_est_rdata0;
  logic [319:0] ref_est_rdata1;
  logic [191:0] ref_tb_rdata;
  int mismatches = 0;
  int edges = 0;
  int inverter_open = 0;
  int estimate_read_open = 0;
  int tap_buffer_open = 0;

  // Free-running copies, with every gate opened by test_mode, take the same
  // inputs as the gated units.

  bpp_inverter r_inverter (
    .half_clk     (half_clk),
    .rst_n        (rst_n),
    .test_mode    (1'b1),
    .inv_start    (inv_start),
    .tap_gain     (tap_gain),
    .inv_est_done (ref_inv_est_done),
    .inv_done     (ref_inv_done),
    .est_re       (ref_est_re),
    .est_raddr0   (ref_est_raddr0),
    .est_raddr1   (ref_est_raddr1),
    .est_rdata0   (est_rdata0),
    .est_rdata1   (est_rdata1),
    .phasor_en    (phasor_en),
    .phasor_we    (phasor_we),
    .phasor_addr  (phasor_addr),
    .phasor_wdata (phasor_wdata),
    .phasor_rdata (ref_phasor_rdata),
    .tb_we        (ref_tb_we),
    .tb_addr      (ref_tb_addr),
    .tb_wdata     (ref_tb_wdata)
  );

  bpp_estimate_store r_store (
    .core_clk       (core_clk),
    .half_clk       (half_clk),
    .rst_n          (rst_n),
    .test_mode      (1'b1),
    .owner_inverter (owner_inverter),
    .wr_en          (est_we),
    .wr_pair        (est_wpair),
    .wr_data        (est_wdata),
    .corr_re        (1'b0),
    .corr_raddr     (7'd0),
    .inv_re         (est_re),
    .inv_raddr0     (est_raddr0),
    .inv_raddr1     (est_raddr1),
    .rdata0         (ref_est_rdata0),
    .rdata1         (ref_est_rdata1)
  );

  bpp_tap_buffer r_tap_buffer (
    .half_clk    (half_clk),
    .test_mode   (1'b1),
    .tb_we       (tb_we),
    .tb_addr     (tb_addr),
    .tb_wdata    (tb_wdata),
    .tb_re       (tb_re),
    .tb_raddr    (tb_raddr),
    .tb_rdata    (ref_tb_rdata),
    .tb_sel_port (tb_sel_port)
  );

  // compare every output of the gated and the free-running copies at every edge
  task automatic compare(input string name, input logic [511:0] gated, input logic [511:0] free);
    if (gated !== free) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("tb_bpp_inverter: FAIL %0t: %s is %h on the gated copy and %h on the free one", $time, name, gated, free);
      end
    end
  endtask

  always @(posedge core_clk) begin
    compare("inv_est_done", 512'(inv_est_done), 512'(ref_inv_est_done));
    compare("inv_done", 512'(inv_done), 512'(ref_inv_done));
    compare("est_re", 512'(est_re), 512'(ref_est_re));
    compare("est_raddr0", 512'(est_raddr0), 512'(ref_est_raddr0));
    compare("est_raddr1", 512'(est_raddr1), 512'(ref_est_raddr1));
    compare("phasor_rdata", 512'(phasor_rdata), 512'(ref_phasor_rdata));
    compare("tb_we", 512'(tb_we), 512'(ref_tb_we));
    compare("tb_addr", 512'(tb_addr), 512'(ref_tb_addr));
    compare("tb_wdata", 512'(tb_wdata), 512'(ref_tb_wdata));
    compare("est_rdata0", 512'(est_rdata0), 512'(ref_est_rdata0));
    compare("est_rdata1", 512'(est_rdata1), 512'(ref_est_rdata1));
    compare("tb_rdata", 512'(tb_rdata), 512'(ref_tb_rdata));
  end

  // count the half edges that each unit gate passes
  always @(posedge half_clk) begin
    edges++;
    inverter_open += int'(dut.unit_clock_enable);
    estimate_read_open += int'(u_store.unit_clock_enable_half);
    tap_buffer_open += int'(u_tap_buffer.unit_clock_enable);
  end

  // vectors from the reference model
  logic [159:0] vector_estimate [VECTORS];
  logic [31:0]  vector_phasor   [VECTORS];
  logic [4:0]   vector_gain     [VECTORS];
  logic [95:0]  vector_taps     [VECTORS];

  // bins of the current pass
  int           bin_vector [BINS];
  int           read_edge  [BINS];
  logic [191:0] expected_word [WORDS];

  int errors;
  int words_checked;
  int writes_seen;
  int latency_max;
  int passes;
  bit checking;
  bit estimate_released;

  // read one hex file of the model, skipping its comment lines
  task automatic read_vectors(input string path, input int kind);
    int     handle;
    int     count;
    string  line;
    logic [159:0] value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("tb_bpp_inverter: FAIL cannot open %s", path);
      $finish;
    end
    count = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() > 1 && line[0] != "/" && line[0] != "#") begin
        void'($sscanf(line, "%h", value));
        if (count < VECTORS) begin
          case (kind)
            0: vector_estimate[count] = value;
            1: vector_phasor[count]   = value[31:0];
            2: vector_gain[count]     = value[4:0];
            default: vector_taps[count] = value[95:0];
          endcase
        end
        count++;
      end
    end
    $fclose(handle);
    if (count != VECTORS) begin
      $display("tb_bpp_inverter: FAIL %s holds %0d vectors, expected %0d", path, count, VECTORS);
      $finish;
    end
  endtask

  // step to just after the next core edge, where the bench drives its inputs
  task automatic core_edge();
    @(posedge core_clk);
    #0.2;
  endtask

  // drive a core register for the one core cycle before a half edge
  task automatic wait_before_half();
    do begin
      core_edge();
    end while (phase[0] != 1'b0);
  endtask

  task automatic phasor_access(input logic write, input logic [7:0] address, input logic [63:0] data);
    wait_before_half();
    phasor_en    = 1'b1;
    phasor_we    = write;
    phasor_addr  = address;
    phasor_wdata = data;
    core_edge();
    phasor_en = 1'b0;
    repeat (2) core_edge();
  endtask

  // read back a phasor word from the second half edge after the access
  task automatic phasor_check(input logic [7:0] address, input logic [63:0] expected);
    phasor_access(1'b0, address, 64'd0);
    core_edge();
    repeat (4) begin
      if (phasor_rdata !== expected) begin
        $display("tb_bpp_inverter: ERROR phasor word %0d read %h, expected %h", address, phasor_rdata, expected);
        errors++;
      end
      core_edge();
    end
  endtask

  // pick the bins of one pass from the vectors of one gain
  task automatic plan_pass(input int gain, output bit found);
    int members [$];
    int offset;
    members.delete();
    for (int v = 0; v < VECTORS; v++) begin
      if (vector_gain[v] == 5'(gain)) begin
        members.push_back(v);
      end
    end
    found = (members.size() > 0);
    if (found) begin
      members.shuffle();
      offset = $urandom_range(members.size() - 1);
      for (int k = 0; k < BINS; k++) begin
        bin_vector[k] = members[(k + offset) % members.size()];
      end
      for (int m = 0; m < WORDS; m++) begin
        expected_word[m] = {vector_taps[bin_vector[2 * m + 1]], vector_taps[bin_vector[2 * m]]};
      end
    end
  endtask

  // load the phasor table and the estimate store for the planned bins
  task automatic load_tables();
    for (int w = 0; w < WORDS; w++) begin
      phasor_access(1'b1, 8'(w), {vector_phasor[bin_vector[2 * w + 1]], vector_phasor[bin_vector[2 * w]]});
    end
    for (int check = 0; check < 8; check++) begin
      int w;
      w = $urandom_range(WORDS - 1);
      phasor_check(8'(w), {vector_phasor[bin_vector[2 * w + 1]], vector_phasor[bin_vector[2 * w]]});
    end
    for (int p = 0; p < WORDS; p++) begin
      int bin;
      bin = int'(bitrev8(8'(p)));
      core_edge();
      load_we   = 1'b1;
      load_pair = 8'(p);
      load_data = {vector_estimate[bin_vector[bin + 256]], vector_estimate[bin_vector[bin]]};
    end
    core_edge();
    load_we = 1'b0;
  endtask

  // overwrite the estimate store as the next burst would, once it is released
  int scribble_pair;

  always @(posedge core_clk) begin
    if (scribble_pair < WORDS) begin
      scribble_pair <= scribble_pair + 1;
    end
  end

  assign est_we    = (scribble_pair < WORDS) | load_we;
  assign est_wpair = (scribble_pair < WORDS) ? 8'(scribble_pair) : load_pair;
  assign est_wdata = (scribble_pair < WORDS) ? {10{32'hdead_beef}} : load_data;

  // note the first read of each bin at the estimate macros
  always @(posedge half_clk) begin
    if (checking && u_store.re_q) begin
      for (int s = 0; s < 2; s++) begin
        for (int half = 0; half < 2; half++) begin
          int pair;
          int bin;
          pair = (s == 0) ? int'({u_store.raddr_q[0], 1'b0}) : int'({u_store.raddr_q[1], 1'b0});
          if ((pair[0] ^ pair[7]) != s[0]) begin
            pair = pair + 1;
          end
          bin = int'(bitrev8(8'(pair))) + 256 * half;
          if (read_edge[bin] < 0) begin
            read_edge[bin] = half_edge;
          end
        end
      end
    end
  end

  // no read may follow the release of the store
  always @(posedge half_clk) begin
    if (checking && estimate_released && est_re) begin
      $display("tb_bpp_inverter: ERROR estimate read after the store was released");
      errors++;
    end
  end

  // check every tap word at the edge that writes it into the buffer
  always @(posedge half_clk) begin
    if (checking && u_tap_buffer.ram_ce && u_tap_buffer.ram_we) begin
      int word;
      word = int'(u_tap_buffer.ram_addr);
      if (writes_seen < 2 * 128) begin
        int expected_address;
        expected_address = (writes_seen % 2 == 0) ? writes_seen / 2 : writes_seen / 2 + 128;
        if (word != expected_address) begin
          $display("tb_bpp_inverter: ERROR write %0d went to word %0d, expected %0d", writes_seen, word, expected_address);
          errors++;
        end
      end else begin
        $display("tb_bpp_inverter: ERROR more than 256 tap writes");
        errors++;
      end
      if (tb_wdata !== expected_word[word]) begin
        if (errors < 20) begin
          $display("tb_bpp_inverter: ERROR word %0d wrote %h, expected %h", word, tb_wdata, expected_word[word]);
        end
        errors++;
      end
      for (int lane = 0; lane < 2; lane++) begin
        int bin;
        int latency;
        bin = (word < 128) ? 2 * word + lane : 2 * (word - 128) + 256 + lane;
        latency = half_edge - read_edge[bin];
        if (read_edge[bin] < 0 || latency > LATENCY_LIMIT) begin
          $display("tb_bpp_inverter: ERROR bin %0d written %0d half cycles after its read", bin, latency);
          errors++;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
      end
      writes_seen++;
      words_checked++;
    end
  end

  // run one pass and follow its events
  task automatic run_pass(input int gain);
    int  waited;
    bit  est_done_seen;
    bit  done_seen;
    tap_gain = 5'(gain);
    for (int k = 0; k < BINS; k++) begin
      read_edge[k] = -1;
    end
    writes_seen       = 0;
    estimate_released = 1'b0;
    checking          = 1'b1;
    core_edge();
    owner_inverter = 1'b1;
    wait_before_half();
    inv_start = 1'b1;
    core_edge();
    inv_start = 1'b0;

    // a new gain written during the pass applies from the next pass only
    repeat (3) core_edge();
    tap_gain = ~5'(gain);

    // release the store on its event and write it at once, as the next burst may
    est_done_seen = 1'b0;
    done_seen     = 1'b0;
    waited        = 0;
    while (!done_seen && waited < PASS_TIMEOUT) begin
      @(posedge half_clk);
      waited++;
      if (inv_est_done) begin
        if (est_done_seen) begin
          $display("tb_bpp_inverter: ERROR second estimate release in one pass");
          errors++;
        end
        est_done_seen = 1'b1;
        core_edge();
        owner_inverter    = 1'b0;
        estimate_released = 1'b1;
        scribble_pair     = 0;
      end
      if (inv_done) begin
        done_seen = 1'b1;
      end
    end
    while (scribble_pair < WORDS) begin
      core_edge();
    end
    checking = 1'b0;
    if (!est_done_seen || !done_seen) begin
      $display("tb_bpp_inverter: ERROR pass for gain %0d did not finish", gain);
      errors++;
    end
    if (writes_seen != WORDS) begin
      $display("tb_bpp_inverter: ERROR pass for gain %0d wrote %0d words", gain, writes_seen);
      errors++;
    end
  endtask

  // read the buffer back as the tap port does, on quarter edges
  task automatic read_back();
    tb_sel_port = 1'b1;
    for (int w = 0; w <= WORDS; w++) begin
      @(posedge quarter_clk);
      if (w > 0 && tb_rdata !== expected_word[w - 1]) begin
        $display("tb_bpp_inverter: ERROR buffer word %0d read %h, expected %h", w - 1, tb_rdata, expected_word[w - 1]);
        errors++;
      end
      #0.2;
      tb_re    = (w < WORDS);
      tb_raddr = 8'(w);
    end
    tb_re       = 1'b0;
    tb_sel_port = 1'b0;
  endtask

  initial begin
    string cases;
    bit    found;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/inverter";
    end
    read_vectors({cases, "/estimate.hex"}, 0);
    read_vectors({cases, "/phasor.hex"}, 1);
    read_vectors({cases, "/gain.hex"}, 2);
    read_vectors({cases, "/taps.hex"}, 3);
    $display("tb_bpp_inverter: %0d vectors read from %s", VECTORS, cases);

    errors         = 0;
    words_checked  = 0;
    latency_max    = 0;
    passes         = 0;
    checking       = 1'b0;
    half_edge      = 0;
    rst_n          = 1'b0;
    inv_start      = 1'b0;
    tap_gain       = 5'd24;
    phasor_en      = 1'b0;
    phasor_we      = 1'b0;
    phasor_addr    = 8'd0;
    phasor_wdata   = 64'd0;
    owner_inverter = 1'b0;
    load_we        = 1'b0;
    load_pair      = 8'd0;
    load_data      = '0;
    scribble_pair  = WORDS;
    tb_re          = 1'b0;
    tb_raddr       = 8'd0;
    tb_sel_port    = 1'b0;

    // reset, released at a quarter edge
    repeat (40) core_edge();
    @(posedge quarter_clk);
    #0.2;
    rst_n = 1'b1;

    // one pass for every gain that the vectors use
    for (int gain = 0; gain < 32; gain++) begin
      plan_pass(gain, found);
      if (found) begin
        load_tables();
        run_pass(gain);
        read_back();
        passes++;
        $display("tb_bpp_inverter: gain %0d checked, %0d errors so far", gain, errors);
      end
    end

    $display("tb_bpp_inverter: %0d passes, %0d tap words, read to write at most %0d half cycles",
             passes, words_checked, latency_max);
    $display("tb_bpp_inverter: unit clocks open at half edges: inverter %0d estimate_read %0d tap_buffer %0d, of %0d", inverter_open, estimate_read_open, tap_buffer_open, edges);
    $display("tb_bpp_inverter: %0d differences between the gated and the free-running copies", mismatches);
    errors += mismatches;
    if (errors == 0 && passes > 0) begin
      $display("tb_bpp_inverter: PASS");
    end else begin
      $display("tb_bpp_inverter: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
