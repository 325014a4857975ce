// ======================================================================
// vnle_regs.sv  Register port, configuration shadow and status
// ======================================================================

module vnle_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_wr,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        rx_ready,
  output logic        cfg_req,
  output logic [44:0] cfg_data,
  input  logic        cfg_ack,

  output logic        rx_snap_req,
  input  logic        rx_snap_ack,
  input  logic [34:0] rx_snap_data,
  output logic        sol_snap_req,
  input  logic        sol_snap_ack,
  input  logic [32:0] sol_snap_data
);

  localparam logic [7:0]  ADDR_CONFIG   = 8'h00;
  localparam logic [7:0]  ADDR_SEED     = 8'h04;
  localparam logic [7:0]  ADDR_LOADING  = 8'h08;
  localparam logic [7:0]  ADDR_STATUS   = 8'h0C;
  localparam logic [7:0]  ADDR_ERRORS   = 8'h10;
  localparam logic [7:0]  ADDR_CAPTURED = 8'h14;
  localparam logic [7:0]  ADDR_TRAINED  = 8'h18;
  localparam logic [7:0]  ADDR_DROPPED  = 8'h1C;

  localparam logic [21:0] LOADING_MIN   = 22'd64;

  // ======================================================================
  // Synchronizers
  // ======================================================================
  logic rx_ready_synced;
  logic cfg_ack_synced;
  logic rx_snap_ack_synced;
  logic sol_snap_ack_synced;

  vnle_sync u_sync_rx_ready (
    .clk (clk),
    .d   (rx_ready),
    .q   (rx_ready_synced)
  );

  vnle_sync u_sync_cfg_ack (
    .clk (clk),
    .d   (cfg_ack),
    .q   (cfg_ack_synced)
  );

  vnle_sync u_sync_rx_snap_ack (
    .clk (clk),
    .d   (rx_snap_ack),
    .q   (rx_snap_ack_synced)
  );

  vnle_sync u_sync_sol_snap_ack (
    .clk (clk),
    .d   (sol_snap_ack),
    .q   (sol_snap_ack_synced)
  );

  // ======================================================================
  // Register port
  // ======================================================================
  logic access;
  logic write;
  logic write_config;
  logic write_seed;
  logic write_loading;
  logic write_errors;

  assign access        = reg_req & ~reg_ack;
  assign write         = access & reg_wr;
  assign write_config  = write & (reg_addr == ADDR_CONFIG);
  assign write_seed    = write & (reg_addr == ADDR_SEED);
  assign write_loading = write & (reg_addr == ADDR_LOADING);
  assign write_errors  = write & (reg_addr == ADDR_ERRORS);

  // ======================================================================
  // Configuration registers
  // ======================================================================
  logic [1:0]  stride;
  logic [5:0]  phase;
  logic [14:0] seed;
  logic [21:0] loading;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride  <= 2'd1;
      phase   <= 6'd0;
      seed    <= 15'h7FFF;
      loading <= 22'd1024;
    end else begin
      if (write_config) begin
        stride <= reg_wdata[1:0];
        phase  <= reg_wdata[13:8];
      end

      if (write_seed) begin
        seed <= reg_wdata[14:0];
      end

      if (write_loading) begin
        loading <= (reg_wdata[21:0] < LOADING_MIN) ? LOADING_MIN : reg_wdata[21:0];
      end
    end
  end

  // ======================================================================
  // Configuration transfer to clk_rx
  // ======================================================================
  logic rx_ready_previous;
  logic cfg_pending;
  logic cfg_load;

  // The shadow loads only with both levels low and never in reset, so clk_rx
  // never answers a request that a reset dropped from a changing shadow.
  assign cfg_load = rst_n & cfg_pending & ~cfg_req & ~cfg_ack_synced;

  always_ff @(posedge clk) begin
    // The reset queues one load itself, so a ready level that is already
    // high at release does not count as rising.
    if (!rst_n) begin
      rx_ready_previous <= 1'b1;
      cfg_pending       <= 1'b1;
      cfg_req           <= 1'b0;
    end else begin
      rx_ready_previous <= rx_ready_synced;

      if ((rx_ready_synced && !rx_ready_previous) || write_config || write_seed || write_loading) begin
        cfg_pending <= 1'b1;
      end else if (cfg_load) begin
        cfg_pending <= 1'b0;
      end

      if (cfg_load) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_synced) begin
        cfg_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_load) begin
      cfg_data <= {loading, seed, phase, stride};
    end
  end

  // ======================================================================
  // Snapshot requests
  // ======================================================================
  logic rx_snap_ack_previous;
  logic sol_snap_ack_previous;
  logic rx_snap_load;
  logic sol_snap_load;

  assign rx_snap_load  = rx_snap_ack_synced & ~rx_snap_ack_previous;
  assign sol_snap_load = sol_snap_ack_synced & ~sol_snap_ack_previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_snap_req           <= 1'b0;
      sol_snap_req          <= 1'b0;
      rx_snap_ack_previous  <= 1'b0;
      sol_snap_ack_previous <= 1'b0;
    end else begin
      rx_snap_req           <= ~rx_snap_ack_synced;
      sol_snap_req          <= ~sol_snap_ack_synced;
      rx_snap_ack_previous  <= rx_snap_ack_synced;
      sol_snap_ack_previous <= sol_snap_ack_synced;
    end
  end

  // ======================================================================
  // Snapshot copies
  // ======================================================================
  logic        rx_cfg_valid;
  logic        rx_full;
  logic        rx_capturing;
  logic [15:0] rx_dropped;
  logic [15:0] rx_captured;
  logic        sol_solving;
  logic [15:0] sol_singular;
  logic [15:0] sol_trained;
  logic        rx_snap_seen;
  logic        sol_snap_seen;
  logic        dropped_changed;
  logic        singular_changed;
  logic        dropped_event;
  logic        singular_event;

  // While rx_ready is low the clk_rx domain is in reset and its counters are 0.
  // The copy follows at once, so the first snapshot after that reset is
  // compared against 0 and a drop during the configuration reload is flagged.
  // The first snapshot after a clk_reg reset only fills the copy, because the
  // far counts are older than the reset.
  assign dropped_changed  = (rx_snap_data[31:16] != rx_dropped) & (rx_snap_data[31:16] != 16'd0);
  assign singular_changed = (sol_snap_data[31:16] != sol_singular) & (sol_snap_data[31:16] != 16'd0);
  assign dropped_event    = rx_snap_seen & rx_snap_load & dropped_changed;
  assign singular_event   = sol_snap_seen & sol_snap_load & singular_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_snap_seen  <= 1'b0;
      sol_snap_seen <= 1'b0;
    end else begin
      if (rx_snap_load) begin
        rx_snap_seen <= 1'b1;
      end

      if (sol_snap_load) begin
        sol_snap_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !rx_ready_synced) begin
      rx_cfg_valid <= 1'b0;
      rx_full      <= 1'b0;
      rx_capturing <= 1'b0;
      rx_dropped   <= 16'd0;
      rx_captured  <= 16'd0;
    end else if (rx_snap_load) begin
      rx_cfg_valid <= rx_snap_data[34];
      rx_full      <= rx_snap_data[33];
      rx_capturing <= rx_snap_data[32];
      rx_dropped   <= rx_snap_data[31:16];
      rx_captured  <= rx_snap_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sol_solving  <= 1'b0;
      sol_singular <= 16'd0;
      sol_trained  <= 16'd0;
    end else if (sol_snap_load) begin
      sol_solving  <= sol_snap_data[32];
      sol_singular <= sol_snap_data[31:16];
      sol_trained  <= sol_snap_data[15:0];
    end
  end

  // ======================================================================
  // Sticky errors
  // ======================================================================
  logic error_singular;
  logic error_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_singular <= 1'b0;
      error_dropped  <= 1'b0;
    end else begin
      if (singular_event) begin
        error_singular <= 1'b1;
      end else if (write_errors && reg_wdata[0]) begin
        error_singular <= 1'b0;
      end

      if (dropped_event) begin
        error_dropped <= 1'b1;
      end else if (write_errors && reg_wdata[1]) begin
        error_dropped <= 1'b0;
      end
    end
  end

  // ======================================================================
  // Read data and acknowledge
  // ======================================================================
  logic        config_loaded;
  logic [31:0] read_value;

  assign config_loaded = rx_cfg_valid & ~cfg_pending & ~(cfg_req & ~cfg_ack_synced);

  always_comb begin
    read_value = 32'd0;
    case (reg_addr)
      ADDR_CONFIG:   read_value = {18'd0, phase, 6'd0, stride};
      ADDR_SEED:     read_value = {17'd0, seed};
      ADDR_LOADING:  read_value = {10'd0, loading};
      ADDR_STATUS:   read_value = {28'd0, sol_solving, rx_full, rx_capturing, config_loaded};
      ADDR_ERRORS:   read_value = {30'd0, error_dropped, error_singular};
      ADDR_CAPTURED: read_value = {16'd0, rx_captured};
      ADDR_TRAINED:  read_value = {16'd0, sol_trained};
      ADDR_DROPPED:  read_value = {16'd0, rx_dropped};
      default:       read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (access) begin
      reg_ack   <= 1'b1;
      reg_rdata <= reg_wr ? 32'd0 : read_value;
    end else if (reg_ack && !reg_req) begin
      reg_ack   <= 1'b0;
      reg_rdata <= 32'd0;
    end
  end

endmodule
