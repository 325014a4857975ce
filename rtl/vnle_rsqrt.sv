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
  logic [10:1] valid;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:1], start};
    end
  end

  assign ready_soon = valid[5];
  assign r_done     = valid[8];
  assign c_done     = valid[10];

  // ----------------------------------------------------------------------
  // Normalize, d = m 4^e with m in [1, 4)
  // ----------------------------------------------------------------------
  logic [5:0]  msb;
  logic [3:0]  exponent;
  logic [45:0] d_shifted;
  logic [23:0] mantissa;
  logic [26:0] entry;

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
  assign mantissa  = d_shifted[23:0];

  // secant table over m in [1, 4), index m[23:17]
  always_comb begin
    case (mantissa[23:17])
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

  logic [3:0]  e_stage;
  logic [23:0] m_stage;
  logic [15:0] table_a;
  logic [10:0] table_b;
  logic [16:0] delta;

  always_ff @(posedge clk) begin
    if (start) begin
      e_stage <= exponent;
      m_stage <= mantissa;
      table_a <= entry[26:11];
      table_b <= entry[10:0];
      delta   <= mantissa[16:0];
    end
  end

  // ----------------------------------------------------------------------
  // Interpolation
  // ----------------------------------------------------------------------
  logic [27:0] slope_term;
  logic [16:0] r0;

  assign slope_term = table_b * delta;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      r0 <= 17'(table_a - slope_term[27:18]);
    end
  end

  // ----------------------------------------------------------------------
  // Shared multiplier, two stages
  // ----------------------------------------------------------------------
  logic [25:0] x;
  logic [25:0] y;
  logic [38:0] partial_high;
  logic [38:0] partial_low;
  logic [51:0] sum;
  logic [25:0] t1;
  logic [25:0] t3;
  logic [25:0] r1;
  logic        h_negative;
  logic [W-1:0] h_magnitude;

  assign h_magnitude = h[W-1] ? W'(-h) : h;

  always_comb begin
    x = 26'(r0);
    y = 26'(r0);
    if (valid[4]) begin
      x = 26'(m_stage);
      y = t1;
    end else if (valid[6]) begin
      y = t3;
    end else if (valid[8]) begin
      x = 26'(h_magnitude);
      y = 26'(r);
    end
  end

  always_ff @(posedge clk) begin
    partial_high <= x * y[25:13];
    partial_low  <= x * y[12:0];
  end

  assign sum = {partial_high, 13'd0} + 52'(partial_low);
  assign r1  = 26'(sum >> 17);

  always_ff @(posedge clk) begin
    if (valid[3]) begin
      t1 <= 26'(sum >> 8);
    end
    if (valid[5]) begin
      t3 <= 26'((52'd3 << 24) - (sum >> 22));
    end
    if (valid[7]) begin
      rm <= W'(r1 >> 2);
      e  <= e_stage;
      r  <= (e_stage >= 4'd1) ? (W-1)'(r1 >> (e_stage - 4'd1)) : (W-1)'(r1 << 1);
    end
    if (valid[8]) begin
      h_negative <= h[W-1];
    end
    if (valid[9]) begin
      c <= h_negative ? -W'(sum[22+W-2:22]) : W'(sum[22+W-2:22]);
    end
  end

endmodule
