// ======================================================================
// vnle_capture_tb.sv  Self-checking unit testbench of the capture unit
// ======================================================================

`timescale 1ps / 100fs

module vnle_capture_tb #(
  parameter int RESET_CYCLES = 16
);

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  // The three periods are in whole picoseconds and the sol and reg clocks
  // start on fractional offsets, so no two edges ever coincide.
  logic clk_rx  = 1'b0;
  logic clk_sol = 1'b0;
  logic clk_reg = 1'b0;

  initial forever #643 clk_rx = ~clk_rx;

  initial begin
    #333.3;
    forever #555.5 clk_sol = ~clk_sol;
  end

  initial begin
    #2111.7;
    forever #5000 clk_reg = ~clk_reg;
  end

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------
  logic         rst_n    = 1'b0;
  logic [383:0] rx_data  = '0;
  logic         rx_burst = 1'b0;
  logic [383:0] eq_data;
  logic         rx_ready;
  logic         cfg_req  = 1'b0;
  logic [44:0]  cfg_data = '0;
  logic         cfg_ack;
  logic [1:0]   hist_wen;
  logic [6:0]   hist_waddr;
  logic [63:0]  hist_wdata;
  logic         full;
  logic         owned    = 1'b0;
  logic [21:0]  loading_held;
  logic         snap_req = 1'b0;
  logic         snap_ack;
  logic [34:0]  snap_data;

  vnle_capture dut (
    .clk          (clk_rx),
    .rst_n        (rst_n),
    .rx_data      (rx_data),
    .rx_burst     (rx_burst),
    .eq_data      (eq_data),
    .rx_ready     (rx_ready),
    .cfg_req      (cfg_req),
    .cfg_data     (cfg_data),
    .cfg_ack      (cfg_ack),
    .hist_wen     (hist_wen),
    .hist_waddr   (hist_waddr),
    .hist_wdata   (hist_wdata),
    .full         (full),
    .owned        (owned),
    .loading_held (loading_held),
    .snap_req     (snap_req),
    .snap_ack     (snap_ack),
    .snap_data    (snap_data)
  );

  // ----------------------------------------------------------------------
  // Error reporting
  // ----------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
    if (errors >= 20) begin
      $display("TEST FAILED, stopped after %0d errors", errors);
      $fatal(1);
    end
  endtask

  // ----------------------------------------------------------------------
  // Stream log
  // ----------------------------------------------------------------------
  localparam int MAX_EDGES = 262144;
  localparam int REF_BITS  = 64 * 3 * 256 + 64;

  logic [383:0] word_log      [MAX_EDGES];
  bit           strobe_log    [MAX_EDGES];
  byte          strobe_expect [MAX_EDGES];
  logic [44:0]  strobe_config [MAX_EDGES];
  bit           reset_log     [MAX_EDGES];
  bit           owned_log     [MAX_EDGES];

  // strobe expectation codes
  localparam byte EXPECT_ACCEPT = 8'd1;
  localparam byte EXPECT_DROP   = 8'd2;
  localparam byte EXPECT_EITHER = 8'd3;

  // ----------------------------------------------------------------------
  // Bench state shared by the models and the sequence
  // ----------------------------------------------------------------------
  logic [44:0] active_config   = '0;
  logic [44:0] shadow_config   = '0;
  int          config_loads    = 0;
  bit          config_pending  = 1'b0;
  bit          auto_resend     = 1'b0;

  int          sol_delay       = 2;
  int          sol_hold        = 300;
  int          owned_rises     = 0;

  bit          strobe_stream   = 1'b0;
  byte         next_expect     = 8'd0;

  int          rx_edge         = 0;
  int          expect_captured = 0;
  int          expect_dropped  = 0;
  int          bursts_accepted = 0;
  int          bursts_complete = 0;
  int          strobes_void    = 0;

  // current burst
  int          burst_edge      = 0;
  int          burst_stride    = 1;
  int          burst_phase     = 0;
  logic [14:0] burst_seed      = '0;
  logic [21:0] burst_loading   = '0;
  bit          burst_active    = 1'b0;
  int          next_window     = 0;
  bit          reference_bits  [REF_BITS];
  logic [63:0] history         [256];

  int          full_due        = -1;
  bit          owned_seen      = 1'b0;

  int          checks_passthrough = 0;
  int          checks_window      = 0;
  int          checks_reference   = 0;
  int          checks_history     = 0;
  int          reference_ones     = 0;
  int          phase_min_seen     = 63;
  int          phase_max_seen     = 0;
  int          early_word_samples = 0;
  int          late_word_samples  = 0;
  bit          stride_seen [4];

  // ----------------------------------------------------------------------
  // Reference model
  // ----------------------------------------------------------------------
  function automatic int config_stride(input logic [44:0] config_word);
    return (config_word[1:0] == 2'd0) ? 1 : int'(config_word[1:0]);
  endfunction

  function automatic logic [44:0] make_config(input int stride, input int phase,
                                              input logic [14:0] seed, input logic [21:0] loading);
    return {loading, seed, 6'(phase), 2'(stride)};
  endfunction

  function automatic logic [5:0] sample_at(input int edge_index, input int offset);
    int word_index;
    int sample;
    word_index = edge_index;
    sample     = offset;
    if (offset < 0) begin
      word_index = edge_index - 1;
      sample     = offset + 64;
    end else if (offset > 63) begin
      word_index = edge_index + 1;
      sample     = offset - 64;
    end
    return word_log[word_index][6*sample +: 6];
  endfunction

  function automatic logic [63:0] expected_window(input int n);
    logic [63:0] word;
    int centre_edge;
    word        = '0;
    centre_edge = burst_edge + burst_stride * n;
    for (int j = 0; j < 9; j++)
      word[6*j +: 6] = sample_at(centre_edge, burst_phase - 4 + j);
    word[54] = reference_bits[64 * burst_stride * n + burst_phase];
    return word;
  endfunction

  task automatic fill_reference(input logic [14:0] seed);
    for (int m = 0; m < 15; m++)
      reference_bits[m] = seed[m];
    for (int m = 15; m < REF_BITS; m++)
      reference_bits[m] = reference_bits[m-14] ^ reference_bits[m-15];
  endtask

  // The sequence from a nonzero seed must repeat after 2^15 - 1 symbols
  // and after none of the proper divisors 4681, 1057 and 217.
  task automatic check_reference_period();
    int periods [4];
    bit same;
    periods[0] = 32767;
    periods[1] = 4681;
    periods[2] = 1057;
    periods[3] = 217;
    fill_reference(15'h0001);
    for (int p = 0; p < 4; p++) begin
      same = 1'b1;
      for (int m = 0; m < 15; m++)
        if (reference_bits[periods[p] + m] != reference_bits[m])
          same = 1'b0;
      if (same != (p == 0))
        fail($sformatf("PRBS reference repeats wrongly at %0d", periods[p]));
    end
  endtask

  // ----------------------------------------------------------------------
  // Stimulus on clk_rx
  // ----------------------------------------------------------------------
  function automatic logic [383:0] random_word();
    logic [383:0] word;
    for (int i = 0; i < 12; i++)
      word[32*i +: 32] = $urandom;
    return word;
  endfunction

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    rx_data = random_word();
  end

  // Single strobes are raised just after a falling edge by the sequence
  // and cleared here at the next one.
  always @(negedge clk_rx) begin
    rx_data = random_word();
    if (strobe_stream) begin
      rx_burst    = 1'b1;
      next_expect = EXPECT_EITHER;
    end else begin
      rx_burst    = 1'b0;
      next_expect = 8'd0;
    end
  end

  // ----------------------------------------------------------------------
  // Monitor on clk_rx
  // ----------------------------------------------------------------------
  // Outputs are read before the edge updates them, so a value seen at
  // edge e is the one that the unit produced at edge e-1.
  logic        full_before      = 1'b0;
  logic        snap_ack_before  = 1'b0;
  logic [34:0] snap_data_before = '0;

  always @(posedge clk_rx) begin : monitor
    int e;
    int n;
    bit accepted;
    bit void_strobe;
    logic [63:0] expected;

    rx_edge = rx_edge + 1;
    e = rx_edge;
    if (e >= MAX_EDGES - 8) begin
      $display("TEST FAILED, stream log exhausted");
      $fatal(1);
    end
    word_log[e]      = rx_data;
    strobe_log[e]    = rx_burst;
    strobe_expect[e] = rx_burst ? next_expect : 8'd0;
    strobe_config[e] = active_config;
    reset_log[e]     = !rst_n;
    owned_log[e]     = owned;

    // pass-through, exactly five edges
    if (e >= 6) begin
      checks_passthrough++;
      if (eq_data !== word_log[e-5])
        fail($sformatf("eq_data at edge %0d is not the word of edge %0d", e, e - 5));
    end

    // levels in and out of reset
    if (e > 1 && reset_log[e-1]) begin
      if (rx_ready !== 1'b0 || cfg_ack !== 1'b0 || snap_ack !== 1'b0 || hist_wen !== 2'b00 || full !== 1'b0)
        fail("rx_ready, cfg_ack, snap_ack, hist_wen or full high after a reset edge");
    end else if (e > 1 && rx_ready !== 1'b1) begin
      fail("rx_ready low out of reset");
    end

    // snapshot holds while acknowledged
    if (snap_ack === 1'b1 && snap_ack_before === 1'b1 && snap_data !== snap_data_before)
      fail("snap_data changed while snap_ack was high");
    snap_ack_before  = snap_ack;
    snap_data_before = snap_data;

    // strobe outcome, known four edges later
    if (e > 5 && strobe_log[e-4]) begin
      accepted    = (hist_wen == 2'b01) && (hist_waddr == 7'd0);
      void_strobe = reset_log[e-4] || reset_log[e-3] || reset_log[e-2] || reset_log[e-1] || reset_log[e];
      if (void_strobe) begin
        strobes_void++;
      end else if (accepted) begin
        if (strobe_expect[e-4] == EXPECT_DROP)
          fail($sformatf("strobe at edge %0d was accepted, expected a drop", e - 4));
        expect_captured++;
        bursts_accepted++;
        burst_edge    = e - 4;
        burst_stride  = config_stride(strobe_config[e-4]);
        burst_phase   = int'(strobe_config[e-4][7:2]);
        burst_seed    = strobe_config[e-4][22:8];
        burst_loading = strobe_config[e-4][44:23];
        burst_active  = 1'b1;
        next_window   = 0;
        fill_reference(burst_seed);
        stride_seen[burst_stride] = 1'b1;
        if (burst_phase < phase_min_seen)
          phase_min_seen = burst_phase;
        if (burst_phase > phase_max_seen)
          phase_max_seen = burst_phase;
      end else begin
        if (strobe_expect[e-4] == EXPECT_ACCEPT)
          fail($sformatf("strobe at edge %0d was dropped, expected a capture", e - 4));
        expect_dropped++;
      end
    end

    // history writes
    if (e > 1 && hist_wen !== 2'b00) begin
      n = int'({hist_wen[1], hist_waddr});
      if (hist_wen === 2'b11 || $isunknown(hist_wen)) begin
        fail("history write enables both high or unknown");
      end else if (!burst_active) begin
        fail($sformatf("history write of window %0d outside a burst", n));
      end else begin
        if (n != next_window)
          fail($sformatf("window %0d written, expected window %0d", n, next_window));
        if (e != burst_edge + 4 + burst_stride * n)
          fail($sformatf("window %0d written at edge %0d, expected edge %0d", n, e,
                         burst_edge + 4 + burst_stride * n));
        if (full !== 1'b0)
          fail("history written while full is high");
        if (owned !== 1'b0)
          fail("history written while owned is high");
        expected = expected_window(n);
        checks_window++;
        checks_reference++;
        if (hist_wdata[53:0] !== expected[53:0])
          fail($sformatf("window %0d samples %h, expected %h", n, hist_wdata[53:0], expected[53:0]));
        if (hist_wdata[54] !== expected[54])
          fail($sformatf("window %0d reference %b, expected %b", n, hist_wdata[54], expected[54]));
        if (hist_wdata[63:55] !== 9'd0)
          fail($sformatf("window %0d spare bits not zero", n));
        if (hist_wdata[54] === 1'b1)
          reference_ones++;
        if (n == 0 && burst_phase < 4)
          early_word_samples++;
        if (n == 255 && burst_phase > 59)
          late_word_samples++;
        history[n]  = hist_wdata;
        next_window = n + 1;
        if (n == 255) begin
          full_due     = e + 1;
          burst_active = 1'b0;
          bursts_complete++;
        end
      end
    end

    // full rises with window 255 and falls three edges after owned is low
    if (e > 4) begin
      if (e == full_due && full !== 1'b1)
        fail("full did not rise with the write of window 255");
      if (full === 1'b1 && full_before === 1'b0 && e != full_due)
        fail($sformatf("full rose at edge %0d without window 255", e));
      if (full === 1'b0 && full_before === 1'b1 && !reset_log[e-1]) begin
        if (owned_log[e-3] !== 1'b0)
          fail("full fell while the synchronized owned was high");
        if (!owned_seen)
          fail("full fell before owned was seen high");
      end
      if ($isunknown(full))
        fail("full unknown");
    end
    if (full === 1'b1 && owned === 1'b1)
      owned_seen = 1'b1;
    if (full === 1'b0)
      owned_seen = 1'b0;
    full_before = full;

    // a reset edge clears the unit after everything above is checked
    if (!rst_n) begin
      expect_captured = 0;
      expect_dropped  = 0;
      burst_active    = 1'b0;
      next_window     = 0;
      full_due        = -1;
      owned_seen      = 1'b0;
    end
  end


  // ----------------------------------------------------------------------
  // clk_sol side: owned handshake
  // ----------------------------------------------------------------------
  // Owned rises only in the cycle after a cycle with the synchronized full
  // high, which bounds the reset length that capture needs.
  logic full_meta = 1'b0;
  logic full_sync = 1'b0;

  always @(posedge clk_sol) begin
    full_meta <= full;
    full_sync <= full_meta;
  end

  initial begin : sol_model
    bit armed;
    armed = 1'b1;
    forever begin
      @(posedge clk_sol);
      #1;
      if (armed && full_sync) begin
        repeat (sol_delay) begin
          @(posedge clk_sol);
          #1;
        end
        if (full_sync) begin
          owned = 1'b1;
          owned_rises++;
          if (loading_held !== burst_loading)
            fail($sformatf("loading_held %0d, expected %0d", loading_held, burst_loading));
          for (int n = 0; n < 256; n++) begin
            checks_history++;
            if (history[n] !== expected_window(n))
              fail($sformatf("history window %0d wrong when owned rose", n));
          end
          repeat (sol_hold) begin
            @(posedge clk_sol);
            #1;
          end
          owned = 1'b0;
          armed = 1'b0;
        end
      end else if (!armed && !full_sync) begin
        armed = 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // clk_reg side: configuration and snapshot handshakes
  // ----------------------------------------------------------------------
  logic ack_meta   = 1'b0;
  logic ack_sync   = 1'b0;
  logic ready_meta = 1'b0;
  logic ready_sync = 1'b0;
  logic ready_prev = 1'b0;
  logic snap_meta  = 1'b0;
  logic snap_sync  = 1'b0;

  always @(posedge clk_reg) begin
    ack_meta   <= cfg_ack;
    ack_sync   <= ack_meta;
    ready_meta <= rx_ready;
    ready_sync <= ready_meta;
    ready_prev <= ready_sync;
    snap_meta  <= snap_ack;
    snap_sync  <= snap_meta;
    if (ready_sync && !ready_prev && auto_resend)
      config_pending = 1'b1;
  end

  initial begin : config_model
    logic [44:0] sent;
    forever begin
      @(posedge clk_reg);
      #1;
      if (config_pending && !cfg_req && !ack_sync) begin
        sent           = shadow_config;
        cfg_data       = sent;
        config_pending = 1'b0;
        @(posedge clk_reg);
        #1;
        cfg_req = 1'b1;
        while (!ack_sync) begin
          @(posedge clk_reg);
          #1;
        end
        cfg_req = 1'b0;
        while (ack_sync) begin
          @(posedge clk_reg);
          #1;
        end
        active_config = sent;
        config_loads++;
      end
    end
  end

  task automatic configure(input int stride, input int phase,
                           input logic [14:0] seed, input logic [21:0] loading);
    int loads;
    loads          = config_loads;
    shadow_config  = make_config(stride, phase, seed, loading);
    config_pending = 1'b1;
    wait (config_loads > loads && !config_pending);
    wait (active_config == shadow_config);
  endtask

  task automatic snapshot(output logic [34:0] value);
    @(posedge clk_reg);
    #1;
    snap_req = 1'b1;
    while (!snap_sync) begin
      @(posedge clk_reg);
      #1;
    end
    value    = snap_data;
    snap_req = 1'b0;
    while (snap_sync) begin
      @(posedge clk_reg);
      #1;
    end
  endtask

  task automatic check_snapshot(input string label, input bit cfg_valid, input bit full_level);
    logic [34:0] value;
    snapshot(value);
    if (value[34] !== cfg_valid || value[33] !== full_level || value[32] !== 1'b0
        || value[31:16] !== 16'(expect_dropped) || value[15:0] !== 16'(expect_captured))
      fail($sformatf("%s: snapshot valid %b full %b capturing %b dropped %0d captured %0d, expected %b %b 0 %0d %0d",
                     label, value[34], value[33], value[32], value[31:16], value[15:0],
                     cfg_valid, full_level, 16'(expect_dropped), 16'(expect_captured)));
    else
      $display("snapshot %-24s valid %b full %b dropped %5d captured %3d", label,
               value[34], value[33], value[31:16], value[15:0]);
  endtask

  // ----------------------------------------------------------------------
  // Sequence helpers
  // ----------------------------------------------------------------------
  task automatic strobe(input byte kind);
    @(negedge clk_rx);
    #1;
    rx_burst    = 1'b1;
    next_expect = kind;
    @(negedge clk_rx);
  endtask

  // A strobe at release is sampled at the first edge out of reset.
  task automatic rx_reset(input int cycles, input bit strobe_at_release);
    @(negedge clk_rx);
    #1;
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk_rx);
    #1;
    rst_n = 1'b1;
    if (strobe_at_release) begin
      rx_burst    = 1'b1;
      next_expect = EXPECT_DROP;
    end
  endtask

  task automatic rx_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk_rx);
  endtask

  task automatic wait_free();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      @(posedge clk_rx);
      if (!burst_active && full === 1'b0 && owned === 1'b0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // Waits for the load that follows a rising rx_ready.
  task automatic wait_config_idle();
    repeat (6)
      @(posedge clk_reg);
    wait (!config_pending && cfg_req === 1'b0 && ack_sync === 1'b0);
    rx_cycles(4);
  endtask

  task automatic capture_one(input int stride, input int phase,
                             input logic [14:0] seed, input logic [21:0] loading);
    int complete;
    configure(stride, phase, seed, loading);
    complete = bursts_complete;
    strobe(EXPECT_ACCEPT);
    wait (bursts_complete > complete);
    wait_free();
  endtask

  task automatic stream_until_accepted(input int count);
    int accepted;
    accepted      = bursts_accepted;
    strobe_stream = 1'b1;
    wait (bursts_accepted >= accepted + count);
    strobe_stream = 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  initial begin : test_sequence
    logic [34:0] value;
    int complete;

    check_reference_period();

    // reset from the power-up state
    rst_n = 1'b0;
    rx_cycles(RESET_CYCLES);
    if ($isunknown({rx_ready, cfg_ack, hist_wen, hist_waddr, full, snap_ack}))
      fail("control output unknown at the end of reset");

    // no configuration yet, so every burst is dropped
    @(negedge clk_rx);
    #1;
    rst_n       = 1'b1;
    rx_burst    = 1'b1;
    next_expect = EXPECT_DROP;
    rx_cycles(20);
    strobe(EXPECT_DROP);
    rx_cycles(40);
    check_snapshot("before configuration", 1'b0, 1'b0);

    // windows at the corners of stride and phase
    auto_resend = 1'b1;
    sol_delay   = 2;
    sol_hold    = 300;
    capture_one(1, 0, 15'h2b6d, 22'd1024);
    capture_one(1, 63, 15'h7fff, 22'd64);
    capture_one(3, 0, 15'h0001, 22'h3fffff);
    capture_one(3, 63, 15'h4c11, 22'd777);
    capture_one(2, 17, 15'h0000, 22'd1024);
    capture_one(0, 3, 15'h1234, 22'd100);
    capture_one(3, 4, 15'h5555, 22'd2048);
    capture_one(1, 59, 15'h2aaa, 22'd65);
    capture_one(2, 60, 15'h0f0f, 22'd4096);
    for (int i = 0; i < 4; i++)
      capture_one(1 + i % 3, $urandom_range(0, 63), 15'($urandom), 22'($urandom_range(64, 4194303)));
    check_snapshot("corner windows", 1'b1, 1'b0);

    // strobes while the history is busy
    configure(1, 31, 15'h3c3c, 22'd1500);
    complete = bursts_complete;
    strobe(EXPECT_ACCEPT);
    rx_cycles(50);
    strobe(EXPECT_DROP);
    strobe(EXPECT_DROP);
    wait (bursts_complete > complete);
    strobe(EXPECT_DROP);
    wait (owned === 1'b1);
    rx_cycles(5);
    strobe(EXPECT_DROP);
    wait_free();
    check_snapshot("busy strobes", 1'b1, 1'b0);

    // configuration written in mid-burst takes effect at the next burst
    configure(3, 62, 15'h6001, 22'd3000);
    complete = bursts_complete;
    strobe(EXPECT_ACCEPT);
    rx_cycles(100);
    configure(1, 1, 15'h0777, 22'd200);
    wait (bursts_complete > complete);
    if (burst_phase != 62 || burst_stride != 3)
      fail("configuration written in mid-burst changed the running burst");
    wait_free();
    complete = bursts_complete;
    strobe(EXPECT_ACCEPT);
    wait (bursts_complete > complete);
    wait_free();
    if (burst_phase != 1 || burst_stride != 1 || burst_loading != 22'd200)
      fail("configuration written in mid-burst not used by the next burst");

    // strobe while new data waits for its request uses the loaded configuration
    shadow_config  = make_config(2, 46, 15'h0246, 22'd300);
    config_pending = 1'b1;
    wait (cfg_data == shadow_config);
    complete = bursts_complete;
    strobe(EXPECT_ACCEPT);
    if (cfg_req !== 1'b0)
      fail("strobe came after the configuration request, test out of step");
    wait (bursts_complete > complete);
    if (burst_phase != 1 || burst_stride != 1)
      fail("burst took configuration data before its load");
    wait_free();
    wait_config_idle();

    // back-to-back strobes at stride 1
    sol_delay = 0;
    sol_hold  = 120;
    configure(1, 40, 15'h1111, 22'd800);
    fork
      stream_until_accepted(3);
      repeat (6)
        snapshot(value);
    join
    wait_free();
    check_snapshot("back-to-back", 1'b1, 1'b0);

    // rx reset in mid-capture, then a strobe in the first cycle after it
    sol_delay = 2;
    sol_hold  = 300;
    configure(2, 2, 15'h0abc, 22'd1111);
    strobe(EXPECT_ACCEPT);
    rx_cycles(100);
    rx_reset(RESET_CYCLES, 1'b1);
    wait_config_idle();
    if (full !== 1'b0)
      fail("full high after a reset in mid-capture");
    capture_one(2, 2, 15'h0abc, 22'd1111);
    check_snapshot("reset in capture", 1'b1, 1'b0);

    // rx reset while clk_sol owns the history
    sol_hold = 3000;
    configure(1, 5, 15'h7123, 22'd1234);
    strobe(EXPECT_ACCEPT);
    wait (owned === 1'b1);
    rx_cycles(50);
    rx_reset(RESET_CYCLES, 1'b1);
    wait_config_idle();
    strobe(EXPECT_DROP);
    strobe(EXPECT_DROP);
    if (owned !== 1'b1)
      fail("owned fell before the strobes after reset");
    sol_hold = 300;
    wait_free();
    check_snapshot("reset while owned", 1'b1, 1'b0);
    capture_one(1, 5, 15'h7123, 22'd1234);

    // rx reset in each cycle of the full to owned transfer
    sol_delay = 0;
    for (int k = 0; k < 12; k++) begin
      configure(1, k, 15'(k + 1), 22'(1000 + k));
      strobe(EXPECT_ACCEPT);
      wait (full === 1'b1);
      rx_cycles(k);
      rx_reset(RESET_CYCLES, 1'b0);
      wait_config_idle();
      stream_until_accepted(1);
      wait_free();
    end
    check_snapshot("reset at full", 1'b1, 1'b0);

    // rx reset in each cycle of the owned release
    sol_delay = 2;
    for (int k = 0; k < 8; k++) begin
      configure(2, 63 - k, 15'(k + 100), 22'(2000 + k));
      strobe(EXPECT_ACCEPT);
      wait (owned === 1'b1);
      wait (owned === 1'b0);
      rx_cycles(k);
      rx_reset(RESET_CYCLES, 1'b0);
      wait_config_idle();
      wait_free();
      capture_one(2, 63 - k, 15'(k + 100), 22'(2000 + k));
    end
    check_snapshot("reset at release", 1'b1, 1'b0);

    // rx reset in each cycle of a configuration load
    for (int k = 0; k < 16; k++) begin
      shadow_config  = make_config(3 - k % 3, 10 + k, 15'(k + 7), 22'(3000 + k));
      config_pending = 1'b1;
      wait (cfg_req === 1'b1);
      rx_cycles(k);
      rx_reset(RESET_CYCLES, 1'b0);
      wait_config_idle();
      if (active_config != shadow_config)
        fail("bench configuration model out of step");
      complete = bursts_complete;
      strobe(EXPECT_ACCEPT);
      wait (bursts_complete > complete);
      wait_free();
      if (burst_phase != 10 + k || burst_stride != 3 - k % 3)
        fail("configuration lost across a reset in mid-load");
    end
    check_snapshot("reset in load", 1'b1, 1'b0);

    // rx reset in each cycle of a snapshot
    for (int k = 0; k < 12; k++) begin
      fork
        snapshot(value);
      join_none
      wait (snap_req === 1'b1);
      rx_cycles(k);
      rx_reset(RESET_CYCLES, 1'b0);
      wait (snap_req === 1'b0);
      wait (snap_sync === 1'b0);
      wait_config_idle();
    end
    check_snapshot("reset in snapshot", 1'b1, 1'b0);

    // dropped counter wraps at 16 bits
    auto_resend = 1'b0;
    rx_reset(RESET_CYCLES, 1'b0);
    strobe_stream = 1'b1;
    rx_cycles(65536 + 5);
    strobe_stream = 1'b0;
    rx_cycles(8);
    if (expect_dropped <= 65536)
      fail($sformatf("only %0d drops in the wrap test", expect_dropped));
    check_snapshot("dropped wrap", 1'b0, 1'b0);

    // summary
    rx_cycles(10);
    $display("pass-through   %7d words checked at 5 cycles", checks_passthrough);
    $display("windows        %7d written and checked, %0d bursts", checks_window, bursts_complete);
    $display("reference bits %7d checked, %0d ones", checks_reference, reference_ones);
    $display("history        %7d windows checked at owned rise, %0d rises", checks_history, owned_rises);
    $display("strides seen   1:%0b 2:%0b 3:%0b, phases %0d to %0d", stride_seen[1], stride_seen[2],
             stride_seen[3], phase_min_seen, phase_max_seen);
    $display("bursts reaching into the word before %0d, after %0d", early_word_samples, late_word_samples);
    $display("strobes voided by reset %0d", strobes_void);
    if (errors == 0 && bursts_complete > 60 && stride_seen[1] && stride_seen[2] && stride_seen[3]
        && phase_min_seen == 0 && phase_max_seen == 63 && early_word_samples > 0 && late_word_samples > 0)
      $display("TEST PASSED");
    else begin
      $display("TEST FAILED, %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
