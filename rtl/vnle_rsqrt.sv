// ======================================================================
// vnle_rsqrt.sv  Reciprocal square root of the solver pivot
// ======================================================================

module vnle_rsqrt #(
  parameter int W = 24
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic [45:0]        d,
  input  logic [W-1:0]       h,
  output logic               ready_soon,
  output logic               r_done,
  output logic               c_done,
  output logic [W-1:0]       rm,
  output logic [3:0]         e,
  output logic [W-2:0]       r,
  output logic [W-1:0]       c
);

  // ----------------------------------------------------------------------
  // Stage valids
  // ----------------------------------------------------------------------
  logic [12:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:1], start};
    end
  end

  assign ready_soon = valid[7];
  assign r_done     = valid[10];
  assign c_done     = valid[12];

  // ----------------------------------------------------------------------
  // Normalize, d = m 4^e with m in [1, 4)
  // ----------------------------------------------------------------------
  logic [5:0]  msb;
  logic [3:0]  exponent;
  logic [45:0] d_shifted;

  always_comb begin
    msb = 6'd0;
    for (int n = 0; n < 46; n++) begin
      if (d[n]) begin
        msb = 6'(n);
      end
    end
  end

  assign exponent  = (msb >= 6'd22) ? 4'((msb - 6'd22) >> 1) : 4'd0;
  assign d_shifted = d >> {exponent, 1'b0};

  logic [3:0]  e_stage;
  logic [23:0] m_stage;

  always_ff @(posedge clk) begin
    if (start) begin
      e_stage <= exponent;
      m_stage <= d_shifted[23:0];
    end
  end

  // ----------------------------------------------------------------------
  // Table
  // ----------------------------------------------------------------------
  logic [26:0] entry;

  // secant table over m in [1, 4), index m[23:17]
  always_comb begin
    case (m_stage[23:17])
      7'd32 : entry = {16'd65533, 11'd2001};
      7'd33 : entry = {16'd64533, 11'd1912};
      7'd34 : entry = {16'd63577, 11'd1830};
      7'd35 : entry = {16'd62662, 11'd1753};
      7'd36 : entry = {16'd61786, 11'd1681};
      7'd37 : entry = {16'd60945, 11'd1615};
      7'd38 : entry = {16'd60138, 11'd1552};
      7'd39 : entry = {16'd59362, 11'd1493};
      7'd40 : entry = {16'd58616, 11'd1439};
      7'd41 : entry = {16'd57896, 11'd1387};
      7'd42 : entry = {16'd57203, 11'd1338};
      7'd43 : entry = {16'd56534, 11'd1292};
      7'd44 : entry = {16'd55888, 11'd1249};
      7'd45 : entry = {16'd55264, 11'd1208};
      7'd46 : entry = {16'd54660, 11'd1169};
      7'd47 : entry = {16'd54075, 11'd1133};
      7'd48 : entry = {16'd53509, 11'd1098};
      7'd49 : entry = {16'd52960, 11'd1065};
      7'd50 : entry = {16'd52428, 11'd1033};
      7'd51 : entry = {16'd51911, 11'd1003};
      7'd52 : entry = {16'd51410, 11'd975 };
      7'd53 : entry = {16'd50923, 11'd947 };
      7'd54 : entry = {16'd50449, 11'd921 };
      7'd55 : entry = {16'd49988, 11'd897 };
      7'd56 : entry = {16'd49540, 11'd873 };
      7'd57 : entry = {16'd49103, 11'd850 };
      7'd58 : entry = {16'd48678, 11'd829 };
      7'd59 : entry = {16'd48264, 11'd808 };
      7'd60 : entry = {16'd47860, 11'd788 };
      7'd61 : entry = {16'd47466, 11'd769 };
      7'd62 : entry = {16'd47082, 11'd750 };
      7'd63 : entry = {16'd46707, 11'd733 };
      7'd64 : entry = {16'd46340, 11'd716 };
      7'd65 : entry = {16'd45983, 11'd699 };
      7'd66 : entry = {16'd45633, 11'd684 };
      7'd67 : entry = {16'd45291, 11'd669 };
      7'd68 : entry = {16'd44957, 11'd654 };
      7'd69 : entry = {16'd44630, 11'd640 };
      7'd70 : entry = {16'd44310, 11'd626 };
      7'd71 : entry = {16'd43997, 11'd613 };
      7'd72 : entry = {16'd43690, 11'd601 };
      7'd73 : entry = {16'd43390, 11'd588 };
      7'd74 : entry = {16'd43096, 11'd577 };
      7'd75 : entry = {16'd42808, 11'd565 };
      7'd76 : entry = {16'd42525, 11'd554 };
      7'd77 : entry = {16'd42248, 11'd543 };
      7'd78 : entry = {16'd41976, 11'd533 };
      7'd79 : entry = {16'd41710, 11'd523 };
      7'd80 : entry = {16'd41448, 11'd513 };
      7'd81 : entry = {16'd41192, 11'd504 };
      7'd82 : entry = {16'd40940, 11'd495 };
      7'd83 : entry = {16'd40692, 11'd486 };
      7'd84 : entry = {16'd40449, 11'd477 };
      7'd85 : entry = {16'd40211, 11'd469 };
      7'd86 : entry = {16'd39976, 11'd461 };
      7'd87 : entry = {16'd39746, 11'd453 };
      7'd88 : entry = {16'd39519, 11'd445 };
      7'd89 : entry = {16'd39297, 11'd438 };
      7'd90 : entry = {16'd39078, 11'd431 };
      7'd91 : entry = {16'd38863, 11'd424 };
      7'd92 : entry = {16'd38651, 11'd417 };
      7'd93 : entry = {16'd38442, 11'd410 };
      7'd94 : entry = {16'd38237, 11'd404 };
      7'd95 : entry = {16'd38036, 11'd397 };
      7'd96 : entry = {16'd37837, 11'd391 };
      7'd97 : entry = {16'd37641, 11'd385 };
      7'd98 : entry = {16'd37449, 11'd379 };
      7'd99 : entry = {16'd37259, 11'd374 };
      7'd100: entry = {16'd37073, 11'd368 };
      7'd101: entry = {16'd36889, 11'd363 };
      7'd102: entry = {16'd36707, 11'd357 };
      7'd103: entry = {16'd36529, 11'd352 };
      7'd104: entry = {16'd36353, 11'd347 };
      7'd105: entry = {16'd36179, 11'd342 };
      7'd106: entry = {16'd36008, 11'd337 };
      7'd107: entry = {16'd35839, 11'd333 };
      7'd108: entry = {16'd35673, 11'd328 };
      7'd109: entry = {16'd35509, 11'd324 };
      7'd110: entry = {16'd35347, 11'd319 };
      7'd111: entry = {16'd35188, 11'd315 };
      7'd112: entry = {16'd35030, 11'd311 };
      7'd113: entry = {16'd34875, 11'd307 };
      7'd114: entry = {16'd34722, 11'd303 };
      7'd115: entry = {16'd34570, 11'd299 };
      7'd116: entry = {16'd34421, 11'd295 };
      7'd117: entry = {16'd34274, 11'd291 };
      7'd118: entry = {16'd34128, 11'd287 };
      7'd119: entry = {16'd33984, 11'd284 };
      7'd120: entry = {16'd33843, 11'd280 };
      7'd121: entry = {16'd33702, 11'd277 };
      7'd122: entry = {16'd33564, 11'd273 };
      7'd123: entry = {16'd33427, 11'd270 };
      7'd124: entry = {16'd33292, 11'd267 };
      7'd125: entry = {16'd33159, 11'd264 };
      7'd126: entry = {16'd33027, 11'd261 };
      7'd127: entry = {16'd32897, 11'd258 };
      default: entry = '0;
    endcase
  end

  logic [15:0] table_a;
  logic [10:0] table_b;
  logic [16:0] delta;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      table_a <= entry[26:11];
      table_b <= entry[10:0];
      delta   <= m_stage[16:0];
    end
  end

  // ----------------------------------------------------------------------
  // Carry-save compressor
  // ----------------------------------------------------------------------
  localparam int P = 56;

  function automatic logic [2*P-1:0] compress(input logic [P-1:0] x,
                                              input logic [P-1:0] y,
                                              input logic [P-1:0] z);
    logic [P-1:0] sum;
    logic [P-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  // ----------------------------------------------------------------------
  // Interpolation, B delta in carry-save form, then r0
  // ----------------------------------------------------------------------
  // Radix-4 Booth digits of B (unsigned, 6 digits) select multiples of
  // delta. A negative digit complements its row and adds one at its weight.
  logic [11:0]  b_pairs;
  logic [P-1:0] slope_rows   [7];
  logic [P-1:0] slope_level1 [5];
  logic [P-1:0] slope_level2 [4];
  logic [P-1:0] slope_level3 [3];
  logic [P-1:0] slope_level4 [2];
  logic [P-1:0] slope_sum;
  logic [P-1:0] slope_carry;

  assign b_pairs = {table_b, 1'b0};

  always_comb begin
    slope_rows[6] = '0;
    for (int i = 0; i < 6; i++) begin
      logic [2:0]  digit;
      logic [18:0] multiple;
      digit = (i == 5) ? {1'b0, b_pairs[11:10]} : b_pairs[2*i +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {2'b00, delta};
        3'b011, 3'b100:                 multiple = {1'b0, delta, 1'b0};
        default:                        multiple = '0;
      endcase
      slope_rows[i]      = (P'(multiple) ^ {P{digit[2]}}) << (2 * i);
      slope_rows[6][2*i] = digit[2];
    end
    {slope_level1[1], slope_level1[0]} = compress(slope_rows[0], slope_rows[1], slope_rows[2]);
    {slope_level1[3], slope_level1[2]} = compress(slope_rows[3], slope_rows[4], slope_rows[5]);
    slope_level1[4] = slope_rows[6];
    {slope_level2[1], slope_level2[0]} = compress(slope_level1[0], slope_level1[1], slope_level1[2]);
    slope_level2[2] = slope_level1[3];
    slope_level2[3] = slope_level1[4];
    {slope_level3[1], slope_level3[0]} = compress(slope_level2[0], slope_level2[1], slope_level2[2]);
    slope_level3[2] = slope_level2[3];
    {slope_level4[1], slope_level4[0]} = compress(slope_level3[0], slope_level3[1], slope_level3[2]);
  end

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      slope_sum   <= slope_level4[0];
      slope_carry <= slope_level4[1];
    end
  end

  logic [27:0] slope_term;
  logic [16:0] r0_next;
  logic [16:0] r0;

  assign slope_term = 28'(slope_sum + slope_carry);
  assign r0_next    = 17'(table_a - slope_term[27:18]);

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      r0 <= r0_next;
    end
  end

  // ----------------------------------------------------------------------
  // Shared multiplier, Booth rows and carry-save tree, then final add
  // ----------------------------------------------------------------------
  // The operand registers are loaded straight from the stage that forms
  // the next operand, so no select sits in front of the tree. Stage 6
  // multiplies by -m and adds 3 2^46 as an extra row, which gives
  // 3 - m t1 without a subtractor after the final add.
  logic signed [26:0] x;
  logic [25:0]  y;
  logic         add_three;
  logic [27:0]  y_pairs;
  logic [P-1:0] rows    [16];
  logic [P-1:0] level1  [11];
  logic [P-1:0] level2  [8];
  logic [P-1:0] level3  [6];
  logic [P-1:0] level4  [4];
  logic [P-1:0] level5  [3];
  logic [P-1:0] level6  [2];
  logic [P-1:0] sum_row;
  logic [P-1:0] carry_row;
  logic [51:0]  sum;
  logic [25:0]  t1_next;
  logic [25:0]  t3_next;
  logic [25:0]  r1;
  logic [W-2:0] r_next;

  assign y_pairs = {1'b0, y, 1'b0};

  always_comb begin
    rows[14] = '0;
    rows[15] = add_three ? P'(3) << 46 : '0;
    for (int i = 0; i < 14; i++) begin
      logic [2:0]  digit;
      logic [27:0] multiple;
      digit = (i == 13) ? {1'b0, y_pairs[27:26]} : y_pairs[2*i +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {x[26], x};
        3'b011, 3'b100:                 multiple = {x, 1'b0};
        default:                        multiple = '0;
      endcase
      rows[i]       = (P'($signed(multiple)) ^ {P{digit[2]}}) << (2 * i);
      rows[14][2*i] = digit[2];
    end
    for (int n = 0; n < 5; n++) begin
      {level1[2*n+1], level1[2*n]} = compress(rows[3*n], rows[3*n+1], rows[3*n+2]);
    end
    level1[10] = rows[15];
    for (int n = 0; n < 3; n++) begin
      {level2[2*n+1], level2[2*n]} = compress(level1[3*n], level1[3*n+1], level1[3*n+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int n = 0; n < 2; n++) begin
      {level3[2*n+1], level3[2*n]} = compress(level2[3*n], level2[3*n+1], level2[3*n+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int n = 0; n < 2; n++) begin
      {level4[2*n+1], level4[2*n]} = compress(level3[3*n], level3[3*n+1], level3[3*n+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    sum_row   <= level6[0];
    carry_row <= level6[1];
  end

  assign sum     = 52'(sum_row + carry_row);
  assign t1_next = 26'(sum >> 8);
  assign t3_next = sum[47:22];
  assign r1      = 26'(sum >> 17);
  assign r_next  = (e_stage >= 4'd1) ? (W-1)'(r1 >> (e_stage - 4'd1)) : (W-1)'(r1 << 1);

  // operands of r0 r0 (stage 4), -m t1 (6), r0 t3 (8) and h r (10)
  always_ff @(posedge clk) begin
    if (valid[3] || valid[5] || valid[7] || valid[9]) begin
      x <= 27'(r0_next) & {27{valid[3]}}
         | -27'(m_stage) & {27{valid[5]}}
         | 27'(r0) & {27{valid[7]}}
         | 27'($signed(h)) & {27{valid[9]}};
      y <= 26'(r0_next) & {26{valid[3]}}
         | t1_next & {26{valid[5]}}
         | t3_next & {26{valid[7]}}
         | 26'(r_next) & {26{valid[9]}};
    end
    add_three <= valid[5];
  end

  always_ff @(posedge clk) begin
    if (valid[9]) begin
      rm <= W'(r1 >> 2);
      e  <= e_stage;
      r  <= r_next;
    end
    if (valid[11]) begin
      c <= sum[22+W-1:22];
    end
  end

endmodule
