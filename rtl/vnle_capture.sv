// ======================================================================
// vnle_capture.sv  Sample pass-through and window capture on clk_rx
// ======================================================================

module vnle_capture (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [383:0] rx_data,
  input  logic         rx_burst,
  output logic [383:0] eq_data,

  output logic         rx_ready,
  input  logic         cfg_req,
  input  logic [44:0]  cfg_data,
  output logic         cfg_ack,

  output logic [1:0]   hist_wen,
  output logic [6:0]   hist_waddr,
  output logic [63:0]  hist_wdata,
  output logic         full,
  input  logic         owned,
  output logic [21:0]  loading_held,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [34:0]  snap_data
);

  // ----------------------------------------------------------------------
  // Sample pass-through
  // ----------------------------------------------------------------------
  logic [383:0] s1;
  logic [383:0] s2;
  logic [383:0] s3;
  logic [383:0] s4;
  logic [383:0] s5;

  always_ff @(posedge clk) begin
    s1 <= rx_data;
    s2 <= s1;
    s3 <= s2;
    s4 <= s3;
    s5 <= s4;
  end

  assign eq_data = s5;

  // ----------------------------------------------------------------------
  // Level synchronizers
  // ----------------------------------------------------------------------
  logic cfg_req_sync;
  logic owned_sync;
  logic snap_req_sync;

  vnle_sync u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (cfg_req_sync)
  );

  vnle_sync u_sync_owned (
    .clk (clk),
    .d   (owned),
    .q   (owned_sync)
  );

  vnle_sync u_sync_snap_req (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  always_ff @(posedge clk) begin
    rx_ready <= rst_n;
  end

  // ----------------------------------------------------------------------
  // Configuration load
  // ----------------------------------------------------------------------
  logic        cfg_load;
  logic        cfg_valid;
  logic [1:0]  cfg_stride;
  logic [5:0]  cfg_phase;
  logic [14:0] cfg_seed;
  logic [21:0] cfg_loading;

  assign cfg_load = rst_n && cfg_req_sync && !cfg_ack;

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= cfg_req_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else if (cfg_load)
      cfg_valid <= 1'b1;
  end

  // A stride field of 0 is stored as 1.
  always_ff @(posedge clk) begin
    if (cfg_load) begin
      cfg_stride  <= (cfg_data[1:0] == 2'd0) ? 2'd1 : cfg_data[1:0];
      cfg_phase   <= cfg_data[7:2];
      cfg_seed    <= cfg_data[22:8];
      cfg_loading <= cfg_data[44:23];
    end
  end

  // ----------------------------------------------------------------------
  // History ownership
  // ----------------------------------------------------------------------
  localparam logic [1:0] FREE         = 2'd0;
  localparam logic [1:0] FILLING      = 2'd1;
  localparam logic [1:0] WAIT_OWNED   = 2'd2;
  localparam logic [1:0] WAIT_RELEASE = 2'd3;

  logic [1:0] state;
  logic       burst;
  logic       accept;
  logic       drop;
  logic       last_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      burst <= 1'b0;
    else
      burst <= rx_burst;
  end

  assign accept     = burst && cfg_valid && (state == FREE);
  assign drop       = burst && !accept;
  assign last_write = hist_wen[1] && (hist_waddr == 7'h7f);

  // Reset leaves the history waiting for owned low, because clk_sol may
  // still be reading it. The reset must outlast the owned round trip.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_RELEASE;
      full  <= 1'b0;
    end else begin
      case (state)
        FREE: begin
          if (accept)
            state <= FILLING;
        end
        FILLING: begin
          if (last_write) begin
            state <= WAIT_OWNED;
            full  <= 1'b1;
          end
        end
        WAIT_OWNED: begin
          if (owned_sync)
            state <= WAIT_RELEASE;
        end
        default: begin
          if (!owned_sync) begin
            state <= FREE;
            full  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Burst settings
  // ----------------------------------------------------------------------
  logic [1:0] burst_stride;
  logic [7:0] phase_high;
  logic [7:0] phase_low;

  always_ff @(posedge clk) begin
    if (accept) begin
      burst_stride <= cfg_stride;
      phase_high   <= 8'd1 << cfg_phase[5:3];
      phase_low    <= 8'd1 << cfg_phase[2:0];
      loading_held <= cfg_loading;
    end
  end

  // ----------------------------------------------------------------------
  // Window timing
  // ----------------------------------------------------------------------
  logic       selecting;
  logic       select;
  logic [1:0] stride_count;
  logic [7:0] window_count;

  assign select = selecting && (stride_count == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      selecting <= 1'b0;
    else if (accept)
      selecting <= 1'b1;
    else if (select && (window_count == 8'd255))
      selecting <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stride_count <= 2'd0;
      window_count <= 8'd0;
    end else if (accept) begin
      stride_count <= 2'd0;
      window_count <= 8'd0;
    end else if (select) begin
      stride_count <= burst_stride - 2'd1;
      window_count <= window_count + 8'd1;
    end else if (stride_count != 2'd0) begin
      stride_count <= stride_count - 2'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Preamble reference
  // ----------------------------------------------------------------------
  // The state holds symbols 64k to 64k+14 of the PRBS while s2 holds
  // burst word k, so it steps 64 symbols per cycle.
  function automatic logic [78:0] prbs_expand(input logic [14:0] start);
    logic [78:0] bits;
    bits[14:0] = start;
    for (int m = 15; m < 79; m++)
      bits[m] = bits[m-14] ^ bits[m-15];
    return bits;
  endfunction

  logic [14:0] prbs_state;
  logic [78:0] prbs_bits;

  assign prbs_bits = prbs_expand(prbs_state);

  always_ff @(posedge clk) begin
    if (accept)
      prbs_state <= cfg_seed;
    else if (selecting)
      prbs_state <= prbs_bits[78:64];
  end

  // ----------------------------------------------------------------------
  // Window select, coarse step
  // ----------------------------------------------------------------------
  // span holds samples 60..63 of the previous word, the centre word and
  // samples 0..3 of the next word, so window sample j is span[phase + j].
  logic [431:0] span;
  logic [95:0]  coarse_next;
  logic [7:0]   coarse_reference_next;
  logic [95:0]  coarse;
  logic [7:0]   coarse_reference;
  logic [7:0]   coarse_index;
  logic         coarse_valid;

  assign span = {s1[23:0], s2, s3[383:360]};

  always_comb begin
    coarse_next           = '0;
    coarse_reference_next = '0;
    for (int h = 0; h < 8; h++) begin
      coarse_next           = coarse_next | (span[48*h +: 96] & {96{phase_high[h]}});
      coarse_reference_next = coarse_reference_next | (prbs_bits[8*h +: 8] & {8{phase_high[h]}});
    end
  end

  always_ff @(posedge clk) begin
    coarse           <= coarse_next;
    coarse_reference <= coarse_reference_next;
    coarse_index     <= window_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      coarse_valid <= 1'b0;
    else
      coarse_valid <= select;
  end

  // ----------------------------------------------------------------------
  // Window select, fine step and history write
  // ----------------------------------------------------------------------
  logic [53:0] window_next;
  logic        reference_next;

  always_comb begin
    window_next    = '0;
    reference_next = 1'b0;
    for (int l = 0; l < 8; l++) begin
      window_next    = window_next | (coarse[6*l +: 54] & {54{phase_low[l]}});
      reference_next = reference_next | (coarse_reference[l] & phase_low[l]);
    end
  end

  always_ff @(posedge clk) begin
    hist_wdata <= {9'd0, reference_next, window_next};
    hist_waddr <= coarse_index[6:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hist_wen <= 2'b00;
    else
      hist_wen <= {coarse_valid && coarse_index[7], coarse_valid && !coarse_index[7]};
  end

  // ----------------------------------------------------------------------
  // Counters and status snapshot
  // ----------------------------------------------------------------------
  logic [15:0] captured;
  logic [15:0] dropped;
  logic        capturing;

  assign capturing = (state == FILLING);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      captured <= 16'd0;
      dropped  <= 16'd0;
    end else begin
      if (accept)
        captured <= captured + 16'd1;
      if (drop)
        dropped <= dropped + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      snap_ack <= 1'b0;
    else
      snap_ack <= snap_req_sync;
  end

  always_ff @(posedge clk) begin
    if (rst_n && snap_req_sync && !snap_ack)
      snap_data <= {cfg_valid, full, capturing, dropped, captured};
  end

endmodule
