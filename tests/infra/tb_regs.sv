// ======================================================================
// tb_regs.sv  Register port, configuration and status testbench
// ======================================================================

`timescale 1ps/1ps

module tb_regs;

  // ======================================================================
  // Clocks and resets
  // ======================================================================
  localparam int REG_PERIOD    = 10000;
  localparam int INPUT_DELAY   = 5000;
  localparam int RESET_SPEC    = 160000;
  localparam int RESET_DERIVED = 43000;

  localparam logic [7:0] CONFIG   = 8'h00;
  localparam logic [7:0] SEED     = 8'h04;
  localparam logic [7:0] LOADING  = 8'h08;
  localparam logic [7:0] STATUS   = 8'h0C;
  localparam logic [7:0] ERRORS   = 8'h10;
  localparam logic [7:0] CAPTURED = 8'h14;
  localparam logic [7:0] TRAINED  = 8'h18;
  localparam logic [7:0] DROPPED  = 8'h1C;

  logic clk_reg = 1'b0;
  logic clk_rx  = 1'b0;
  logic clk_sol = 1'b0;
  logic rst_reg_port_n = 1'b0;
  logic rst_rx_port_n  = 1'b0;
  logic rst_sol_port_n = 1'b0;
  logic rst_reg_n;
  logic rst_rx_n;
  logic rst_sol_n;

  always #(REG_PERIOD / 2) clk_reg = ~clk_reg;

  // Functional clocks by default, +slow_clocks runs every domain at 100 MHz
  int  rx_half       = 643;
  int  sol_high      = 555;
  int  sol_low       = 556;
  int  reset_derived = RESET_DERIVED;
  bit  slow_clocks   = 1'b0;

  initial begin
    if ($test$plusargs("slow_clocks")) begin
      slow_clocks   = 1'b1;
      rx_half       = 5000;
      sol_high      = 5000;
      sol_low       = 5000;
      reset_derived = 60000;
    end
  end

  initial begin
    #377;
    forever begin
      #(rx_half) clk_rx = ~clk_rx;
    end
  end

  initial begin
    #101;
    forever begin
      #(sol_high) clk_sol = 1'b1;
      #(sol_low) clk_sol = 1'b0;
    end
  end

  vnle_reset_sync u_rst_reg (
    .clk        (clk_reg),
    .rst_port_n (rst_reg_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_reg_n)
  );

  vnle_reset_sync u_rst_rx (
    .clk        (clk_rx),
    .rst_port_n (rst_rx_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_rx_n)
  );

  vnle_reset_sync u_rst_sol (
    .clk        (clk_sol),
    .rst_port_n (rst_sol_port_n),
    .test_mode  (1'b0),
    .rst_n      (rst_sol_n)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  // ======================================================================
  // Device under test
  // ======================================================================
  logic        reg_req   = 1'b0;
  logic        reg_wr    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        rx_ready;
  logic        cfg_req;
  logic [44:0] cfg_data;
  logic        cfg_ack;
  logic        rx_snap_req;
  logic        rx_snap_ack;
  logic [34:0] rx_snap_data;
  logic        sol_snap_req;
  logic        sol_snap_ack;
  logic [32:0] sol_snap_data;

  vnle_regs u_dut (
    .clk           (clk_reg),
    .rst_n         (rst_reg_n),
    .reg_req       (reg_req),
    .reg_wr        (reg_wr),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .rx_ready      (rx_ready),
    .cfg_req       (cfg_req),
    .cfg_data      (cfg_data),
    .cfg_ack       (cfg_ack),
    .rx_snap_req   (rx_snap_req),
    .rx_snap_ack   (rx_snap_ack),
    .rx_snap_data  (rx_snap_data),
    .sol_snap_req  (sol_snap_req),
    .sol_snap_ack  (sol_snap_ack),
    .sol_snap_data (sol_snap_data)
  );

  // ======================================================================
  // clk_rx side stand-in
  // ======================================================================
  logic        cfg_req_rx;
  logic        rx_snap_req_rx;
  logic [44:0] rx_config;
  logic        rx_cfg_valid;
  logic        rx_full      = 1'b0;
  logic        rx_capturing = 1'b0;
  logic [15:0] rx_dropped   = '0;
  logic [15:0] rx_captured  = '0;
  int          cfg_loads    = 0;
  time         cfg_data_changed = 0;

  vnle_sync u_rx_sync_cfg (
    .clk (clk_rx),
    .d   (cfg_req),
    .q   (cfg_req_rx)
  );

  vnle_sync u_rx_sync_snap (
    .clk (clk_rx),
    .d   (rx_snap_req),
    .q   (rx_snap_req_rx)
  );

  always @(cfg_data) begin
    cfg_data_changed = $time;
  end

  always @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      rx_ready     <= 1'b0;
      cfg_ack      <= 1'b0;
      rx_cfg_valid <= 1'b0;
      rx_snap_ack  <= 1'b0;
      rx_dropped   = '0;
      rx_captured  = '0;
      rx_full      = 1'b0;
      rx_capturing = 1'b0;
    end else begin
      rx_ready <= 1'b1;

      if (cfg_req_rx && !cfg_ack) begin
        if ($time - cfg_data_changed < 2 * rx_half) begin
          fail("clk_rx loads cfg_data less than one clk_rx period after it changed");
        end
        rx_config    <= cfg_data;
        rx_cfg_valid <= 1'b1;
        cfg_ack      <= 1'b1;
        cfg_loads++;
      end else if (!cfg_req_rx) begin
        cfg_ack <= 1'b0;
      end

      if (rx_snap_req_rx && !rx_snap_ack) begin
        rx_snap_data <= {rx_cfg_valid, rx_full, rx_capturing, rx_dropped, rx_captured};
        rx_snap_ack  <= 1'b1;
      end else if (!rx_snap_req_rx) begin
        rx_snap_ack <= 1'b0;
      end
    end
  end

  // The shadow may load only while clk_rx cannot sample it
  always @(posedge clk_reg) begin
    if (u_dut.cfg_load === 1'b1) begin
      if (cfg_req !== 1'b0 || cfg_ack !== 1'b0 || u_rx_sync_cfg.meta !== 1'b0 || cfg_req_rx !== 1'b0) begin
        fail("configuration shadow loads while clk_rx may sample it");
      end
    end
  end

  // ======================================================================
  // clk_sol side stand-in
  // ======================================================================
  logic        sol_snap_req_sol;
  logic        sol_solving  = 1'b0;
  logic [15:0] sol_singular = '0;
  logic [15:0] sol_trained  = '0;

  vnle_sync u_sol_sync_snap (
    .clk (clk_sol),
    .d   (sol_snap_req),
    .q   (sol_snap_req_sol)
  );

  always @(posedge clk_sol) begin
    if (!rst_sol_n) begin
      sol_snap_ack <= 1'b0;
      sol_singular = '0;
      sol_trained  = '0;
      sol_solving  = 1'b0;
    end else if (sol_snap_req_sol && !sol_snap_ack) begin
      sol_snap_data <= {sol_solving, sol_singular, sol_trained};
      sol_snap_ack  <= 1'b1;
    end else if (!sol_snap_req_sol) begin
      sol_snap_ack <= 1'b0;
    end
  end

  // ======================================================================
  // Register port protocol monitor
  // ======================================================================
  logic ack_expected;
  bit   ack_known = 1'b0;
  bit   write_accepted = 1'b0;
  int   accesses  = 0;

  always @(posedge clk_reg) begin
    if (ack_known && reg_ack !== ack_expected) begin
      fail($sformatf("reg_ack is %b, protocol expects %b", reg_ack, ack_expected));
    end
    if (reg_ack === 1'b1 && write_accepted && reg_rdata !== 32'd0) begin
      fail("reg_rdata not zero for a write");
    end

    if (rst_reg_n === 1'b0) begin
      ack_expected = 1'b0;
      ack_known    = 1'b1;
    end else if (rst_reg_n === 1'b1 && ack_known) begin
      if (reg_req && !reg_ack) begin
        ack_expected   = 1'b1;
        write_accepted = reg_wr;
        accesses++;
      end else if (reg_ack && !reg_req) begin
        ack_expected = 1'b0;
      end
    end
  end

  // ======================================================================
  // Host
  // ======================================================================
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int cycles;
    @(posedge clk_reg);
    #(INPUT_DELAY);
    reg_req   = 1'b1;
    reg_wr    = write;
    reg_addr  = address;
    reg_wdata = data;
    cycles    = 0;
    do begin
      logic in_reset;
      in_reset = (rst_reg_n !== 1'b1);
      @(posedge clk_reg);
      if (in_reset) begin
        cycles = 0;
      end
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 1000);
    read_data = reg_rdata;
    if (cycles != 2) begin
      fail($sformatf("acknowledge after %0d edges out of reset", cycles));
    end
    #(INPUT_DELAY);
    reg_req   = 1'b0;
    reg_wr    = $urandom;
    reg_addr  = $urandom;
    reg_wdata = $urandom;
    do begin
      @(posedge clk_reg);
    end while (reg_ack !== 1'b0);
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic check_reg(input logic [7:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    access(1'b0, address, 32'd0, value);
    if (value !== expected) begin
      fail($sformatf("%s: read %h at %h, expected %h", label, value, address, expected));
    end
  endtask

  task automatic settle();
    repeat (40) @(posedge clk_reg);
  endtask

  // ======================================================================
  // Expected configuration
  // ======================================================================
  logic [1:0]  stride_expected;
  logic [5:0]  phase_expected;
  logic [14:0] seed_expected;
  logic [21:0] loading_expected;

  task automatic expect_reset_config();
    stride_expected  = 2'd1;
    phase_expected   = 6'd0;
    seed_expected    = 15'h7FFF;
    loading_expected = 22'd1024;
  endtask

  task automatic check_config(input string label);
    check_reg(CONFIG, {18'd0, phase_expected, 6'd0, stride_expected}, label);
    check_reg(SEED, {17'd0, seed_expected}, label);
    check_reg(LOADING, {10'd0, loading_expected}, label);
    if (rx_config !== {loading_expected, seed_expected, phase_expected, stride_expected}) begin
      fail($sformatf("%s: clk_rx holds %h", label, rx_config));
    end
    check_reg(STATUS, {28'd0, sol_solving, rx_full, rx_capturing, 1'b1}, label);
  endtask

  int  rx_snap_loads   = 0;
  int  sol_snap_loads  = 0;
  int  rx_loads_start;
  int  sol_loads_start;
  real rx_snap_period;
  real sol_snap_period;

  always @(posedge clk_reg) begin
    if (u_dut.rx_snap_load === 1'b1) begin
      rx_snap_loads++;
    end
    if (u_dut.sol_snap_load === 1'b1) begin
      sol_snap_loads++;
    end
  end

  int loaded_seen  = 0;
  int loading_seen = 0;

  // CONFIG_LOADED may lag, but must never claim a configuration that clk_rx lacks
  task automatic check_loaded_sound(input string label);
    logic [31:0] value;
    access(1'b0, STATUS, 32'd0, value);
    if (value[0] && rx_config !== {loading_expected, seed_expected, phase_expected, stride_expected}) begin
      fail($sformatf("%s: CONFIG_LOADED set while clk_rx holds %h", label, rx_config));
    end
    if (value[0]) begin
      loaded_seen++;
    end else begin
      loading_seen++;
    end
  endtask

  localparam int DOMAIN_REG = 0;
  localparam int DOMAIN_RX  = 1;
  localparam int DOMAIN_SOL = 2;

  task automatic pulse_reset(input int domain, input int length);
    case (domain)
      DOMAIN_REG: rst_reg_port_n = 1'b0;
      DOMAIN_RX:  rst_rx_port_n  = 1'b0;
      default:    rst_sol_port_n = 1'b0;
    endcase
    #(length);
    case (domain)
      DOMAIN_REG: rst_reg_port_n = 1'b1;
      DOMAIN_RX:  rst_rx_port_n  = 1'b1;
      default:    rst_sol_port_n = 1'b1;
    endcase
  endtask

  // ======================================================================
  // Tests
  // ======================================================================
  logic [31:0] value;
  int          loads_before;
  int          lengths [2];
  logic [31:0] loading_writes [8] = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65, 32'h0040_0000, 32'hFFFF_FFFF, 32'h003F_FFC0};
  logic [7:0]  unlisted [8] = '{8'h01, 8'h02, 8'h03, 8'h0D, 8'h20, 8'h24, 8'h80, 8'hFC};

  initial begin
    #1;
    lengths = '{RESET_SPEC, reset_derived};
    expect_reset_config();
    #(RESET_SPEC);
    rst_reg_port_n = 1'b1;
    rst_rx_port_n  = 1'b1;
    rst_sol_port_n = 1'b1;

    // Status right after reset, then reset values
    repeat (6) @(posedge clk_reg);
    check_reg(STATUS, 32'd0, "status before the first load");
    settle();
    check_config("reset values");
    check_reg(ERRORS, 32'd0, "errors after reset");
    check_reg(CAPTURED, 32'd0, "captured after reset");
    check_reg(TRAINED, 32'd0, "trained after reset");
    check_reg(DROPPED, 32'd0, "dropped after reset");

    // Snapshot refresh period over 10 us without traffic
    rx_loads_start  = rx_snap_loads;
    sol_loads_start = sol_snap_loads;
    #(10_000_000);
    rx_snap_period  = 10_000.0 / real'(rx_snap_loads - rx_loads_start);
    sol_snap_period = 10_000.0 / real'(sol_snap_loads - sol_loads_start);

    // Read and write fields
    rst_rx_port_n = 1'b0;
    settle();
    check_reg(STATUS, 32'd0, "rx in reset");
    write_reg(CONFIG, 32'hFFFF_FFFF);
    stride_expected = 2'd3;
    phase_expected  = 6'd63;
    settle();
    check_reg(STATUS, 32'd0, "write while rx is in reset");
    rst_rx_port_n = 1'b1;
    settle();
    check_config("config all ones");
    write_reg(CONFIG, 32'h0000_2A00);
    stride_expected = 2'd0;
    phase_expected  = 6'd42;
    write_reg(SEED, 32'hFFFF_FFFF);
    seed_expected = 15'h7FFF;
    settle();
    check_config("stride zero");
    write_reg(SEED, 32'd0);
    seed_expected = 15'd0;
    settle();
    check_config("seed zero");

    foreach (loading_writes[i]) begin
      write_reg(LOADING, loading_writes[i]);
      loading_expected = (loading_writes[i][21:0] < 22'd64) ? 22'd64 : loading_writes[i][21:0];
      check_reg(LOADING, {10'd0, loading_expected}, $sformatf("loading %h", loading_writes[i]));
    end
    settle();
    check_config("loading");

    // Unlisted addresses and read-only registers
    foreach (unlisted[i]) begin
      write_reg(unlisted[i], 32'hFFFF_FFFF);
      check_reg(unlisted[i], 32'd0, "unlisted address");
    end
    rx_dropped  = 16'd7;
    rx_captured = 16'd9;
    sol_trained = 16'd5;
    settle();
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(CAPTURED, 32'hFFFF_FFFF);
    write_reg(TRAINED, 32'hFFFF_FFFF);
    write_reg(DROPPED, 32'hFFFF_FFFF);
    check_reg(CAPTURED, 32'd9, "captured");
    check_reg(TRAINED, 32'd5, "trained");
    check_reg(DROPPED, 32'd7, "dropped");
    check_config("after unlisted writes");

    // Status bits follow the snapshots
    rx_capturing = 1'b1;
    settle();
    check_reg(STATUS, 32'h3, "capturing");
    rx_capturing = 1'b0;
    rx_full      = 1'b1;
    sol_solving  = 1'b1;
    settle();
    check_reg(STATUS, 32'hD, "full and solving");
    rx_full     = 1'b0;
    sol_solving = 1'b0;

    // Sticky errors
    check_reg(ERRORS, 32'h2, "dropped count rose");
    write_reg(ERRORS, 32'h1);
    check_reg(ERRORS, 32'h2, "write 1 to the other bit");
    write_reg(ERRORS, 32'h0);
    check_reg(ERRORS, 32'h2, "write 0");
    write_reg(ERRORS, 32'h2);
    check_reg(ERRORS, 32'h0, "dropped cleared");
    settle();
    check_reg(ERRORS, 32'h0, "unchanged count sets nothing");
    sol_singular = 16'd1;
    settle();
    check_reg(ERRORS, 32'h1, "singular count rose");
    rx_dropped = 16'd8;
    settle();
    check_reg(ERRORS, 32'h3, "both set");
    write_reg(ERRORS, 32'hFFFF_FFFF);
    check_reg(ERRORS, 32'h0, "both cleared");

    // A far-side reset returns a count to zero and sets nothing
    pulse_reset(DOMAIN_SOL, RESET_SPEC);
    settle();
    check_reg(ERRORS, 32'h0, "sol reset");
    check_reg(TRAINED, 32'd0, "trained after sol reset");
    pulse_reset(DOMAIN_RX, RESET_SPEC);
    settle();
    check_reg(ERRORS, 32'h0, "rx reset");
    check_reg(DROPPED, 32'd0, "dropped after rx reset");
    check_config("rx reset resends the configuration");

    // A drop during the reload after an rx reset, back to the old count
    rx_dropped = 16'd1;
    settle();
    write_reg(ERRORS, 32'h2);
    pulse_reset(DOMAIN_RX, reset_derived);
    do begin
      @(posedge clk_rx);
    end while (!(rst_rx_n));
    rx_dropped = 16'd1;
    settle();
    check_reg(ERRORS, 32'h2, "drop right after an rx reset");
    write_reg(ERRORS, 32'h2);

    // A write while a load is in flight sends one more load
    loads_before = cfg_loads;
    write_reg(CONFIG, 32'h0000_0502);
    stride_expected = 2'd2;
    phase_expected  = 6'd5;
    if (!(u_dut.cfg_req || u_dut.cfg_ack_synced)) begin
      fail("first load not in flight at the second write");
    end
    write_reg(SEED, 32'h0000_1234);
    seed_expected = 15'h1234;
    if (!(u_dut.cfg_req || u_dut.cfg_ack_synced)) begin
      fail("load not in flight at the second write");
    end
    settle();
    check_config("write during a load");
    if (cfg_loads - loads_before != 2) begin
      fail($sformatf("%0d loads for two writes during one load", cfg_loads - loads_before));
    end

    // A third write at each point of the load that the second one caused
    for (int gap = 0; gap < 16; gap++) begin
      write_reg(SEED, 32'(gap));
      write_reg(CONFIG, 32'(gap));
      repeat (gap) @(posedge clk_reg);
      write_reg(LOADING, 32'd100 + 32'(gap));
      seed_expected    = 15'(gap);
      stride_expected  = 2'(gap);
      phase_expected   = 6'd0;
      loading_expected = 22'd100 + 22'(gap);
      check_loaded_sound($sformatf("third write %0d cycles after the second", gap));
      settle();
      check_config($sformatf("third write %0d cycles after the second", gap));
    end

    // Writes at random points of the loads
    repeat (200) begin
      logic [31:0] data;
      data = $urandom;
      case ($urandom_range(0, 2))
        0: begin
          write_reg(CONFIG, data);
          stride_expected = data[1:0];
          phase_expected  = data[13:8];
        end
        1: begin
          write_reg(SEED, data);
          seed_expected = data[14:0];
        end
        default: begin
          write_reg(LOADING, data);
          loading_expected = (data[21:0] < 22'd64) ? 22'd64 : data[21:0];
        end
      endcase
      check_loaded_sound("random writes");
      repeat ($urandom_range(0, 5)) @(posedge clk_reg);
    end
    settle();
    check_config("random writes");

    // Configuration resend after rx ready, with the rx reset in each cycle of a load
    foreach (lengths[l]) begin
      for (int k = 0; k < 40; k++) begin
        write_reg(LOADING, 32'd100 + k);
        loading_expected = 22'd100 + 22'(k);
        repeat (k) @(posedge clk_rx);
        #($urandom_range(0, 2 * rx_half - 1));
        pulse_reset(DOMAIN_RX, lengths[l]);
        settle();
        check_config($sformatf("rx reset %0d clk_rx cycles into a load", k));
      end
    end

    // clk_reg reset in each cycle of a load, with a request waiting at release
    rx_dropped   = 16'd3;
    sol_singular = 16'd4;
    settle();
    foreach (lengths[l]) begin
      for (int k = 0; k < 12; k++) begin
        fork
          write_reg(SEED, 32'd200 + k);
          begin
            repeat (k) @(posedge clk_reg);
            #($urandom_range(0, 9999));
            pulse_reset(DOMAIN_REG, lengths[l]);
          end
        join
        settle();
        fork
          pulse_reset(DOMAIN_REG, lengths[l]);
          begin
            #(lengths[l] / 2);
            reg_req   = 1'b1;
            reg_wr    = 1'b0;
            reg_addr  = SEED;
            do begin
              @(posedge clk_reg);
            end while (!(reg_ack));
            if (reg_rdata !== 32'h7FFF) begin
              fail("first read after a clk_reg reset");
            end
            #(INPUT_DELAY);
            reg_req = 1'b0;
            do begin
              @(posedge clk_reg);
            end while (!(!reg_ack));
          end
        join
        expect_reset_config();
        settle();
        check_config($sformatf("reg reset %0d cycles into a load", k));
        check_reg(ERRORS, 32'd0, "errors after a clk_reg reset");
        check_reg(DROPPED, 32'd3, "dropped after a clk_reg reset");
      end
    end

    // All three resets together from random points
    repeat (30) begin
      int length;
      length = lengths[$urandom_range(0, 1)];
      write_reg(CONFIG, $urandom);
      repeat ($urandom_range(0, 6)) @(posedge clk_reg);
      fork
        begin
          #($urandom_range(0, 20000));
          pulse_reset(DOMAIN_REG, length);
        end
        begin
          #($urandom_range(0, 20000));
          pulse_reset(DOMAIN_RX, length);
        end
        begin
          #($urandom_range(0, 20000));
          pulse_reset(DOMAIN_SOL, length);
        end
      join
      expect_reset_config();
      settle();
      check_config("all resets");
      check_reg(ERRORS, 32'd0, "errors after all resets");
    end

    $display("RESULT regs slow_clocks=%0d accesses=%0d cfg_loads=%0d status_loaded=%0d status_loading=%0d snapshot_period_ns rx=%0.1f sol=%0.1f",
             slow_clocks, accesses, cfg_loads, loaded_seen, loading_seen, rx_snap_period, sol_snap_period);
    if (errors == 0) begin
      $display("PASS tb_regs");
    end else begin
      $display("FAIL tb_regs errors=%0d", errors);
    end
    $finish;
  end

endmodule
