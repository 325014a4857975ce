// ======================================================================
// tb_engine.sv  Unit testbench of regressor, lanes and pass control
// ======================================================================

`timescale 1ps / 1ps

module tb_engine;

  parameter int LANES       = 24;
  parameter int BURSTS      = 6;
  parameter int ABORT_BURST = 4;
  parameter int RESET_SOLVE = 1;
  parameter int RX_RESET    = 3;
  parameter int SOLVE       = 700;

  localparam int GROUPS  = (LANES + 5) / 6;
  localparam int PASSES  = (189 + LANES - 1) / LANES;
  localparam int READS   = 256 * PASSES;
  localparam int SETTLE  = 5;
  localparam int BUDGET  = 2070;

  // Write cycles of the last pass: segments of up to four rows of a column
  function automatic int last_pass_writes();
    int entry;
    int column_start;
    int row;
    int lane;
    int count;
    int left;
    count = 0;
    lane  = 0;
    for (entry = (PASSES - 1) * LANES; entry < 189; entry = entry + left) begin
      column_start = 0;
      row          = 0;
      for (int k = 0; k < 18; k++) begin
        if (entry >= column_start && entry < column_start + 19 - k) row = k + entry - column_start;
        column_start = column_start + 19 - k;
      end
      left = 19 - row;
      if (left > 4) left = 4;
      if (left > 189 - entry) left = 189 - entry;
      count++;
    end
    return count;
  endfunction

  localparam int START_CYCLE = 2 + 256 * PASSES + SETTLE + last_pass_writes();

  string case_dir;
  int    errors = 0;

  // ----------------------------------------------------------------------
  // Clocks and reset
  // ----------------------------------------------------------------------
  logic clk_sol = 1'b0;
  logic clk_rx  = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_n   = 1'b0;

  always begin
    #556 clk_sol = 1'b1;
    #555 clk_sol = 1'b0;
  end

  always #643  clk_rx  = ~clk_rx;
  always #5000 clk_reg = ~clk_reg;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------
  logic                  full;
  logic [21:0]           loading_held;
  logic                  owned;
  logic                  rd_valid;
  logic                  rd_first;
  logic                  rd_last;
  logic [7:0]            rd_index;
  logic [1:0]            hist_ren;
  logic [6:0]            hist_raddr;
  logic [63:0]           hist_rdata0;
  logic [63:0]           hist_rdata1;
  logic [GROUPS*144-1:0] group_terms;
  logic [GROUPS-1:0]     group_ref;
  logic [GROUPS-1:0]     group_valid;
  logic [GROUPS-1:0]     group_first;
  logic [GROUPS-1:0]     group_last;
  logic [LANES*5-1:0]    lane_sel_a;
  logic [LANES*5-1:0]    lane_sel_b;
  logic [LANES*24-1:0]   lane_result;
  logic                  lane_enable;
  logic [7:0]            bank_wen;
  logic [39:0]           bank_waddr;
  logic [367:0]          bank_wdata;
  logic [7:0]            solver_wen;
  logic [39:0]           solver_waddr;
  logic [367:0]          solver_wdata;
  logic                  solver_start;
  logic [21:0]           solver_loading;
  logic                  solver_enable;
  logic                  solver_busy;
  logic                  solver_done;
  logic                  solver_singular;
  logic                  snap_req;
  logic                  snap_ack;
  logic [32:0]           snap_data;

  vnle_regressor #(
    .GROUPS (GROUPS)
  ) u_regressor (
    .clk         (clk_sol),
    .rst_n       (rst_n),
    .rd_valid    (rd_valid),
    .rd_first    (rd_first),
    .rd_last     (rd_last),
    .rd_index    (rd_index),
    .hist_ren    (hist_ren),
    .hist_raddr  (hist_raddr),
    .hist_rdata0 (hist_rdata0),
    .hist_rdata1 (hist_rdata1),
    .group_terms (group_terms),
    .group_ref   (group_ref),
    .group_valid (group_valid),
    .group_first (group_first),
    .group_last  (group_last)
  );

  // Behavioural clock gate, latch open while the clock is low
  logic lane_gate;
  logic lane_clk;

  always_latch begin
    if (!clk_sol) begin
      lane_gate = lane_enable | ~rst_n;
    end
  end

  assign lane_clk = clk_sol & lane_gate;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    vnle_lane u_lane (
      .clk     (lane_clk),
      .rst_n   (rst_n),
      .terms   (group_terms[(lane/6)*144 +: 144]),
      .ref_bit (group_ref[lane/6]),
      .valid   (group_valid[lane/6]),
      .first   (group_first[lane/6]),
      .last    (group_last[lane/6]),
      .sel_a   (lane_sel_a[lane*5 +: 5]),
      .sel_b   (lane_sel_b[lane*5 +: 5]),
      .result  (lane_result[lane*24 +: 24])
    );
  end

  vnle_pass_ctrl #(
    .LANES (LANES)
  ) u_pass_ctrl (
    .clk             (clk_sol),
    .rst_n           (rst_n),
    .full            (full),
    .loading_held    (loading_held),
    .owned           (owned),
    .rd_valid        (rd_valid),
    .rd_first        (rd_first),
    .rd_last         (rd_last),
    .rd_index        (rd_index),
    .lane_sel_a      (lane_sel_a),
    .lane_sel_b      (lane_sel_b),
    .lane_result     (lane_result),
    .lane_enable     (lane_enable),
    .bank_wen        (bank_wen),
    .bank_waddr      (bank_waddr),
    .bank_wdata      (bank_wdata),
    .solver_wen      (solver_wen),
    .solver_waddr    (solver_waddr),
    .solver_wdata    (solver_wdata),
    .solver_start    (solver_start),
    .solver_loading  (solver_loading),
    .solver_enable   (solver_enable),
    .solver_busy     (solver_busy),
    .solver_done     (solver_done),
    .solver_singular (solver_singular),
    .snap_req        (snap_req),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data)
  );

  // ----------------------------------------------------------------------
  // History and bank memories
  // ----------------------------------------------------------------------
  logic [63:0] history [2][128];
  logic [45:0] bank    [8][32];

  always @(posedge clk_sol) begin
    if (hist_ren[0]) begin
      hist_rdata0 <= history[0][hist_raddr];
    end
    if (hist_ren[1]) begin
      hist_rdata1 <= history[1][hist_raddr];
    end
    for (int b = 0; b < 8; b++) begin
      if (bank_wen[b]) begin
        bank[b][bank_waddr[b*5 +: 5]] <= bank_wdata[b*46 +: 46];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Case data
  // ----------------------------------------------------------------------
  logic [63:0] windows  [256];
  logic [45:0] expected [8*32];
  logic [21:0] loadings [BURSTS];
  logic [45:0] poison   [1];

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t %s", $time, text);
  endtask

  // ----------------------------------------------------------------------
  // Capture side model
  // ----------------------------------------------------------------------
  logic owned_meta;
  logic owned_rx;
  logic capture_writing = 1'b0;
  int   full_burst      = -1;

  always @(posedge clk_rx) begin
    owned_meta <= owned;
    owned_rx   <= owned_meta;
  end

  task automatic capture(input int burst);
    $readmemh($sformatf("%s/history_%0d.hex", case_dir, burst), windows);
    capture_writing = 1'b1;
    for (int n = 0; n < 256; n++) begin
      @(posedge clk_rx);
      history[n / 128][n % 128] <= windows[n];
    end
    @(posedge clk_rx);
    capture_writing = 1'b0;
    loading_held <= loadings[burst];
    full         <= 1'b1;
    full_burst   = burst;
    wait (owned_rx);

    // A clk_rx reset during the training drops full early, which must not
    // disturb the training
    if (burst == RX_RESET) begin
      repeat (500) @(posedge clk_rx);
      full <= 1'b0;
    end

    wait (!owned_rx);
    @(posedge clk_rx);
    full <= 1'b0;
  endtask

  // ----------------------------------------------------------------------
  // Solver model
  // ----------------------------------------------------------------------
  int          solve_left;
  int          owned_burst  = -1;
  int          checked      = 0;
  int          trained_tb   = 0;
  int          singular_tb  = 0;
  logic        compare_next = 1'b0;
  logic [45:0] solver_words [8];
  logic [4:0]  solver_addrs [8];

  always @(posedge clk_sol) begin
    for (int w = 0; w < 11; w++) begin
      solver_wdata[w*32 +: 32] <= $urandom;
    end
    solver_wdata[367:352] <= 16'($urandom);
    solver_waddr <= {$urandom, $urandom};
    if (!rst_n) begin
      solver_busy     <= 1'b0;
      solver_done     <= 1'b0;
      solver_singular <= 1'b0;
      solver_wen      <= '0;
      compare_next    <= 1'b0;
    end else begin
      solver_done  <= 1'b0;
      solver_wen   <= '0;
      compare_next <= 1'b0;

      if (solver_start) begin
        if (!solver_enable) fail("solver clock not enabled at start");
        if (solver_busy)    fail("start while the solver is busy");
        if (owned_burst < 0) fail("start without a trained burst");
        else if (solver_loading !== loadings[owned_burst]) fail("solver loading differs from the burst");
        solver_busy  <= 1'b1;
        solve_left   = SOLVE;
        compare_next <= 1'b1;
      end else if (solver_busy) begin
        if (!solver_enable) fail("solver clock gated while busy");
        solve_left--;

        // Write a word into each bank through the shared port
        if (solve_left == SOLVE - 20) begin
          for (int b = 0; b < 8; b++) begin
            solver_words[b] = {$urandom, $urandom};
            solver_addrs[b] = 5'd0;
            solver_wen[b]   <= 1'b1;
            solver_waddr[b*5 +: 5]   <= solver_addrs[b];
            solver_wdata[b*46 +: 46] <= solver_words[b];
          end
        end
        if (solve_left == SOLVE - 22) begin
          for (int b = 0; b < 8; b++) begin
            if (bank[b][solver_addrs[b]] !== solver_words[b]) fail($sformatf("solver write lost in bank %0d", b));
          end
        end

        if (solve_left == 0) begin
          solver_busy     <= 1'b0;
          solver_done     <= 1'b1;
          solver_singular <= ($urandom_range(2) == 0);
        end
      end
    end
  end

  // The status counters restart with the clk_sol reset
  int dones = 0;

  always @(posedge clk_sol) begin
    if (!rst_n) begin
      trained_tb  = 0;
      singular_tb = 0;
    end else if (solver_done) begin
      dones++;
      if (solver_singular) singular_tb++;
      else trained_tb++;
    end
  end

  // Compare the banks one edge after start, when the last write has landed
  always @(posedge clk_sol) begin
    if (compare_next) begin
      int bad;
      bad = 0;
      $readmemh($sformatf("%s/banks_%0d.hex", case_dir, owned_burst), expected);
      for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 32; a++) begin
          if (bank[b][a] !== expected[b*32 + a]) begin
            bad++;
            if (bad <= 8) fail($sformatf("burst %0d bank %0d address %0d holds %h, expected %h",
                                         owned_burst, b, a, bank[b][a], expected[b*32 + a]));
          end
        end
      end
      if (bad == 0) checked++;
      $display("burst %0d: %0d bank words differ", owned_burst, bad);
    end
  end

  // ----------------------------------------------------------------------
  // Handshake, read and timing monitors
  // ----------------------------------------------------------------------
  int   full_edges     = 0;
  logic full_low_seen  = 1'b1;
  logic owned_before   = 1'b0;
  logic training_tb    = 1'b0;
  int   reads          = 0;
  int   lane_cycles    = 0;
  int   expect_index   = 0;
  int   seen_edge      = -1;
  int   edge_count     = 0;
  int   start_figure   = -1;
  logic timed          = 1'b0;

  always @(posedge clk_sol) begin
    edge_count++;
    full_edges = full ? full_edges + 1 : 0;

    if (rst_n) begin
      // No unknown control output once reset has been applied
      if ((^{owned, rd_valid, rd_first, rd_last, lane_enable, bank_wen, solver_start,
             solver_enable, snap_ack, hist_ren, group_valid, group_first, group_last}) === 1'bx) begin
        fail("unknown control output");
      end

      // Ownership rules
      if (owned && !owned_before) begin
        if (full_edges < 3)  fail("owned raised before full was synchronized");
        if (!full_low_seen)  fail("owned raised again without full seen low");
        if (solver_busy)     fail("owned raised while the solver is busy");
        if (training_tb)     fail("owned raised during a training");
        owned_burst   = full_burst;
        full_low_seen = 1'b0;
        training_tb   = 1'b1;
        reads         = 0;
        lane_cycles   = 0;
        expect_index  = 0;
      end
      if (!owned && owned_before) begin
        if (reads != READS) fail($sformatf("owned dropped after %0d reads, expected %0d", reads, READS));
      end
      if (!owned && !full) begin
        full_low_seen = 1'b1;
      end

      // Reads only while owned, in order
      if (hist_ren != 2'b00) begin
        if (!owned) fail("history read while not owned");
        if (capture_writing) fail("history read while capture writes");
        if ({hist_ren[1], hist_raddr} != 8'(expect_index)) fail("history read out of order");
        if (hist_ren == 2'b11) fail("both history macros read");
        expect_index = (expect_index + 1) % 256;
        reads++;
      end

      // Lane clock only while lanes have work
      if (lane_enable) begin
        lane_cycles++;
        if (!training_tb) fail("lane clock enabled outside a training");
      end
      if (solver_busy && lane_enable) fail("lane clock enabled during the solve");

      if (solver_enable && !solver_busy && !solver_start && !solver_done) begin
        fail("solver clock enabled while idle");
      end

      // Start timing, counted from the edge that first samples full high
      if (full && full_edges == 1) begin
        timed     = !training_tb && !solver_busy;
        seen_edge = edge_count;
      end
      if (solver_start) begin
        if (lane_cycles != READS + SETTLE) fail($sformatf("lane clock on for %0d cycles", lane_cycles));
        if (timed) begin
          int figure;
          figure = edge_count - 1 - seen_edge;
          if (start_figure >= 0 && figure != start_figure) fail("start timing changed between bursts");
          start_figure = figure;
          if (figure > BUDGET) fail($sformatf("start after %0d cycles", figure));
          if (figure != START_CYCLE) fail($sformatf("start after %0d cycles, expected %0d", figure, START_CYCLE));
        end
      end
      if (solver_done) begin
        training_tb = 1'b0;
      end
    end else begin
      training_tb   = 1'b0;
      full_low_seen = 1'b1;
    end
    owned_before = owned;
  end

  // ----------------------------------------------------------------------
  // Status snapshot over a slow request clock
  // ----------------------------------------------------------------------
  logic snap_ack_meta;
  logic snap_ack_reg;

  always @(posedge clk_reg) begin
    snap_ack_meta <= snap_ack;
    snap_ack_reg  <= snap_ack_meta;
  end

  task automatic snapshot(input logic solving_expected);
    @(posedge clk_reg);
    snap_req <= 1'b1;
    wait (snap_ack_reg);
    if (snap_data[15:0] !== 16'(trained_tb))      fail("snapshot trained count");
    if (snap_data[31:16] !== 16'(singular_tb))    fail("snapshot singular count");
    if (snap_data[32] !== solving_expected)       fail("snapshot solving flag");
    @(posedge clk_reg);
    snap_req <= 1'b0;
    wait (!snap_ack_reg);
  endtask

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------
  int aborted = 0;

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case directory");
      $finish;
    end
    $readmemh({case_dir, "/loading.hex"}, loadings);
    for (int b = 0; b < 8; b++) begin
      for (int a = 0; a < 32; a++) begin
        bank[b][a] = 46'h155555555555;
      end
    end
    full     = 1'b0;
    snap_req = 1'b0;

    repeat (12) @(posedge clk_sol);
    rst_n <= 1'b1;

    fork
      begin
        for (int burst = 0; burst < BURSTS; burst++) begin
          capture(burst);
        end
      end
      begin
        // Reset clk_sol alone in the middle of the passes of one burst
        wait (owned && owned_burst == ABORT_BURST);
        repeat (900) @(posedge clk_sol);
        rst_n <= 1'b0;
        repeat (16) @(posedge clk_sol);
        rst_n <= 1'b1;
        aborted++;
      end
      begin
        // Reset clk_sol alone during a solve while the next history waits
        // as full, which must then be trained without a new full edge
        wait (solver_busy && owned_burst == RESET_SOLVE);
        repeat (SOLVE - 200) @(posedge clk_sol);
        if (!full || owned) fail("no waiting history at the solve reset");
        rst_n <= 1'b0;
        repeat (16) @(posedge clk_sol);
        rst_n <= 1'b1;
        aborted++;
      end
      begin
        // Snapshots while idle and during a solve
        wait (checked == 1 && solver_busy);
        repeat (40) @(posedge clk_sol);
        snapshot(1'b1);
        wait (!solver_busy && !solver_start);
        repeat (4) @(posedge clk_sol);
        snapshot(1'b0);
      end
    join_none

    wait (checked == BURSTS - 1 && aborted == 2);
    wait (!solver_busy && !solver_start && !training_tb);
    repeat (20) @(posedge clk_sol);
    snapshot(1'b0);
    repeat (20) @(posedge clk_sol);

    if (dones != BURSTS - 2) fail("done count differs from the trained bursts");
    $display("LANES %0d passes %0d bursts checked %0d solves done %0d",
             LANES, PASSES, checked, dones);
    $display("FIGURE start_cycles %0d", start_figure);
    if (errors == 0) $display("PASS tb_engine LANES=%0d", LANES);
    else $display("FAIL tb_engine LANES=%0d errors=%0d", LANES, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_engine LANES=%0d timeout", LANES);
    $finish;
  end

endmodule
