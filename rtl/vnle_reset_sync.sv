// ======================================================================
// vnle_reset_sync.sv  Port reset synchronizer with two delay stages
// ======================================================================

module vnle_reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic released;
  logic delay;
  logic delayed;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Two plain stages re-time the assertion as well, so the domain's
  // synchronous resets and clock-gate enables change only at clock edges.
  always_ff @(posedge clk) begin
    delay   <= released;
    delayed <= delay;
  end

  // Scan bypass
  assign rst_n = test_mode ? rst_port_n : delayed;

endmodule
