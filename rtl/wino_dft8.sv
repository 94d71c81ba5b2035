// Radix-2 DFT8 in three stages, also used for a DFT4 on inputs placed at the even slots.
module wino_dft8 (
  input  logic             clk,
  input  logic [7:0][15:0] in_real,
  input  logic [7:0][15:0] in_imag,
  output logic [7:0][21:0] out_real,
  output logic [7:0][21:0] out_imag
);

  localparam int ROOT_HALF = 11585;

  // STAGE 1: BUTTERFLIES
  logic signed [16:0] a_real [8];
  logic signed [16:0] a_imag [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      a_real[k] = 17'($signed(in_real[k]));
      a_imag[k] = 17'($signed(in_imag[k]));
    end
  end

  logic signed [16:0] upper_real_1 [4];
  logic signed [16:0] upper_imag_1 [4];
  logic signed [16:0] lower0_real_1;
  logic signed [16:0] lower0_imag_1;
  logic signed [16:0] lower2_real_1;
  logic signed [16:0] lower2_imag_1;
  logic signed [17:0] twiddle_in_1 [4];  // inputs of the ROOT_HALF products

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      upper_real_1[n] <= a_real[n] + a_real[n + 4];
      upper_imag_1[n] <= a_imag[n] + a_imag[n + 4];
    end
    lower0_real_1   <= a_real[0] - a_real[4];
    lower0_imag_1   <= a_imag[0] - a_imag[4];
    lower2_real_1   <= a_real[2] - a_real[6];
    lower2_imag_1   <= a_imag[2] - a_imag[6];
    twiddle_in_1[0] <= 18'(a_real[1]) - 18'(a_real[5]) + 18'(a_imag[1]) - 18'(a_imag[5]);
    twiddle_in_1[1] <= 18'(a_imag[1]) - 18'(a_imag[5]) - 18'(a_real[1]) + 18'(a_real[5]);
    twiddle_in_1[2] <= 18'(a_imag[3]) - 18'(a_imag[7]) - 18'(a_real[3]) + 18'(a_real[7]);
    twiddle_in_1[3] <= 18'(a_real[7]) - 18'(a_real[3]) + 18'(a_imag[7]) - 18'(a_imag[3]);
  end

  // STAGE 2: TWIDDLES AND FIRST DFT4 LEVEL
  logic [19:0] twiddled [4];

  for (genvar k = 0; k < 4; k++) begin : g_twiddle
    wino_scale #(.IN_WIDTH(18), .OUT_WIDTH(20), .SHIFT(12), .CONSTANT(ROOT_HALF)) u_twiddle (
      .alternate (1'b0),
      .value     (twiddle_in_1[k]),
      .addend    (1'b0),
      .result    (twiddled[k])
    );
  end

  logic signed [17:0] even_real_2 [4];
  logic signed [17:0] even_imag_2 [4];
  logic signed [17:0] odd0_real_2;
  logic signed [17:0] odd0_imag_2;
  logic signed [17:0] odd1_real_2;
  logic signed [17:0] odd1_imag_2;
  logic signed [19:0] lower1_real_2;
  logic signed [19:0] lower1_imag_2;
  logic signed [19:0] lower3_real_2;
  logic signed [19:0] lower3_imag_2;

  // lower2 is rotated by -j before its butterfly with lower0
  always_ff @(posedge clk) begin
    even_real_2[0] <= 18'(upper_real_1[0]) + 18'(upper_real_1[2]);
    even_imag_2[0] <= 18'(upper_imag_1[0]) + 18'(upper_imag_1[2]);
    even_real_2[1] <= 18'(upper_real_1[0]) - 18'(upper_real_1[2]);
    even_imag_2[1] <= 18'(upper_imag_1[0]) - 18'(upper_imag_1[2]);
    even_real_2[2] <= 18'(upper_real_1[1]) + 18'(upper_real_1[3]);
    even_imag_2[2] <= 18'(upper_imag_1[1]) + 18'(upper_imag_1[3]);
    even_real_2[3] <= 18'(upper_real_1[1]) - 18'(upper_real_1[3]);
    even_imag_2[3] <= 18'(upper_imag_1[1]) - 18'(upper_imag_1[3]);
    odd0_real_2  <= 18'(lower0_real_1) + 18'(lower2_imag_1);
    odd0_imag_2  <= 18'(lower0_imag_1) - 18'(lower2_real_1);
    odd1_real_2  <= 18'(lower0_real_1) - 18'(lower2_imag_1);
    odd1_imag_2  <= 18'(lower0_imag_1) + 18'(lower2_real_1);
    lower1_real_2  <= $signed(twiddled[0]);
    lower1_imag_2  <= $signed(twiddled[1]);
    lower3_real_2  <= $signed(twiddled[2]);
    lower3_imag_2  <= $signed(twiddled[3]);
  end

  // STAGE 3: SECOND DFT4 LEVEL
  logic signed [21:0] t0_r;
  logic signed [21:0] t0_i;
  logic signed [21:0] t1_r;
  logic signed [21:0] t1_i;
  logic signed [21:0] t2_r;
  logic signed [21:0] t2_i;
  logic signed [21:0] t3_r;
  logic signed [21:0] t3_i;
  logic signed [21:0] s0_r;
  logic signed [21:0] s0_i;
  logic signed [21:0] s1_r;
  logic signed [21:0] s1_i;
  logic signed [21:0] l1_r;
  logic signed [21:0] l1_i;
  logic signed [21:0] l3_r;
  logic signed [21:0] l3_i;

  always_comb begin
    t0_r = 22'(even_real_2[0]) <<< 2;
    t0_i = 22'(even_imag_2[0]) <<< 2;
    t1_r = 22'(even_real_2[1]) <<< 2;
    t1_i = 22'(even_imag_2[1]) <<< 2;
    t2_r = 22'(even_real_2[2]) <<< 2;
    t2_i = 22'(even_imag_2[2]) <<< 2;
    t3_r = 22'(even_real_2[3]) <<< 2;
    t3_i = 22'(even_imag_2[3]) <<< 2;
    s0_r = 22'(odd0_real_2) <<< 2;
    s0_i = 22'(odd0_imag_2) <<< 2;
    s1_r = 22'(odd1_real_2) <<< 2;
    s1_i = 22'(odd1_imag_2) <<< 2;
    l1_r = 22'(lower1_real_2);
    l1_i = 22'(lower1_imag_2);
    l3_r = 22'(lower3_real_2);
    l3_i = 22'(lower3_imag_2);
  end

  always_ff @(posedge clk) begin
    out_real[0] <= t0_r + t2_r;
    out_imag[0] <= t0_i + t2_i;
    out_real[2] <= t1_r + t3_i;
    out_imag[2] <= t1_i - t3_r;
    out_real[4] <= t0_r - t2_r;
    out_imag[4] <= t0_i - t2_i;
    out_real[6] <= t1_r - t3_i;
    out_imag[6] <= t1_i + t3_r;
    out_real[1] <= s0_r + l1_r + l3_r;
    out_imag[1] <= s0_i + l1_i + l3_i;
    out_real[3] <= s1_r + l1_i - l3_i;
    out_imag[3] <= s1_i - l1_r + l3_r;
    out_real[5] <= s0_r - l1_r - l3_r;
    out_imag[5] <= s0_i - l1_i - l3_i;
    out_real[7] <= s1_r - l1_i + l3_i;
    out_imag[7] <= s1_i + l1_r - l3_r;
  end

endmodule
