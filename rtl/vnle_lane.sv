// ======================================================================
// vnle_lane.sv  Multiply-accumulate lane of the correlation engine
// ======================================================================

module vnle_lane (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [143:0] terms,
  input  logic         ref_bit,
  input  logic         valid,
  input  logic         first,
  input  logic         last,

  input  logic [4:0]   sel_a,
  input  logic [4:0]   sel_b,

  output logic [23:0]  result
);

  // ----------------------------------------------------------------------
  // Term selects
  // ----------------------------------------------------------------------
  logic       take_select;
  logic [4:0] select_a;
  logic [4:0] select_b;
  logic [4:0] held_a;
  logic [4:0] held_b;

  // The first window of a pass already needs the new selects, so they are
  // used straight from the port in that cycle and held from then on.
  assign take_select = valid & first;
  assign select_a    = take_select ? sel_a : held_a;
  assign select_b    = take_select ? sel_b : held_b;

  always_ff @(posedge clk) begin
    held_a <= select_a;
    held_b <= select_b;
  end

  function automatic logic [7:0] pick(
    input logic [143:0] word,
    input logic         reference,
    input logic [4:0]   index
  );
    case (index)
      5'd0:    pick = word[0   +: 8];
      5'd1:    pick = word[8   +: 8];
      5'd2:    pick = word[16  +: 8];
      5'd3:    pick = word[24  +: 8];
      5'd4:    pick = word[32  +: 8];
      5'd5:    pick = word[40  +: 8];
      5'd6:    pick = word[48  +: 8];
      5'd7:    pick = word[56  +: 8];
      5'd8:    pick = word[64  +: 8];
      5'd9:    pick = word[72  +: 8];
      5'd10:   pick = word[80  +: 8];
      5'd11:   pick = word[88  +: 8];
      5'd12:   pick = word[96  +: 8];
      5'd13:   pick = word[104 +: 8];
      5'd14:   pick = word[112 +: 8];
      5'd15:   pick = word[120 +: 8];
      5'd16:   pick = word[128 +: 8];
      5'd17:   pick = word[136 +: 8];
      default: pick = reference ? 8'sd16 : -8'sd16;
    endcase
  endfunction

  // ----------------------------------------------------------------------
  // Stage 1, operands
  // ----------------------------------------------------------------------
  logic [7:0] operand_a;
  logic [7:0] operand_b;
  logic       first_1;
  logic       last_1;

  always_ff @(posedge clk) begin
    operand_a <= pick(terms, ref_bit, select_a);
    operand_b <= pick(terms, ref_bit, select_b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_1 <= 1'b0;
      last_1  <= 1'b0;
    end else begin
      first_1 <= take_select;
      last_1  <= valid & last;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2, product
  // ----------------------------------------------------------------------
  logic signed [15:0] product;
  logic               first_2;
  logic               last_2;

  always_ff @(posedge clk) begin
    product <= $signed(operand_a) * $signed(operand_b);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_2 <= 1'b0;
      last_2  <= 1'b0;
    end else begin
      first_2 <= first_1;
      last_2  <= last_1;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3, accumulate
  // ----------------------------------------------------------------------
  logic signed [23:0] accumulator;
  logic signed [23:0] addend;
  logic signed [23:0] sum;

  assign addend = first_2 ? 24'sd0 : accumulator;
  assign sum    = addend + 24'(product);

  always_ff @(posedge clk) begin
    accumulator <= sum;
    if (last_2) begin
      result <= sum;
    end
  end

endmodule
