// ======================================================================
// vnle_regressor.sv  History read, Volterra terms and broadcast repeaters
// ======================================================================

module vnle_regressor #(
  parameter int GROUPS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  rd_valid,
  input  logic                  rd_first,
  input  logic                  rd_last,
  input  logic [7:0]            rd_index,

  output logic [1:0]            hist_ren,
  output logic [6:0]            hist_raddr,
  input  logic [63:0]           hist_rdata0,
  input  logic [63:0]           hist_rdata1,

  output logic [GROUPS*144-1:0] group_terms,
  output logic [GROUPS-1:0]     group_ref,
  output logic [GROUPS-1:0]     group_valid,
  output logic [GROUPS-1:0]     group_first,
  output logic [GROUPS-1:0]     group_last
);

  // ----------------------------------------------------------------------
  // History read
  // ----------------------------------------------------------------------
  assign hist_ren[0] = rd_valid & ~rd_index[7];
  assign hist_ren[1] = rd_valid &  rd_index[7];
  assign hist_raddr  = rd_index[6:0];

  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      read_valid <= rd_valid;
      read_first <= rd_valid & rd_first;
      read_last  <= rd_valid & rd_last;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= rd_index[7];
  end

  logic [54:0] window;

  assign window = read_macro ? hist_rdata1[54:0] : hist_rdata0[54:0];

  // ----------------------------------------------------------------------
  // Terms
  // ----------------------------------------------------------------------
  logic signed [5:0] sample [9];

  for (genvar j = 0; j < 9; j++) begin : g_sample
    assign sample[j] = window[6*j +: 6];
  end

  // Product of two samples divided by 8, rounded down. Only (-32)^2 leaves
  // the 8-bit range, so only the positive side saturates.
  function automatic logic [7:0] scaled_product(
    input logic signed [5:0] a,
    input logic signed [5:0] b
  );
    logic signed [11:0] full_product;
    logic signed [11:0] shifted;

    full_product = a * b;
    shifted      = full_product >>> 3;
    if (shifted > 12'sd127) begin
      scaled_product = 8'd127;
    end else begin
      scaled_product = shifted[7:0];
    end
  endfunction

  // Squares add only the 21 distinct partial products of the magnitude,
  // which is about half the size of a general multiplier.
  function automatic logic [7:0] scaled_square(input logic signed [5:0] a);
    logic [5:0]  magnitude;
    logic [11:0] square;

    magnitude = a[5] ? 6'(-a) : 6'(a);
    square    = '0;
    for (int i = 0; i < 6; i++) begin
      square = square + (12'(magnitude[i]) << (2 * i));
      for (int j = i + 1; j < 6; j++) begin
        square = square + (12'(magnitude[i] & magnitude[j]) << (i + j + 1));
      end
    end
    if (square[11:3] > 9'd127) begin
      scaled_square = 8'd127;
    end else begin
      scaled_square = square[10:3];
    end
  endfunction

  logic [143:0] term_next;

  for (genvar j = 0; j < 9; j++) begin : g_linear
    assign term_next[8*j +: 8] = 8'(sample[j]);
  end

  for (genvar j = 0; j < 5; j++) begin : g_square
    assign term_next[8*(9+j) +: 8] = scaled_square(sample[2+j]);
  end

  for (genvar j = 0; j < 4; j++) begin : g_adjacent
    assign term_next[8*(14+j) +: 8] = scaled_product(sample[2+j], sample[3+j]);
  end

  // ----------------------------------------------------------------------
  // Term register
  // ----------------------------------------------------------------------
  logic [143:0] term_word;
  logic         term_ref;
  logic         term_valid;
  logic         term_first;
  logic         term_last;

  always_ff @(posedge clk) begin
    term_word <= term_next;
    term_ref  <= window[54];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_first <= 1'b0;
      term_last  <= 1'b0;
    end else begin
      term_valid <= read_valid;
      term_first <= read_first;
      term_last  <= read_last;
    end
  end

  // ----------------------------------------------------------------------
  // Broadcast repeaters, one per group of six lanes
  // ----------------------------------------------------------------------
  // The repeaters hold identical values, so they are marked keep to stop
  // synthesis from merging them back into one register.
  (* keep *) always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_terms[g*144 +: 144] <= term_word;
      group_ref[g]              <= term_ref;
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= '0;
      group_first <= '0;
      group_last  <= '0;
    end else begin
      group_valid <= {GROUPS{term_valid}};
      group_first <= {GROUPS{term_first}};
      group_last  <= {GROUPS{term_last}};
    end
  end

endmodule
