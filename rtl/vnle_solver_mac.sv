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
  input  logic [W-1:0]             b_in,

  // product stage, one-hot shift select
  input  logic [4:0]               align,

  // accumulate stage, all from flip-flops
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

  localparam int P      = 2 * W;
  localparam int DIGITS = W / 2;

  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_SUB  = 2'd2;

  // ----------------------------------------------------------------------
  // Operands, b as radix-4 Booth digits
  // ----------------------------------------------------------------------
  // Every lane keeps its own copy of the b digits, because b is common to
  // the four lanes and one copy would fan out to all their rows.
  logic signed [W-1:0] a;
  logic [W:0]          b_pairs;
  logic [DIGITS-1:0]   digit_one;
  logic [DIGITS-1:0]   digit_two;
  logic [DIGITS-1:0]   digit_negative;

  assign b_pairs = {b_in, 1'b0};

  always_ff @(posedge clk) begin
    if (load) begin
      a <= a_in;
      for (int i = 0; i < DIGITS; i++) begin
        digit_one[i]      <= b_pairs[2*i] ^ b_pairs[2*i+1];
        digit_two[i]      <= (b_pairs[2*i+2] != b_pairs[2*i+1]) && (b_pairs[2*i+1] == b_pairs[2*i]);
        digit_negative[i] <= b_pairs[2*i+2] && !(b_pairs[2*i+1] && b_pairs[2*i]);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Multiplier stage 1, Booth rows and carry-save tree
  // ----------------------------------------------------------------------
  function automatic logic [2*P-1:0] compress(input logic [P-1:0] x,
                                              input logic [P-1:0] y,
                                              input logic [P-1:0] z);
    logic [P-1:0] sum;
    logic [P-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [P-1:0] rows   [DIGITS+1];
  logic [P-1:0] level1 [9];
  logic [P-1:0] level2 [6];
  logic [P-1:0] level3 [4];
  logic [P-1:0] level4 [3];
  logic [P-1:0] level5 [2];

  // A negative digit complements its row, and the +1 of the negation goes
  // into the last row at the digit's weight.
  always_comb begin
    rows[DIGITS] = '0;
    for (int i = 0; i < DIGITS; i++) begin
      logic [W:0] multiple;
      multiple = {a[W-1], a} & {(W+1){digit_one[i]}}
               | {a, 1'b0} & {(W+1){digit_two[i]}};
      rows[i]           = (P'($signed(multiple)) ^ {P{digit_negative[i]}}) << (2 * i);
      rows[DIGITS][2*i] = digit_negative[i];
    end
  end

  // 13 rows to 2
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      {level1[2*n+1], level1[2*n]} = compress(rows[3*n], rows[3*n+1], rows[3*n+2]);
    end
    level1[8] = rows[12];
    for (int n = 0; n < 3; n++) begin
      {level2[2*n+1], level2[2*n]} = compress(level1[3*n], level1[3*n+1], level1[3*n+2]);
    end
    for (int n = 0; n < 2; n++) begin
      {level3[2*n+1], level3[2*n]} = compress(level2[3*n], level2[3*n+1], level2[3*n+2]);
    end
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
  end

  logic [P-1:0] sum_row;
  logic [P-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row   <= level5[0];
    carry_row <= level5[1];
  end

  // ----------------------------------------------------------------------
  // Multiplier stage 2, final add and alignment
  // ----------------------------------------------------------------------
  logic signed [P-1:0] full;
  logic [45:0]         shifted;

  assign full = sum_row + carry_row;

  assign shifted = 46'(full)        & {46{align[0]}}
                 | 46'(full >>> 3)  & {46{align[1]}}
                 | 46'(full >>> 6)  & {46{align[2]}}
                 | 46'(full >>> 10) & {46{align[3]}}
                 | 46'(full >>> 14) & {46{align[4]}};

  always_ff @(posedge clk) begin
    product <= shifted;
  end

  // ----------------------------------------------------------------------
  // Accumulate stage
  // ----------------------------------------------------------------------
  // The y words are decoded by compare, because Yosys maps an indexed
  // array onto the full 3-bit index range and so kept 8 words for 5.
  logic [Y_COUNT-1:0][23:0] y;
  logic [23:0]              y_selected;
  logic [45:0]              minuend;
  logic [45:0]              difference;

  always_comb begin
    y_selected = '0;
    for (int n = 0; n < Y_COUNT; n++) begin
      if (y_index == 3'(n)) begin
        y_selected = y[n];
      end
    end
  end

  assign minuend    = y_en ? {{11{y_selected[23]}}, y_selected, 11'd0} : acc;
  assign difference = minuend - product;

  always_ff @(posedge clk) begin
    if (acc_op == ACC_LOAD) begin
      acc <= product;
    end else if (acc_op == ACC_SUB) begin
      acc <= difference;
    end

    for (int n = 0; n < Y_COUNT; n++) begin
      if (y_en && y_index == 3'(n)) begin
        y[n] <= y_capture ? capture : difference[34:11];
      end
    end
  end

  assign write_data = w_product ? product : difference;
  assign y_all      = y;

endmodule
