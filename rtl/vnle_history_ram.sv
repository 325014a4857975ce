// ======================================================================
// vnle_history_ram.sv  History macro wrapper, 128 x 64 two-clock
// ======================================================================

module vnle_history_ram (
  input  logic        wclk,
  input  logic        scan_en,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic wclk_gated;
  logic rclk_gated;

  // Macro clock gates
  // Each port is clocked only in a cycle that writes or reads it, because
  // the macro draws its clock pin energy on every edge, enabled or not.
  // scan_en holds both open in shift, so that shift timing at the macro
  // is that of an ungated pin and the enables' random scan values do not
  // decide the macro clocks.
  vnle_clock_gate u_wclk_gate (
    .clk     (wclk),
    .enable  (wen),
    .scan_en (scan_en),
    .gclk    (wclk_gated)
  );

  vnle_clock_gate u_rclk_gate (
    .clk     (rclk),
    .enable  (ren),
    .scan_en (scan_en),
    .gclk    (rclk_gated)
  );

  // Enables also reach the macro, because it qualifies its own accesses
  fakeregfile_128x64 u_macro (
    .rdata_out (rdata),
    .raddr_in  (raddr),
    .ren_in    (ren),
    .wdata_in  (wdata),
    .waddr_in  (waddr),
    .wen_in    (wen),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_gated),
    .wclk      (wclk_gated)
  );

endmodule
