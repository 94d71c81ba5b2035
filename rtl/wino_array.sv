// Winograd module array of the pass datapath with one fixed latency for every mode.
module wino_array #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [2:0]           in_mode,
  input  logic [14:0][15:0]    in_real,
  input  logic [14:0][15:0]    in_imag,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [2:0]           out_mode,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [14:0][23:0]    out_real,  // column c output t at c + 5 t
  output logic [14:0][23:0]    out_imag
);

  localparam int WINO_LATENCY = 6;

  localparam logic [2:0] MODE_PAIR_DFT2  = 3'd0;
  localparam logic [2:0] MODE_PAIR_DFT3  = 3'd1;
  localparam logic [2:0] MODE_DFT4       = 3'd2;
  localparam logic [2:0] MODE_DFT5       = 3'd3;
  localparam logic [2:0] MODE_DFT8       = 3'd4;
  localparam logic [2:0] MODE_DFT9       = 3'd5;
  localparam logic [2:0] MODE_FUSED_2X3  = 3'd6;
  localparam logic [2:0] MODE_FUSED_5X3  = 3'd7;

  // DFT9 twiddles W9[1], W9[2], W9[4] (cos, -sin in Q14)
  localparam int W1_COS = 12551;
  localparam int W1_SIN = -10531;
  localparam int W2_COS = 2845;
  localparam int W2_SIN = -16135;
  localparam int W4_COS = -15396;
  localparam int W4_SIN = -5604;

  // Mode usage sets, one bit per mode
  localparam logic [7:0] USE_ROW0   = 8'b1110_1011;
  localparam logic [7:0] USE_ROW1   = 8'b1110_0011;
  localparam logic [7:0] USE_ROW2   = 8'b1110_0000;
  localparam logic [7:0] USE_RADIX2 = 8'b0001_0100;
  localparam logic [7:0] USE_DELAY  = 8'b0001_0011;

  // CONTROL PIPELINE
  logic [WINO_LATENCY:1]      valid;
  logic [2:0]                 mode [WINO_LATENCY:1];
  logic [TAG_WIDTH-1:0]       tag [WINO_LATENCY:1];

  always_ff @(posedge clk) begin
    if (core_reset)
      valid <= '0;
    else
      valid <= {valid[WINO_LATENCY-1:1], in_valid};
  end

  always_ff @(posedge clk) begin
    mode[1] <= in_mode;
    tag[1]  <= in_tag;
    for (int s = 2; s <= WINO_LATENCY; s++) begin
      mode[s] <= mode[s - 1];
      tag[s]  <= tag[s - 1];
    end
  end

  assign out_valid = valid[WINO_LATENCY];
  assign out_mode  = mode[WINO_LATENCY];
  assign out_tag   = tag[WINO_LATENCY];

  // INPUT SELECTS
  // The mode of a pass settles at least one cycle before its first group and holds through its
  // last, so the input routing is decoded from a registered copy of in_mode instead of the port,
  // which comes from across the core. Each row and the radix-2 unit have their own copy, placed
  // with the unit; the keep stops synthesis from merging the copies. The copies clear in reset,
  // so that the rows, which run in reset, load zeros rather than unknown inputs.
  logic out_of_reset;

  always_ff @(posedge clk) begin
    out_of_reset <= !core_reset;
  end

  mode_settled: assert property (@(posedge clk) disable iff (core_reset)
    !in_valid || (out_of_reset && in_mode == mode[1]));

  logic [2:0] route_dft2;       // DFT2 on row inputs 1 and 2
  logic [2:0] route_dft3_pair;  // one group of a DFT3 pair
  logic [2:0] route_dft9;
  logic [2:0] route_dft5;
  logic       route_dft4;
  logic       route_dft8;

  for (genvar m = 0; m < 3; m++) begin : g_route
    (* keep *) always_ff @(posedge clk) begin
      if (core_reset) begin
        route_dft2[m]      <= 1'b0;
        route_dft3_pair[m] <= 1'b0;
        route_dft9[m]      <= 1'b0;
        route_dft5[m]      <= 1'b0;
      end
      else begin
        route_dft2[m]      <= in_mode == MODE_PAIR_DFT2 || in_mode == MODE_FUSED_2X3;
        route_dft3_pair[m] <= in_mode == MODE_PAIR_DFT3 && m < 2;
        route_dft9[m]      <= in_mode == MODE_DFT9;
        route_dft5[m]      <= in_mode == MODE_DFT5 || in_mode == MODE_FUSED_5X3;
      end
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (core_reset) begin
      route_dft4 <= 1'b0;
      route_dft8 <= 1'b0;
    end
    else begin
      route_dft4 <= in_mode == MODE_DFT4;
      route_dft8 <= in_mode == MODE_DFT8;
    end
  end

  // CLOCK GATES
  // A unit runs while any group in its stages uses it, so its internal mode bits move with the data.
  // The mode settles a cycle ahead, so mode[1] serves the group at the input as well. A copy of
  // in_mode for the input alone is folded by synthesis into the use tables, as flops without names.
  function automatic logic busy(input logic [7:0] use_set, input logic [2:0] stage_valid,
                                input logic [2:0] mode1, input logic [2:0] mode2);
    return ((stage_valid[0] || stage_valid[1]) && use_set[mode1]) || (stage_valid[2] && use_set[mode2]);
  endfunction

  logic [2:0] early_valid;
  logic       row0_enable;
  logic       row1_enable;
  logic       row2_enable;
  logic       radix2_enable;
  logic       rotate_enable;
  logic       column_enable;
  logic       delay_enable;
  logic       output_enable;

  assign early_valid   = {valid[2], valid[1], in_valid};
  assign row0_enable   = core_reset || busy(USE_ROW0, early_valid, mode[1], mode[2]);
  assign row1_enable   = core_reset || busy(USE_ROW1, early_valid, mode[1], mode[2]);
  assign row2_enable   = core_reset || busy(USE_ROW2, early_valid, mode[1], mode[2]);
  assign radix2_enable = core_reset || busy(USE_RADIX2, early_valid, mode[1], mode[2]);
  assign rotate_enable = core_reset || (valid[2] && mode[2] == MODE_DFT9);
  assign column_enable = core_reset || valid[3] || valid[4];
  assign delay_enable  = core_reset || (valid[3] && USE_DELAY[mode[3]]) || (valid[4] && USE_DELAY[mode[4]]);
  assign output_enable = core_reset || valid[5];

  logic row0_clk;
  logic row1_clk;
  logic row2_clk;
  logic radix2_clk;
  logic rotate_clk;
  logic column_clk;
  logic delay_clk;
  logic output_clk;

  clock_gate u_row0_gate   (.clk(clk), .enable(row0_enable),   .test_enable(test_mode), .gated_clk(row0_clk));
  clock_gate u_row1_gate   (.clk(clk), .enable(row1_enable),   .test_enable(test_mode), .gated_clk(row1_clk));
  clock_gate u_row2_gate   (.clk(clk), .enable(row2_enable),   .test_enable(test_mode), .gated_clk(row2_clk));
  clock_gate u_radix2_gate (.clk(clk), .enable(radix2_enable), .test_enable(test_mode), .gated_clk(radix2_clk));
  clock_gate u_rotate_gate (.clk(clk), .enable(rotate_enable), .test_enable(test_mode), .gated_clk(rotate_clk));
  clock_gate u_column_gate (.clk(clk), .enable(column_enable), .test_enable(test_mode), .gated_clk(column_clk));
  clock_gate u_delay_gate  (.clk(clk), .enable(delay_enable),  .test_enable(test_mode), .gated_clk(delay_clk));
  clock_gate u_output_gate (.clk(clk), .enable(output_enable), .test_enable(test_mode), .gated_clk(output_clk));

  // INPUT ROUTING
  // DFT3 rows take x0, x1 = x2 and x3 = x4, and DFT2 rows take x1 and x2.
  logic [2:0][4:0][15:0] row_real;
  logic [2:0][4:0][15:0] row_imag;
  logic [2:0]            row_dft3;
  logic [2:0]            row_dft2;
  logic [7:0][15:0]      radix2_real;
  logic [7:0][15:0]      radix2_imag;

  // The selects are one-hot, so every input is an OR of masked slots.
  function automatic logic [15:0] pick(input logic select, input logic [15:0] value);
    return {16{select}} & value;
  endfunction

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      row_dft2[m] = route_dft2[m];
      row_dft3[m] = route_dft3_pair[m] || route_dft9[m];
      for (int k = 0; k < 5; k++) begin
        row_real[m][k] = pick(route_dft5[m], in_real[5 * m + k]);
        row_imag[m][k] = pick(route_dft5[m], in_imag[5 * m + k]);
      end
      row_real[m][0] |= pick(route_dft3_pair[m], in_real[3 * m]) | pick(route_dft9[m], in_real[m]);
      row_imag[m][0] |= pick(route_dft3_pair[m], in_imag[3 * m]) | pick(route_dft9[m], in_imag[m]);
      for (int k = 1; k < 3; k++) begin
        row_real[m][k] |= pick(route_dft2[m], in_real[2 * m + k - 1]) | pick(route_dft3_pair[m], in_real[3 * m + 1])
                          | pick(route_dft9[m], in_real[3 + m]);
        row_imag[m][k] |= pick(route_dft2[m], in_imag[2 * m + k - 1]) | pick(route_dft3_pair[m], in_imag[3 * m + 1])
                          | pick(route_dft9[m], in_imag[3 + m]);
      end
      for (int k = 3; k < 5; k++) begin
        row_real[m][k] |= pick(route_dft3_pair[m], in_real[3 * m + 2]) | pick(route_dft9[m], in_real[6 + m]);
        row_imag[m][k] |= pick(route_dft3_pair[m], in_imag[3 * m + 2]) | pick(route_dft9[m], in_imag[6 + m]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      radix2_real[k] = pick(route_dft8, in_real[k]) | pick(route_dft4 && k % 2 == 0, in_real[k / 2]);
      radix2_imag[k] = pick(route_dft8, in_imag[k]) | pick(route_dft4 && k % 2 == 0, in_imag[k / 2]);
    end
  end

  // ROWS AND RADIX-2 UNIT (stages 1 to 3)
  logic [2:0][4:0][20:0] row_out_real;
  logic [2:0][4:0][20:0] row_out_imag;
  logic [2:0][19:0]      q_real;
  logic [2:0][19:0]      q_imag;
  logic [2:0][19:0]      r_real;
  logic [2:0][19:0]      r_imag;
  logic [2:0]            row_clk;

  assign row_clk = {row2_clk, row1_clk, row0_clk};

  for (genvar m = 0; m < 3; m++) begin : g_row
    wino_row u_row (
      .clk       (row_clk[m]),
      .dft3_mode (row_dft3[m]),
      .dft2_mode (row_dft2[m]),
      .in_real   (row_real[m]),
      .in_imag   (row_imag[m]),
      .out_real  (row_out_real[m]),
      .out_imag  (row_out_imag[m]),
      .q_real    (q_real[m]),
      .q_imag    (q_imag[m]),
      .r_real    (r_real[m]),
      .r_imag    (r_imag[m])
    );
  end

  logic [7:0][21:0] radix2_out_real;
  logic [7:0][21:0] radix2_out_imag;

  wino_dft8 u_dft8 (
    .clk      (radix2_clk),
    .in_real  (radix2_real),
    .in_imag  (radix2_imag),
    .out_real (radix2_out_real),
    .out_imag (radix2_out_imag)
  );

  // DFT9 TWIDDLES (stage 3)
  // Row outputs 1 and 2 are -j q and j r, and the factors -j and j are folded into the constants.
  logic [3:0][19:0] twiddle_first_real;
  logic [3:0][19:0] twiddle_first_imag;
  logic [3:0][19:0] twiddle_second_real;
  logic [3:0][19:0] twiddle_second_imag;

  wino_rotate #(.FIRST_REAL(W1_COS), .FIRST_IMAG(W1_SIN), .SECOND_REAL(W1_SIN), .SECOND_IMAG(-W1_COS)) u_rotate_11 (
    .clk          (rotate_clk),
    .first_value  (q_imag[1]),
    .second_value (q_real[1]),
    .first_real   (twiddle_first_real[0]),
    .first_imag   (twiddle_first_imag[0]),
    .second_real  (twiddle_second_real[0]),
    .second_imag  (twiddle_second_imag[0])
  );

  wino_rotate #(.FIRST_REAL(W2_COS), .FIRST_IMAG(W2_SIN), .SECOND_REAL(W2_SIN), .SECOND_IMAG(-W2_COS)) u_rotate_21 (
    .clk          (rotate_clk),
    .first_value  (q_imag[2]),
    .second_value (q_real[2]),
    .first_real   (twiddle_first_real[1]),
    .first_imag   (twiddle_first_imag[1]),
    .second_real  (twiddle_second_real[1]),
    .second_imag  (twiddle_second_imag[1])
  );

  wino_rotate #(.FIRST_REAL(-W2_COS), .FIRST_IMAG(-W2_SIN), .SECOND_REAL(-W2_SIN), .SECOND_IMAG(W2_COS)) u_rotate_12 (
    .clk          (rotate_clk),
    .first_value  (r_imag[1]),
    .second_value (r_real[1]),
    .first_real   (twiddle_first_real[2]),
    .first_imag   (twiddle_first_imag[2]),
    .second_real  (twiddle_second_real[2]),
    .second_imag  (twiddle_second_imag[2])
  );

  wino_rotate #(.FIRST_REAL(-W4_COS), .FIRST_IMAG(-W4_SIN), .SECOND_REAL(-W4_SIN), .SECOND_IMAG(W4_COS)) u_rotate_22 (
    .clk          (rotate_clk),
    .first_value  (r_imag[2]),
    .second_value (r_real[2]),
    .first_real   (twiddle_first_real[3]),
    .first_imag   (twiddle_first_imag[3]),
    .second_real  (twiddle_second_real[3]),
    .second_imag  (twiddle_second_imag[3])
  );

  // COLUMN INPUTS (stage 4)
  // Single-stage modes pass one value per column as DFT3(v, 0, 0), so inputs 1 and 2 are
  // cleared unless the column is fed by the rows in this mode.
  logic [4:0] radix2_3;
  logic [2:1] dft9_3;
  logic       dft8_3;
  logic [4:0] rows_feed;

  // The selects are decoded from mode[2] and registered beside mode[3], so that no decoder sits in front of
  // their fan-out into the column sums. Every column has its own copy, placed with the column, and the keep
  // stops synthesis from merging the copies.
  for (genvar c = 0; c < 5; c++) begin : g_select
    (* keep *) always_ff @(posedge clk) begin
      radix2_3[c] <= USE_RADIX2[mode[2]];
    end
  end

  for (genvar c = 1; c < 3; c++) begin : g_dft9_select
    (* keep *) always_ff @(posedge clk) begin
      dft9_3[c] <= mode[2] == MODE_DFT9;
    end
  end

  always_ff @(posedge clk) begin
    dft8_3       <= mode[2] == MODE_DFT8;
    rows_feed[0] <= mode[2] == MODE_DFT9 || mode[2] == MODE_FUSED_2X3 || mode[2] == MODE_FUSED_5X3;
    rows_feed[1] <= mode[2] == MODE_FUSED_2X3 || mode[2] == MODE_FUSED_5X3;
    rows_feed[2] <= mode[2] == MODE_FUSED_5X3;
    rows_feed[3] <= mode[2] == MODE_FUSED_5X3;
    rows_feed[4] <= mode[2] == MODE_FUSED_5X3;
  end

  logic [4:0][2:0][21:0] column_in_real;
  logic [4:0][2:0][21:0] column_in_imag;
  logic [4:0][1:0][19:0] column_extra_real;
  logic [4:0][1:0][19:0] column_extra_imag;

  always_comb begin
    column_extra_real = '0;
    column_extra_imag = '0;
    for (int c = 0; c < 5; c++) begin
      column_in_real[c][0] = radix2_3[c] ? radix2_out_real[c] : 22'($signed(row_out_real[0][c]));
      column_in_imag[c][0] = radix2_3[c] ? radix2_out_imag[c] : 22'($signed(row_out_imag[0][c]));
      for (int m = 1; m < 3; m++) begin
        column_in_real[c][m] = rows_feed[c] ? 22'($signed(row_out_real[m][c])) : '0;
        column_in_imag[c][m] = rows_feed[c] ? 22'($signed(row_out_imag[m][c])) : '0;
      end
    end
    for (int c = 1; c < 3; c++) begin
      if (dft9_3[c]) begin
        for (int m = 0; m < 2; m++) begin
          column_in_real[c][m + 1] = 22'($signed(twiddle_first_real[2 * (c - 1) + m]));
          column_in_imag[c][m + 1] = 22'($signed(twiddle_first_imag[2 * (c - 1) + m]));
          column_extra_real[c][m]   = twiddle_second_real[2 * (c - 1) + m];
          column_extra_imag[c][m]   = twiddle_second_imag[2 * (c - 1) + m];
        end
      end
    end
  end

  // COLUMNS (stages 4 to 6)
  // Input 0 of an even column is a row output or an even DFT8 output, both of 21 bits, and the
  // column stores no more than that.
  logic [4:0][2:0][22:0] column_out_real;
  logic [4:0][2:0][22:0] column_out_imag;

  for (genvar c = 0; c < 5; c++) begin : g_column
    wino_column #(.FIRST_WIDTH(c % 2 == 0 ? 21 : 22)) u_column (
      .clk        (column_clk),
      .in_real    (column_in_real[c]),
      .in_imag    (column_in_imag[c]),
      .extra_real (column_extra_real[c]),
      .extra_imag (column_extra_imag[c]),
      .out_real   (column_out_real[c]),
      .out_imag   (column_out_imag[c])
    );
  end

  // BYPASS DELAY (stages 4 and 5)
  // Outputs that no column can pass: the second group of modes 0 and 1 and DFT8 outputs 5 to 7.
  // Lane 1 takes row output 1 or DFT8 output 6, both of 21 bits, and stores only those.
  logic [2:0][21:0] bypass_real;  // stage 5, sign-extended
  logic [2:0][21:0] bypass_imag;

  for (genvar k = 0; k < 3; k++) begin : g_bypass
    localparam int WIDTH = k == 1 ? 21 : 22;

    logic signed [WIDTH-1:0] bypass_real_4;
    logic signed [WIDTH-1:0] bypass_imag_4;
    logic signed [WIDTH-1:0] bypass_real_5;
    logic signed [WIDTH-1:0] bypass_imag_5;

    always_ff @(posedge delay_clk) begin
      bypass_real_4 <= dft8_3 ? radix2_out_real[5 + k][WIDTH-1:0] : WIDTH'($signed(row_out_real[1][k]));
      bypass_imag_4 <= dft8_3 ? radix2_out_imag[5 + k][WIDTH-1:0] : WIDTH'($signed(row_out_imag[1][k]));
      bypass_real_5 <= bypass_real_4;
      bypass_imag_5 <= bypass_imag_4;
    end

    assign bypass_real[k] = 22'(bypass_real_5);
    assign bypass_imag[k] = 22'(bypass_imag_5);
  end

  // OUTPUTS (stage 6)
  // Column c output t leaves at c + 5 t. Modes without a second stage have every column
  // output equal to its input, so the bypass takes the places of column outputs 0 to 2 at t = 2.
  // No output needs more than 23 bits, so the top bit is a copy of the sign.
  logic [14:0][22:0] column_real;
  logic [14:0][22:0] column_imag;
  logic [14:0][22:0] result_real;
  logic [14:0][22:0] result_imag;
  logic              single_5;

  assign single_5 = mode[5] < MODE_DFT9;

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int t = 0; t < 3; t++) begin
        column_real[c + 5 * t] = column_out_real[c][t];
        column_imag[c + 5 * t] = column_out_imag[c][t];
      end
    end
    for (int k = 0; k < 3; k++) begin
      if (single_5) begin
        column_real[10 + k] = 23'($signed(bypass_real[k]));
        column_imag[10 + k] = 23'($signed(bypass_imag[k]));
      end
    end
  end

  always_ff @(posedge output_clk) begin
    result_real <= column_real;
    result_imag <= column_imag;
  end

  always_comb begin
    for (int k = 0; k < 15; k++) begin
      out_real[k] = 24'($signed(result_real[k]));
      out_imag[k] = 24'($signed(result_imag[k]));
    end
  end

endmodule
