// ======================================================================
// vnle_solver.sv  Cholesky solver with forward and back substitution
// ======================================================================

module vnle_solver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [21:0]  loading,
  output logic         busy,
  output logic         done,
  output logic         singular,
  output logic [215:0] taps,
  output logic [7:0]   bank_ren,
  output logic [39:0]  bank_raddr,
  input  logic [367:0] bank_rdata,
  output logic [7:0]   bank_wen,
  output logic [39:0]  bank_waddr,
  output logic [367:0] bank_wdata
);

  localparam int W = 24;

  // ----------------------------------------------------------------------
  // Encodings
  // ----------------------------------------------------------------------
  localparam logic [2:0] IDLE      = 3'd0;
  localparam logic [2:0] PIVOT0    = 3'd1;
  localparam logic [2:0] SCALE     = 3'd2;
  localparam logic [2:0] GROUPS    = 3'd3;
  localparam logic [2:0] LOOKAHEAD = 3'd4;
  localparam logic [2:0] BACK      = 3'd5;
  localparam logic [2:0] FINISH    = 3'd6;

  localparam logic [2:0] K_INIT  = 3'd0;
  localparam logic [2:0] K_DOT   = 3'd1;
  localparam logic [2:0] K_FIN   = 3'd2;
  localparam logic [2:0] K_SCALE = 3'd3;
  localparam logic [2:0] K_X     = 3'd4;
  localparam logic [2:0] K_UPD   = 3'd5;

  localparam logic [1:0] ACC_NONE = 2'd0;
  localparam logic [1:0] ACC_LOAD = 2'd1;
  localparam logic [1:0] ACC_SUB  = 2'd2;

  // ----------------------------------------------------------------------
  // Bank map and loop bounds
  // ----------------------------------------------------------------------
  function automatic logic [4:0] column_base(input logic [4:0] k);
    if (k <= 5'd3) begin
      return 5'(3 * k);
    end else if (k <= 5'd11) begin
      return 5'(2 * k + 3);
    end
    return 5'(k + 14);
  endfunction

  function automatic logic [2:0] groups_of(input logic [4:0] j);
    return 3'((5'd22 - j) >> 2);
  endfunction

  function automatic logic [2:0] upd_groups(input logic [4:0] j);
    if (j < 5'd2) begin
      return 3'd0;
    end
    return 3'(((j - 5'd2) >> 2) + 5'd1);
  endfunction

  function automatic logic [2:0] back_period(input logic [4:0] j);
    if (upd_groups(j) >= 3'd4) begin
      return upd_groups(j) + 3'd1;
    end
    return 3'd4;
  endfunction

  // ----------------------------------------------------------------------
  // Sequencer state
  // ----------------------------------------------------------------------
  logic [2:0] phase;
  logic [4:0] j;
  logic [2:0] g;
  logic [4:0] k;
  logic       init;
  logic [2:0] slot;
  logic [4:0] x_j;
  logic [2:0] x_count;
  logic [2:0] x_period;
  logic       u_active;
  logic [4:0] u_j;
  logic [4:0] u_row;
  logic       u_first;
  logic [1:0] pend_count;
  logic [4:0] pend_j;
  logic [2:0] tail;
  logic       r_ready;

  // ----------------------------------------------------------------------
  // Candidate op of this cycle
  // ----------------------------------------------------------------------
  logic       c_valid;
  logic [2:0] c_kind;
  logic [4:0] c_row;
  logic [4:0] c_col;
  logic [4:0] c_wcol;
  logic [4:0] c_k;
  logic [4:0] c_j;
  logic       c_transpose;
  logic [3:0] c_lanes;
  logic       c_write;
  logic       c_diag;
  logic       c_pivot;
  logic       c_first;
  logic       c_pivot_row;
  logic       c_capture;
  logic [1:0] c_capture_lane;
  logic       c_reads;
  logic [4:0] scale_row;

  assign scale_row = j + {g, 2'b00};

  always_comb begin
    c_valid        = 1'b0;
    c_kind         = K_INIT;
    c_row          = 5'd0;
    c_col          = 5'd0;
    c_wcol         = 5'd0;
    c_k            = k;
    c_j            = j;
    c_transpose    = 1'b0;
    c_write        = 1'b0;
    c_diag         = 1'b0;
    c_pivot        = 1'b0;
    c_first        = 1'b0;
    c_pivot_row    = 1'b0;
    c_capture      = 1'b0;
    c_capture_lane = 2'd0;

    case (phase)
      PIVOT0: begin
        c_valid = 1'b1;
        c_diag  = 1'b1;
        c_pivot = 1'b1;
      end

      SCALE: begin
        if (slot == 3'd3 && j <= 5'd17) begin
          c_valid = 1'b1;
          c_kind  = K_FIN;
          c_row   = j;
          c_col   = j;
          c_wcol  = j;
          c_write = 1'b1;
          c_pivot = 1'b1;
        end else if (g < groups_of(j) && (slot != 3'd0 || r_ready)) begin
          c_valid        = 1'b1;
          c_kind         = K_SCALE;
          c_row          = scale_row;
          c_col          = j - 5'd1;
          c_wcol         = j - 5'd1;
          c_j            = j - 5'd1;
          c_write        = 1'b1;
          c_first        = (g == 3'd0);
          c_capture      = (scale_row >= 5'd15);
          c_capture_lane = 2'(5'd18 - scale_row);
        end
      end

      GROUPS: begin
        c_valid = 1'b1;
        c_row   = scale_row;
        c_wcol  = j;
        if (init) begin
          c_col = j;
        end else begin
          c_kind  = K_DOT;
          c_col   = k;
          c_write = (k == j - 5'd1);
        end
      end

      LOOKAHEAD: begin
        c_valid = 1'b1;
        c_row   = j + 5'd1;
        c_wcol  = j + 5'd1;
        if (init) begin
          c_col  = j + 5'd1;
          c_diag = 1'b1;
        end else begin
          c_kind      = K_DOT;
          c_col       = k;
          c_pivot_row = 1'b1;
        end
      end

      BACK: begin
        if (x_count == x_period) begin
          c_valid = 1'b1;
          c_kind  = K_X;
          c_j     = x_j;
        end else if (u_active) begin
          c_valid     = 1'b1;
          c_kind      = K_UPD;
          c_row       = u_j;
          c_col       = u_row;
          c_j         = u_j;
          c_transpose = 1'b1;
          c_first     = u_first;
        end
      end

      default: begin
      end
    endcase
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (c_kind == K_X) begin
        c_lanes[m] = (2'(m) == c_j[1:0]) || (c_j != 5'd0 && 2'(m) == 2'(c_j - 5'd1));
      end else if (c_transpose) begin
        c_lanes[m] = (c_col + 5'(m) + 5'd2 <= c_row);
      end else begin
        c_lanes[m] = (c_row + 5'(m) <= 5'd18);
      end
    end
  end

  assign c_reads = c_kind == K_INIT || c_kind == K_DOT || c_kind == K_SCALE || c_kind == K_UPD;

  // ----------------------------------------------------------------------
  // Op pipeline, stage n holds the op that read the banks n cycles ago
  // ----------------------------------------------------------------------
  // Register arrays of this module are packed, so that Yosys keeps them
  // as named flip-flops instead of inferring memories.
  logic [4:0]      p_valid;
  logic [4:0][2:0] p_kind;
  logic [4:0][4:0] p_row;
  logic [4:0][4:0] p_col;
  logic [4:0][4:0] p_wcol;
  logic [4:0][4:0] p_k;
  logic [4:0][4:0] p_j;
  logic [4:0][3:0] p_lanes;
  logic [4:0]      p_write;
  logic [4:0]      p_diag;
  logic [4:0]      p_pivot;
  logic [4:0]      p_first;
  logic [4:0]      p_pivot_row;
  logic [4:0]      p_capture;
  logic [4:0][1:0] p_capture_lane;

  // ----------------------------------------------------------------------
  // Scoreboard
  // ----------------------------------------------------------------------
  // A read waits while an op of the last five cycles still has to write
  // an overlapping row group of the same column, because its write lands
  // five cycles after its read.
  logic       stall;
  logic       issue;
  logic       abort;
  logic [4:0] row_distance [0:4];

  always_comb begin
    stall = 1'b0;
    for (int n = 0; n <= 4; n++) begin
      row_distance[n] = (p_row[n] >= c_row) ? p_row[n] - c_row : c_row - p_row[n];
      if (c_valid && c_reads && !c_transpose && p_valid[n] && p_write[n]
          && p_wcol[n] == c_col && row_distance[n] < 5'd4) begin
        stall = 1'b1;
      end
    end
  end

  assign issue = c_valid && !stall;

  // ----------------------------------------------------------------------
  // Bank reads
  // ----------------------------------------------------------------------
  logic [4:0] lane_i     [4];
  logic [4:0] lane_k     [4];
  logic [2:0] lane_bank  [4];
  logic [4:0] lane_addr  [4];
  logic [3:0] lane_read;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      lane_i[m]    = c_transpose ? c_row : c_row + 5'(m);
      lane_k[m]    = c_transpose ? c_col + 5'(m) : c_col;
      lane_bank[m] = 3'(lane_i[m] + lane_k[m]);
      lane_addr[m] = column_base(lane_k[m]) + ((lane_i[m] - lane_k[m]) >> 3);
      lane_read[m] = issue && c_reads && c_lanes[m];
    end
  end

  // Banks b and b+4 share one address register, because the four lanes
  // always read four consecutive banks and so never both of a pair.
  logic [7:0]      read_next;
  logic [3:0][4:0] read_addr;

  always_comb begin
    read_next = '0;
    for (int m = 0; m < 4; m++) begin
      if (lane_read[m]) begin
        read_next[lane_bank[m]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      bank_ren <= '0;
    end else begin
      bank_ren <= read_next;
    end
    for (int m = 0; m < 4; m++) begin
      for (int q = 0; q < 4; q++) begin
        if (lane_read[m] && lane_bank[m][1:0] == 2'(q)) begin
          read_addr[q] <= lane_addr[m];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_raddr[b*5 +: 5] = read_addr[b % 4];
    end
  end

  // one read port per bank
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int n = m + 1; n < 4; n++) begin
        assert (!(lane_read[m] && lane_read[n] && lane_bank[m] == lane_bank[n]));
      end
    end
  end

  logic [2:0] read_rotation;
  logic [2:0] rotation;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_rotation <= 3'(c_row + c_col);
    end
    rotation <= read_rotation;
  end

  // ----------------------------------------------------------------------
  // Reciprocal square root
  // ----------------------------------------------------------------------
  logic          rsqrt_start;
  logic [4:0]    rsqrt_index;
  logic [4:0]    rsqrt_pivot;
  logic          rsqrt_ready_soon;
  logic          rsqrt_r_done;
  logic          rsqrt_c_done;
  logic [W-1:0]  rsqrt_rm;
  logic [3:0]    rsqrt_e;
  logic [W-2:0]  rsqrt_r;
  logic [W-1:0]  rsqrt_c;
  logic [W-1:0]  pivot_neighbour;
  logic [45:0]   acc [4];

  assign abort = rsqrt_start && ($signed(acc[0]) < $signed({3'd0, loading, 21'd0}));

  vnle_rsqrt #(.W(W)) u_rsqrt (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (start || abort),
    .start      (rsqrt_start && !abort),
    .d          (acc[0]),
    .h          (pivot_neighbour),
    .ready_soon (rsqrt_ready_soon),
    .r_done     (rsqrt_r_done),
    .c_done     (rsqrt_c_done),
    .rm         (rsqrt_rm),
    .e          (rsqrt_e),
    .r          (rsqrt_r),
    .c          (rsqrt_c)
  );

  // ----------------------------------------------------------------------
  // Operand latch
  // ----------------------------------------------------------------------
  logic [16:0][W-1:0] pivot_row;
  logic [17:0][W-2:0] r_file;
  logic [17:0][W-1:0] c_file;
  logic [W-1:0]       w_hold;
  logic [45:0]        lane_data [4];
  logic [45:0]        product   [4];
  logic [W-1:0]       a_next    [4];
  logic [W-1:0]       b_next;
  logic [W-1:0]       y_bus;
  logic [5*24-1:0]    y_all     [4];
  logic [23:0]        y_value   [18];

  always_comb begin
    for (int n = 0; n < 18; n++) begin
      y_value[n] = y_all[n % 4][(n / 4) * 24 +: 24];
    end
  end

  assign y_bus = y_value[p_j[1]][W-1:0];

  // read data, pair select then rotation
  logic [45:0] pair_data [4];
  logic [1:0]  pair_lane [4];
  logic [2:0]  pair_bank [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pair_lane[q] = 2'(q) - rotation[1:0];
      pair_bank[q] = rotation + {1'b0, pair_lane[q]};
      pair_data[q] = pair_bank[q][2] ? bank_rdata[(q+4)*46 +: 46] : bank_rdata[q*46 +: 46];
    end
    for (int m = 0; m < 4; m++) begin
      lane_data[m] = pair_data[2'(rotation[1:0] + 2'(m))];
    end
  end

  always_comb begin
    case (p_kind[1])
      K_INIT:  b_next = W'(1 << (W - 2));
      K_DOT:   b_next = p_pivot_row[1] ? lane_data[0][34:11] : pivot_row[p_k[1]];
      K_FIN:   b_next = product[0][34:11];
      K_SCALE: b_next = rsqrt_rm;
      K_X:     b_next = y_bus;
      default: b_next = p_first[1] ? product[p_j[1][1:0]][28:5] : w_hold;
    endcase
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      case (p_kind[1])
        K_INIT: begin
          a_next[m] = lane_data[m][45:22];
          if (p_diag[1] && m == 0) begin
            a_next[m] = lane_data[m][45:22] + W'(loading);
          end
        end
        K_FIN:   a_next[m] = product[m][34:11];
        K_SCALE: a_next[m] = W'($signed(lane_data[m]) >>> (5'd12 + 5'(rsqrt_e)));
        K_X:     a_next[m] = (2'(m) == p_j[1][1:0]) ? {1'b0, r_file[p_j[1]]} : c_file[p_j[1]];
        default: a_next[m] = lane_data[m][34:11];
      endcase
    end
  end

  // Words are written by compare, because read_slang has lost indexed
  // writes with a computed base (see the tap register).
  logic       pivot_dot;
  logic       pivot_fin;
  logic [4:0] pivot_fin_index;

  assign pivot_dot       = p_valid[1] && p_kind[1] == K_DOT && p_pivot_row[1];
  assign pivot_fin       = p_valid[1] && p_kind[1] == K_FIN;
  assign pivot_fin_index = p_j[1] - 5'd1;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 17; n++) begin
      if (pivot_dot && p_k[1] == 5'(n)) begin
        pivot_row[n] <= b_next;
      end
      if (pivot_fin && pivot_fin_index == 5'(n)) begin
        pivot_row[n] <= b_next;
      end
    end
    if (pivot_fin) begin
      pivot_neighbour <= b_next;
    end
    if (p_valid[1] && p_kind[1] == K_UPD && p_first[1]) begin
      w_hold <= b_next;
    end

    for (int n = 0; n < 18; n++) begin
      if (rsqrt_r_done && rsqrt_pivot == 5'(n)) begin
        r_file[n] <= rsqrt_r;
      end
      if (rsqrt_c_done && rsqrt_pivot == 5'(n)) begin
        c_file[n] <= rsqrt_c;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Product and accumulate stage controls
  // ----------------------------------------------------------------------
  // The controls of each stage are decoded one cycle ahead and registered,
  // so the wide product, accumulator and write-data selects start from
  // flip-flops.
  logic [4:0]      align_next     [4];
  logic [3:0][4:0] align;
  logic [1:0]      acc_op_next    [4];
  logic            y_en_next      [4];
  logic            y_capture_next [4];
  logic [2:0]      y_index_next   [4];
  logic            w_en_next      [4];
  logic [4:0]      x_previous;
  logic [3:0][1:0] acc_op;
  logic [3:0]      y_en;
  logic [3:0]      y_capture;
  logic [3:0][2:0] y_index;
  logic [3:0]      w_en;
  logic        w_product;
  logic [1:0]  capture_lane;
  logic [23:0] capture_bus;

  assign x_previous = p_j[3] - 5'd1;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      case (p_kind[2])
        K_SCALE: align_next[m] = 5'b01000;
        K_UPD:   align_next[m] = 5'b00100;
        K_X:     align_next[m] = (2'(m) == p_j[2][1:0]) ? 5'b10000 : 5'b00010;
        default: align_next[m] = 5'b00001;
      endcase

      acc_op_next[m]    = ACC_NONE;
      y_en_next[m]      = 1'b0;
      y_capture_next[m] = 1'b0;
      y_index_next[m]   = 3'(p_col[3] >> 2);
      w_en_next[m]      = p_valid[3] && p_write[3] && p_lanes[3][m] && !(p_kind[3] == K_FIN && m == 0);
      if (p_valid[3]) begin
        case (p_kind[3])
          K_INIT: acc_op_next[m] = ACC_LOAD;
          K_DOT:  acc_op_next[m] = ACC_SUB;
          K_FIN:  acc_op_next[m] = ACC_SUB;
          K_SCALE: begin
            if (p_capture[3] && 2'(m) == p_col[3][1:0]) begin
              y_en_next[m]      = 1'b1;
              y_capture_next[m] = 1'b1;
            end
          end
          K_X: begin
            if (p_j[3] != 5'd0 && 2'(m) == x_previous[1:0]) begin
              y_en_next[m]    = 1'b1;
              y_index_next[m] = 3'(x_previous >> 2);
            end
          end
          default: y_en_next[m] = p_lanes[3][m];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      align[m]     <= align_next[m];
      y_capture[m] <= y_capture_next[m];
      y_index[m]   <= y_index_next[m];
    end
    w_product    <= p_kind[3] == K_SCALE;
    capture_lane <= p_capture_lane[3];
    if (!rst_n || abort || start) begin
      for (int m = 0; m < 4; m++) begin
        acc_op[m] <= ACC_NONE;
        y_en[m]   <= 1'b0;
        w_en[m]   <= 1'b0;
      end
    end else begin
      for (int m = 0; m < 4; m++) begin
        acc_op[m] <= acc_op_next[m];
        y_en[m]   <= y_en_next[m];
        w_en[m]   <= w_en_next[m];
      end
    end
  end

  assign capture_bus = product[capture_lane][34:11];

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------
  logic [45:0] lane_wdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_lane
    vnle_solver_mac #(.W(W), .Y_COUNT(m < 2 ? 5 : 4)) u_mac (
      .clk        (clk),
      .rst_n      (rst_n),
      .load       (p_valid[1]),
      .a_in       (a_next[m]),
      .b_in       (b_next),
      .align      (align[m]),
      .acc_op     (acc_op[m]),
      .y_en       (y_en[m]),
      .y_capture  (y_capture[m]),
      .y_index    (y_index[m]),
      .capture    (capture_bus),
      .w_product  (w_product),
      .product    (product[m]),
      .acc        (acc[m]),
      .write_data (lane_wdata[m]),
      .y_all      (y_all[m][(m < 2 ? 5 : 4)*24-1:0])
    );

    if (m >= 2) begin : g_short
      assign y_all[m][5*24-1:4*24] = '0;
    end
  end

  // ----------------------------------------------------------------------
  // Bank writes
  // ----------------------------------------------------------------------
  // Banks b and b+4 share one address and data register, as for reads.
  // Lane m writes pair (row + col + m) mod 4. The pair selects of the
  // data are decoded one cycle ahead, so the write word is an AND-OR of
  // the four lanes.
  logic [2:0]       lane_wbank       [4];
  logic [4:0]       lane_waddr       [4];
  logic [2:0]       select_bank      [4];
  logic [3:0]       pair_select_next [4];
  logic [3:0][3:0]  pair_select;
  logic [7:0]       write_next;
  logic [3:0][4:0]  write_addr;
  logic [3:0][45:0] write_word;
  logic [45:0]      pair_word        [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      pair_select_next[q] = '0;
    end
    for (int m = 0; m < 4; m++) begin
      select_bank[m] = 3'(p_row[3] + 5'(m) + p_wcol[3]);
      if (w_en_next[m]) begin
        pair_select_next[select_bank[m][1:0]][m] = 1'b1;
      end
    end
  end

  always_comb begin
    write_next = '0;
    for (int m = 0; m < 4; m++) begin
      lane_wbank[m] = 3'(p_row[4] + 5'(m) + p_wcol[4]);
      lane_waddr[m] = column_base(p_wcol[4]) + ((p_row[4] + 5'(m) - p_wcol[4]) >> 3);
      if (w_en[m]) begin
        write_next[lane_wbank[m]] = 1'b1;
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : g_pair
    assign pair_word[q] = lane_wdata[0] & {46{pair_select[q][0]}}
                        | lane_wdata[1] & {46{pair_select[q][1]}}
                        | lane_wdata[2] & {46{pair_select[q][2]}}
                        | lane_wdata[3] & {46{pair_select[q][3]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_wen <= '0;
    end else begin
      bank_wen <= write_next;
    end
    for (int q = 0; q < 4; q++) begin
      pair_select[q] <= pair_select_next[q];
      if (pair_select[q] != 4'd0) begin
        write_word[q] <= pair_word[q];
      end
    end
    for (int m = 0; m < 4; m++) begin
      for (int q = 0; q < 4; q++) begin
        if (w_en[m] && lane_wbank[m][1:0] == 2'(q)) begin
          write_addr[q] <= lane_waddr[m];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_waddr[b*5 +: 5]   = write_addr[b % 4];
      bank_wdata[b*46 +: 46] = write_word[b % 4];
    end
  end

  // ----------------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    p_kind[0]         <= c_kind;
    p_row[0]          <= c_row;
    p_col[0]          <= c_col;
    p_wcol[0]         <= c_wcol;
    p_k[0]            <= c_k;
    p_j[0]            <= c_j;
    p_lanes[0]        <= c_lanes;
    p_write[0]        <= c_write;
    p_diag[0]         <= c_diag;
    p_pivot[0]        <= c_pivot;
    p_first[0]        <= c_first;
    p_pivot_row[0]    <= c_pivot_row;
    p_capture[0]      <= c_capture;
    p_capture_lane[0] <= c_capture_lane;
    for (int n = 1; n <= 4; n++) begin
      p_kind[n]         <= p_kind[n-1];
      p_row[n]          <= p_row[n-1];
      p_col[n]          <= p_col[n-1];
      p_wcol[n]         <= p_wcol[n-1];
      p_k[n]            <= p_k[n-1];
      p_j[n]            <= p_j[n-1];
      p_lanes[n]        <= p_lanes[n-1];
      p_write[n]        <= p_write[n-1];
      p_diag[n]         <= p_diag[n-1];
      p_pivot[n]        <= p_pivot[n-1];
      p_first[n]        <= p_first[n-1];
      p_pivot_row[n]    <= p_pivot_row[n-1];
      p_capture[n]      <= p_capture[n-1];
      p_capture_lane[n] <= p_capture_lane[n-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || abort || start) begin
      for (int n = 0; n <= 4; n++) begin
        p_valid[n] <= 1'b0;
      end
      rsqrt_start <= 1'b0;
    end else begin
      p_valid[0] <= issue;
      for (int n = 1; n <= 4; n++) begin
        p_valid[n] <= p_valid[n-1];
      end
      rsqrt_start <= p_valid[4] && p_pivot[4];
    end
    rsqrt_index <= p_j[4];
    if (rsqrt_start) begin
      rsqrt_pivot <= rsqrt_index;
    end
  end

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------
  logic [2:0] g_next;
  logic [2:0] slot_next;
  logic       x_now;
  logic       group_last;

  assign g_next     = (issue && c_kind == K_SCALE) ? g + 3'd1 : g;
  assign slot_next  = (slot == 3'd7) ? slot : ((slot != 3'd0 || issue) ? slot + 3'd1 : slot);
  assign x_now      = (x_count == x_period);
  assign group_last = init ? (j == 5'd0) : (k == j - 5'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase   <= IDLE;
      r_ready <= 1'b0;
    end else if (start) begin
      phase    <= PIVOT0;
      j        <= 5'd0;
      g        <= 3'd0;
      k        <= 5'd0;
      init     <= 1'b1;
      slot     <= 3'd0;
      x_j      <= 5'd17;
      x_count  <= 3'd0;
      x_period <= 3'd3;
      u_active <= 1'b0;
      u_first  <= 1'b0;
      pend_count  <= 2'd0;
      tail     <= 3'd0;
      r_ready  <= 1'b0;
    end else if (abort) begin
      phase <= IDLE;
    end else begin
      if (rsqrt_ready_soon) begin
        r_ready <= 1'b1;
      end else if (issue && c_kind == K_SCALE && c_first) begin
        r_ready <= 1'b0;
      end

      case (phase)
        PIVOT0: begin
          phase <= LOOKAHEAD;
          init  <= 1'b1;
          k     <= 5'd0;
        end

        SCALE: begin
          g    <= g_next;
          slot <= slot_next;
          if (g_next == groups_of(j) && (slot_next >= 3'd4 || j == 5'd18)) begin
            if (j == 5'd18) begin
              phase <= BACK;
            end else if (groups_of(j) > 3'd1) begin
              phase <= GROUPS;
              g     <= 3'd1;
              init  <= 1'b1;
              k     <= 5'd0;
            end else if (j <= 5'd16) begin
              phase <= LOOKAHEAD;
              init  <= 1'b1;
              k     <= 5'd0;
            end else begin
              j    <= j + 5'd1;
              g    <= 3'd0;
              slot <= 3'd0;
            end
          end
        end

        GROUPS, LOOKAHEAD: begin
          if (issue) begin
            if (init) begin
              init <= 1'b0;
              k    <= 5'd0;
            end else if (!group_last) begin
              k <= k + 5'd1;
            end
            if (group_last) begin
              if (phase == GROUPS && g + 3'd1 < groups_of(j)) begin
                g    <= g + 3'd1;
                init <= 1'b1;
                k    <= 5'd0;
              end else if (phase == GROUPS && j <= 5'd16) begin
                phase <= LOOKAHEAD;
                init  <= 1'b1;
                k     <= 5'd0;
              end else begin
                phase <= SCALE;
                j     <= j + 5'd1;
                g     <= 3'd0;
                slot  <= 3'd0;
              end
            end
          end
        end

        BACK: begin
          if (!x_now && u_active) begin
            u_first <= 1'b0;
            u_row   <= u_row - 5'd4;
            if (u_row == 5'd0) begin
              u_active <= 1'b0;
            end
          end
          if (pend_count != 2'd0) begin
            pend_count <= pend_count - 2'd1;
            if (pend_count == 2'd1) begin
              u_active <= upd_groups(pend_j) != 3'd0;
              u_j      <= pend_j;
              u_row    <= 5'({upd_groups(pend_j) - 3'd1, 2'b00});
              u_first  <= 1'b1;
            end
          end
          if (x_now) begin
            pend_count <= 2'd2;
            pend_j     <= x_j;
            if (x_j == 5'd0) begin
              phase <= FINISH;
              tail  <= 3'd0;
            end else begin
              x_period <= back_period(x_j);
              x_j      <= x_j - 5'd1;
              x_count  <= 3'd1;
            end
          end else begin
            x_count <= x_count + 3'd1;
          end
        end

        FINISH: begin
          tail <= tail + 3'd1;
          if (tail == 3'd5) begin
            phase <= IDLE;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------
  // Each tap is taken from the product register of its X op and rounded
  // one cycle later, so one rounder serves all 18 taps. The tap register
  // therefore fills during back substitution and is complete from the
  // done pulse on.
  logic [23:0] w_value;
  logic [4:0]  tap_index;
  logic        tap_write;
  logic [24:0] half_up;
  logic [11:0] rounded;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_write <= 1'b0;
    end else begin
      tap_write <= p_valid[4] && p_kind[4] == K_X;
    end
    w_value   <= product[p_j[4][1:0]][34:11];
    tap_index <= p_j[4];
  end

  assign half_up = 25'($signed(w_value) + 25'sd1) >>> 1;

  always_comb begin
    if ($signed(half_up) > 25'sd2047) begin
      rounded = 12'h7ff;
    end else if ($signed(half_up) < -25'sd2048) begin
      rounded = 12'h800;
    end else begin
      rounded = half_up[11:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tap_write) begin
      // A compare per tap: Yosys with read_slang lost the writes of an indexed
      // part-select with a computed base here (taps 1 to 17 stayed 0).
      for (int n = 0; n < 18; n++) begin
        if (tap_index == 5'(n)) begin
          taps[n*12 +: 12] <= rounded;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done     <= 1'b0;
      singular <= 1'b0;
    end else begin
      done <= 1'b0;
      if (abort) begin
        done     <= 1'b1;
        singular <= 1'b1;
      end else if (phase == FINISH && tail == 3'd5) begin
        done     <= 1'b1;
        singular <= 1'b0;
      end
    end
  end

  assign busy = (phase != IDLE) || done;

endmodule
