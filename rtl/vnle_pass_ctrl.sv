// ======================================================================
// vnle_pass_ctrl.sv  Pass sequencing, entry map and bank write
// ======================================================================

module vnle_pass_ctrl #(
  parameter int LANES = 24
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               full,
  input  logic [21:0]        loading_held,
  output logic               owned,

  output logic               rd_valid,
  output logic               rd_first,
  output logic               rd_last,
  output logic [7:0]         rd_index,

  output logic [LANES*5-1:0] lane_sel_a,
  output logic [LANES*5-1:0] lane_sel_b,
  input  logic [LANES*24-1:0] lane_result,
  output logic               lane_enable,

  output logic [7:0]         bank_wen,
  output logic [39:0]        bank_waddr,
  output logic [367:0]       bank_wdata,
  input  logic [7:0]         solver_wen,
  input  logic [39:0]        solver_waddr,
  input  logic [367:0]       solver_wdata,

  output logic               solver_start,
  output logic [21:0]        solver_loading,
  output logic               solver_enable,
  input  logic               solver_busy,
  input  logic               solver_done,
  input  logic               solver_singular,

  input  logic               snap_req,
  output logic               snap_ack,
  output logic [32:0]        snap_data
);

  localparam int ENTRIES     = 189;
  localparam int PASSES      = (ENTRIES + LANES - 1) / LANES;
  localparam int PASS_BITS   = $clog2(PASSES);
  localparam int QUADS       = (LANES + 3) / 4;
  localparam int QUAD_BITS   = $clog2(QUADS);
  localparam int LANE_BITS   = $clog2(LANES + 1);

  // A lane registers its result six edges after the last read of a pass
  localparam int SETTLE      = 5;

  // ----------------------------------------------------------------------
  // Entry map, column-major over the augmented lower triangle
  // ----------------------------------------------------------------------
  function automatic logic [9:0] entry_of(input int entry);
    int column_start;

    entry_of     = '0;
    column_start = 0;
    for (int k = 0; k < 18; k++) begin
      if (entry >= column_start && entry < column_start + 19 - k) begin
        entry_of = {5'(k + entry - column_start), 5'(k)};
      end
      column_start = column_start + 19 - k;
    end
  endfunction

  // ----------------------------------------------------------------------
  // Crossing inputs
  // ----------------------------------------------------------------------
  logic full_synced;
  logic snap_req_synced;

  vnle_sync u_full_sync (
    .clk (clk),
    .d   (full),
    .q   (full_synced)
  );

  vnle_sync u_snap_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_synced)
  );

  // ----------------------------------------------------------------------
  // History ownership and reads
  // ----------------------------------------------------------------------
  logic                 armed;
  logic                 training;
  logic                 reading;
  logic [7:0]           index;
  logic [PASS_BITS-1:0] pass;
  logic                 start_run;
  logic                 pass_end;
  logic                 run_end;

  // armed resets to 1 because the reset outlasts the owned and full round
  // trip, so a full level still seen at release belongs to a history that
  // this side has never read.
  assign start_run = full_synced & armed & ~training & ~solver_busy;
  assign pass_end  = reading & (index == 8'd255);
  assign run_end   = pass_end & (pass == PASS_BITS'(PASSES - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned    <= 1'b0;
      armed    <= 1'b1;
      training <= 1'b0;
      reading  <= 1'b0;
      index    <= '0;
      pass     <= '0;
    end else begin
      if (start_run) begin
        owned    <= 1'b1;
        training <= 1'b1;
        reading  <= 1'b1;
        index    <= '0;
        pass     <= '0;
      end else if (reading) begin
        index <= index + 8'd1;
        if (pass_end) begin
          pass <= pass + 1'b1;
        end
        if (run_end) begin
          reading <= 1'b0;
          owned   <= 1'b0;
        end
      end

      if (start_run) begin
        armed <= 1'b0;
      end else if (!owned && !full_synced) begin
        armed <= 1'b1;
      end

      if (solver_done) begin
        training <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_run) begin
      solver_loading <= loading_held;
    end
  end

  assign rd_valid = reading;
  assign rd_first = reading & (index == 8'd0);
  assign rd_last  = pass_end;
  assign rd_index = index;

  // ----------------------------------------------------------------------
  // Lane selects
  // ----------------------------------------------------------------------
  // Each select bit is a small function of the pass number. Lanes past the
  // last entry keep the selects of the pass before.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    always_comb begin
      {lane_sel_a[lane*5 +: 5], lane_sel_b[lane*5 +: 5]} = entry_of(lane);
      for (int q = 1; q < PASSES; q++) begin
        if (pass == PASS_BITS'(q) && q * LANES + lane < ENTRIES) begin
          {lane_sel_a[lane*5 +: 5], lane_sel_b[lane*5 +: 5]} = entry_of(q * LANES + lane);
        end else if (pass == PASS_BITS'(q)) begin
          {lane_sel_a[lane*5 +: 5], lane_sel_b[lane*5 +: 5]} = entry_of((q - 1) * LANES + lane);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane clock and result timing
  // ----------------------------------------------------------------------
  logic [2:0] settle;
  logic       results_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (pass_end) begin
      settle <= 3'(SETTLE);
    end else if (settle != 3'd0) begin
      settle <= settle - 3'd1;
    end
  end

  assign results_ready = (settle == 3'd1);
  assign lane_enable   = reading | (settle != 3'd0);

  // ----------------------------------------------------------------------
  // Result walk
  // ----------------------------------------------------------------------
  // Each cycle writes up to four lanes that hold consecutive rows of one
  // column, so their banks are consecutive and distinct modulo 4.
  logic                 writing;
  logic [LANE_BITS-1:0] write_lane;
  logic [4:0]           row;
  logic [4:0]           column;
  logic [4:0]           column_left;
  logic [LANE_BITS-1:0] lanes_left;
  logic [2:0]           segment;
  logic                 column_end;
  logic                 entries_end;
  logic                 lanes_end;

  assign column_left = 5'd19 - row;
  assign lanes_left  = LANE_BITS'(LANES) - write_lane;

  always_comb begin
    segment = 3'd4;
    if (column_left < 5'(segment)) begin
      segment = column_left[2:0];
    end
    if (lanes_left < LANE_BITS'(segment)) begin
      segment = lanes_left[2:0];
    end
  end

  assign column_end  = (5'(segment) == column_left);
  assign entries_end = column_end & (column == 5'd17);
  assign lanes_end   = (LANE_BITS'(segment) == lanes_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (results_ready) begin
      writing <= 1'b1;
    end else if (writing && (entries_end || lanes_end)) begin
      writing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_run) begin
      row    <= '0;
      column <= '0;
    end else if (writing) begin
      if (column_end) begin
        row    <= column + 5'd1;
        column <= column + 5'd1;
      end else begin
        row <= row + 5'(segment);
      end
    end

    if (results_ready) begin
      write_lane <= '0;
    end else if (writing) begin
      write_lane <= write_lane + LANE_BITS'(segment);
    end
  end

  // ----------------------------------------------------------------------
  // Bank enables and addresses
  // ----------------------------------------------------------------------
  logic [4:0] diagonal;
  logic [4:0] base;
  logic [4:0] address_near;
  logic [4:0] address_far;
  logic [4:0] bank_sum;

  assign diagonal = row - column;
  assign bank_sum = row + column;

  always_comb begin
    if (column <= 5'd3) begin
      base = 5'(3 * column);
    end else if (column <= 5'd11) begin
      base = 5'(2 * column + 3);
    end else begin
      base = column + 5'd14;
    end
  end

  assign address_near = base + 5'(diagonal[4:3]);
  assign address_far  = address_near + 5'd1;

  // A segment covers at most two addresses of a column, so only the two
  // candidates are registered, with a near and a far enable per bank.
  logic [7:0] near_wen;
  logic [7:0] far_wen;
  logic [4:0] near_waddr;
  logic [4:0] far_waddr;
  logic       own_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_wen   <= '0;
      far_wen    <= '0;
      own_active <= 1'b0;
    end else begin
      own_active <= writing;
      for (int b = 0; b < 8; b++) begin
        if (writing && 3'(b - bank_sum) < segment) begin
          far_wen[b]  <= (4'(diagonal[2:0]) + 4'(2'(b - bank_sum)) >= 4'd8);
          near_wen[b] <= (4'(diagonal[2:0]) + 4'(2'(b - bank_sum)) <  4'd8);
        end else begin
          far_wen[b]  <= 1'b0;
          near_wen[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    near_waddr <= address_near;
    far_waddr  <= address_far;
  end

  // ----------------------------------------------------------------------
  // Bank data
  // ----------------------------------------------------------------------
  // Lanes are first picked by residue modulo 4, then the four words are
  // rotated onto the bank classes (bank modulo 4). Banks b and b + 4 share
  // a class word, and only one of them is enabled in a cycle.
  logic [23:0]          residue_lane [4][QUADS];
  logic [QUAD_BITS-1:0] residue_quad [4];
  logic [23:0]          residue_data [4];
  logic [1:0]           rotation;
  logic [3:0][23:0]     class_data;

  for (genvar p = 0; p < 4; p++) begin : g_residue
    for (genvar g = 0; g < QUADS; g++) begin : g_quad
      if (4 * g + p < LANES) begin : g_lane
        assign residue_lane[p][g] = lane_result[(4*g+p)*24 +: 24];
      end else begin : g_none
        assign residue_lane[p][g] = '0;
      end
    end

    assign residue_quad[p] = QUAD_BITS'((write_lane + LANE_BITS'(3 - p)) >> 2);

    always_comb begin
      residue_data[p] = '0;
      for (int g = 0; g < QUADS; g++) begin
        if (writing && residue_quad[p] == QUAD_BITS'(g)) begin
          residue_data[p] = residue_data[p] | residue_lane[p][g];
        end
      end
    end
  end

  assign rotation = 2'(write_lane) - 2'(bank_sum);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      class_data[c] <= '0;
      for (int p = 0; p < 4; p++) begin
        if (2'(p - c) == rotation) begin
          class_data[c] <= residue_data[p];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bank write port, shared with the solver
  // ----------------------------------------------------------------------
  // The own data and enables are zero outside write cycles, so an OR with
  // the gated solver port is enough.
  logic solver_port;

  assign solver_port = ~own_active;

  for (genvar b = 0; b < 8; b++) begin : g_port
    logic [4:0] own_waddr;

    assign own_waddr = (near_waddr & {5{near_wen[b]}}) | (far_waddr & {5{far_wen[b]}});

    assign bank_wen[b]               = near_wen[b] | far_wen[b] | (solver_wen[b] & solver_port);
    assign bank_waddr[b*5 +: 5]      = own_waddr | (solver_waddr[b*5 +: 5] & {5{solver_port}});
    assign bank_wdata[b*46+22 +: 24] = class_data[b%4] | (solver_wdata[b*46+22 +: 24] & {24{solver_port}});
    assign bank_wdata[b*46 +: 22]    = solver_wdata[b*46 +: 22] & {22{solver_port}};
  end

  // ----------------------------------------------------------------------
  // Solver start and status
  // ----------------------------------------------------------------------
  logic        solving;
  logic [15:0] trained;
  logic [15:0] singular_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solver_start   <= 1'b0;
      solving        <= 1'b0;
      trained        <= '0;
      singular_count <= '0;
    end else begin
      solver_start <= writing & entries_end;
      if (writing && entries_end) begin
        solving <= 1'b1;
      end else if (solver_done) begin
        solving <= 1'b0;
      end
      if (solver_done && solver_singular) begin
        singular_count <= singular_count + 16'd1;
      end else if (solver_done) begin
        trained <= trained + 16'd1;
      end
    end
  end

  assign solver_enable = solving;

  // ----------------------------------------------------------------------
  // Status snapshot
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_req_synced && !snap_ack) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_synced && snap_ack) begin
      snap_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (snap_req_synced && !snap_ack) begin
      snap_data <= {solving, singular_count, trained};
    end
  end

endmodule
