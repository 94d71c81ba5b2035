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
  // Only the bits that carry information are stored: synthesis drops or merges the others, and the
  // register check then finds no partner for them. An even output is four times the sum of two 18-bit
  // values, so the 19-bit sum is kept. Bit 0 of an odd output is the parity of the low bits of l1 and
  // l3, shared by four outputs, so each parity is kept once.
  logic signed [21:0] s0_r;
  logic signed [21:0] s0_i;
  logic signed [21:0] s1_r;
  logic signed [21:0] s1_i;
  logic signed [21:0] l1_r;
  logic signed [21:0] l1_i;
  logic signed [21:0] l3_r;
  logic signed [21:0] l3_i;
  logic [3:0][21:0]   odd_real;  // outputs 1, 3, 5 and 7
  logic [3:0][21:0]   odd_imag;

  always_comb begin
    s0_r = 22'(odd0_real_2) <<< 2;
    s0_i = 22'(odd0_imag_2) <<< 2;
    s1_r = 22'(odd1_real_2) <<< 2;
    s1_i = 22'(odd1_imag_2) <<< 2;
    l1_r = 22'(lower1_real_2);
    l1_i = 22'(lower1_imag_2);
    l3_r = 22'(lower3_real_2);
    l3_i = 22'(lower3_imag_2);
    odd_real[0] = s0_r + l1_r + l3_r;
    odd_imag[0] = s0_i + l1_i + l3_i;
    odd_real[1] = s1_r + l1_i - l3_i;
    odd_imag[1] = s1_i - l1_r + l3_r;
    odd_real[2] = s0_r - l1_r - l3_r;
    odd_imag[2] = s0_i - l1_i - l3_i;
    odd_real[3] = s1_r - l1_i + l3_i;
    odd_imag[3] = s1_i + l1_r - l3_r;
  end

  logic [3:0][18:0] even_real_3;    // outputs 0, 2, 4 and 6 over 4
  logic [3:0][18:0] even_imag_3;
  logic [3:0][21:1] odd_real_3;
  logic [3:0][21:1] odd_imag_3;
  logic             parity_real_3;  // bit 0 of outputs 1 and 5 real, 3 and 7 imaginary
  logic             parity_imag_3;  // bit 0 of outputs 1 and 5 imaginary, 3 and 7 real

  always_ff @(posedge clk) begin
    even_real_3[0] <= 19'(even_real_2[0]) + 19'(even_real_2[2]);
    even_imag_3[0] <= 19'(even_imag_2[0]) + 19'(even_imag_2[2]);
    even_real_3[1] <= 19'(even_real_2[1]) + 19'(even_imag_2[3]);
    even_imag_3[1] <= 19'(even_imag_2[1]) - 19'(even_real_2[3]);
    even_real_3[2] <= 19'(even_real_2[0]) - 19'(even_real_2[2]);
    even_imag_3[2] <= 19'(even_imag_2[0]) - 19'(even_imag_2[2]);
    even_real_3[3] <= 19'(even_real_2[1]) - 19'(even_imag_2[3]);
    even_imag_3[3] <= 19'(even_imag_2[1]) + 19'(even_real_2[3]);
    for (int k = 0; k < 4; k++) begin
      odd_real_3[k] <= odd_real[k][21:1];
      odd_imag_3[k] <= odd_imag[k][21:1];
    end
    parity_real_3 <= lower1_real_2[0] ^ lower3_real_2[0];
    parity_imag_3 <= lower1_imag_2[0] ^ lower3_imag_2[0];
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      out_real[2 * k] = 22'($signed(even_real_3[k])) <<< 2;
      out_imag[2 * k] = 22'($signed(even_imag_3[k])) <<< 2;
    end
    out_real[1] = {odd_real_3[0], parity_real_3};
    out_imag[1] = {odd_imag_3[0], parity_imag_3};
    out_real[3] = {odd_real_3[1], parity_imag_3};
    out_imag[3] = {odd_imag_3[1], parity_real_3};
    out_real[5] = {odd_real_3[2], parity_real_3};
    out_imag[5] = {odd_imag_3[2], parity_imag_3};
    out_real[7] = {odd_real_3[3], parity_imag_3};
    out_imag[7] = {odd_imag_3[3], parity_real_3};
  end

endmodule
