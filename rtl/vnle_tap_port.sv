// ======================================================================
// vnle_tap_port.sv  Tap transfer from clk_sol to the tap outputs
// ======================================================================

module vnle_tap_port (
  input  logic         clk_sol,
  input  logic         rst_sol_n,
  input  logic         done,
  input  logic         singular,
  input  logic [215:0] taps,

  input  logic         clk_rx,
  input  logic         rst_rx_n,
  output logic [215:0] tap_coef,
  output logic         tap_strobe
);

  logic         tap_req;
  logic         tap_ack;
  logic         ack_synced;
  logic         req_synced;
  logic         pending;
  logic         new_taps;
  logic         hold_load;
  logic         coef_load;
  logic [215:0] hold;

  // ======================================================================
  // clk_sol side
  // ======================================================================
  vnle_sync u_sync_ack (
    .clk (clk_sol),
    .d   (tap_ack),
    .q   (ack_synced)
  );

  assign new_taps = done & ~singular;

  // Load only with both levels low. After a reset drops tap_req, clk_rx can
  // still sample the register for a few cycles. That is safe because the reset
  // also clears pending, and the next done is a whole solve away.
  assign hold_load = (pending | new_taps) & ~tap_req & ~ack_synced;

  always_ff @(posedge clk_sol) begin
    if (!rst_sol_n) begin
      pending <= 1'b0;
      tap_req <= 1'b0;
    end else begin
      if (hold_load) begin
        pending <= 1'b0;
      end else if (new_taps) begin
        pending <= 1'b1;
      end

      if (hold_load) begin
        tap_req <= 1'b1;
      end else if (ack_synced) begin
        tap_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_sol) begin
    if (hold_load) begin
      hold <= taps;
    end
  end

  // ======================================================================
  // clk_rx side
  // ======================================================================
  vnle_sync u_sync_req (
    .clk (clk_rx),
    .d   (tap_req),
    .q   (req_synced)
  );

  assign coef_load = rst_rx_n & req_synced & ~tap_ack;

  always_ff @(posedge clk_rx) begin
    if (!rst_rx_n) begin
      tap_ack    <= 1'b0;
      tap_strobe <= 1'b0;
    end else begin
      tap_strobe <= coef_load;

      if (coef_load) begin
        tap_ack <= 1'b1;
      end else if (!req_synced) begin
        tap_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_rx) begin
    if (coef_load) begin
      tap_coef <= hold;
    end
  end

endmodule
