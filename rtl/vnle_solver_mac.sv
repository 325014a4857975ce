// ======================================================================
// vnle_solver_mac.sv  Multiply-accumulate lane of the solver
// ======================================================================

module vnle_solver_mac #(
  parameter int W       = 24,
  parameter int Y_COUNT = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // operand latch
  input  logic                     load,
  input  logic [W-1:0]             a_in,
  input  logic signed [W-1:0]      b,

  // product stage
  input  logic [2:0]               align,

  // accumulate stage
  input  logic [1:0]               acc_op,
  input  logic                     y_en,
  input  logic                     y_capture,
  input  logic [2:0]               y_index,
  input  logic [23:0]              capture,
  input  logic                     w_product,

  output logic [45:0]              product,
  output logic [45:0]              acc,
  output logic [45:0]              write_data,
  output logic [Y_COUNT*24-1:0]    y_all
);

  localparam int HALF = W / 2;

  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_SUB  = 2'd2;

  // ----------------------------------------------------------------------
  // Operand, b is shared by the four lanes
  // ----------------------------------------------------------------------
  logic signed [W-1:0] a;

  always_ff @(posedge clk) begin
    if (load) begin
      a <= a_in;
    end
  end

  // ----------------------------------------------------------------------
  // Multiplier stage 1, two half products
  // ----------------------------------------------------------------------
  logic signed [W+HALF-1:0] partial_high;
  logic signed [W+HALF:0]   partial_low;
  logic signed [HALF:0]     b_low;

  assign b_low = {1'b0, b[HALF-1:0]};

  always_ff @(posedge clk) begin
    partial_high <= a * $signed(b[W-1:HALF]);
    partial_low  <= a * b_low;
  end

  // ----------------------------------------------------------------------
  // Multiplier stage 2, sum and alignment
  // ----------------------------------------------------------------------
  logic signed [2*W-1:0] high_wide;
  logic signed [2*W-1:0] low_wide;
  logic signed [2*W-1:0] full;
  logic signed [2*W-1:0] shifted;

  assign high_wide = partial_high;
  assign low_wide  = partial_low;
  assign full      = (high_wide <<< HALF) + low_wide;

  always_comb begin
    case (align)
      3'd1:    shifted = full >>> 3;
      3'd2:    shifted = full >>> 6;
      3'd3:    shifted = full >>> 10;
      3'd4:    shifted = full >>> 14;
      default: shifted = full;
    endcase
  end

  always_ff @(posedge clk) begin
    product <= shifted[45:0];
  end

  // ----------------------------------------------------------------------
  // Accumulate stage
  // ----------------------------------------------------------------------
  logic [23:0] y [Y_COUNT];
  logic [23:0] y_selected;
  logic [45:0] minuend;
  logic [45:0] difference;

  assign y_selected = y[y_index];
  assign minuend    = y_en ? {{11{y_selected[23]}}, y_selected, 11'd0} : acc;
  assign difference = minuend - product;

  always_ff @(posedge clk) begin
    if (acc_op == ACC_LOAD) begin
      acc <= product;
    end else if (acc_op == ACC_SUB) begin
      acc <= difference;
    end

    if (y_en) begin
      y[y_index] <= y_capture ? capture : difference[34:11];
    end
  end

  assign write_data = w_product ? product : difference;

  always_comb begin
    for (int n = 0; n < Y_COUNT; n++) begin
      y_all[n*24 +: 24] = y[n];
    end
  end

endmodule
