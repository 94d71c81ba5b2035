// Winograd DFT3 column with optional second operands on inputs 1 and 2 for the DFT9 twiddles.
module wino_column #(
  parameter int FIRST_WIDTH = 22  // bits of the values on input 0, sign-extended to 22
) (
  input  logic             clk,
  input  logic [2:0][21:0] in_real,
  input  logic [2:0][21:0] in_imag,
  input  logic [1:0][19:0] extra_real,  // added to inputs 1 and 2
  input  logic [1:0][19:0] extra_imag,
  output logic [2:0][22:0] out_real,
  output logic [2:0][22:0] out_imag
);

  localparam int SIN3 = 14189;

  // STAGE 1: SUMS OF INPUTS 1 AND 2
  logic signed [22:0] x1_r;
  logic signed [22:0] x1_i;
  logic signed [22:0] x2_r;
  logic signed [22:0] x2_i;
  logic signed [22:0] e1_r;
  logic signed [22:0] e1_i;
  logic signed [22:0] e2_r;
  logic signed [22:0] e2_i;

  always_comb begin
    x1_r = 23'($signed(in_real[1]));
    x1_i = 23'($signed(in_imag[1]));
    x2_r = 23'($signed(in_real[2]));
    x2_i = 23'($signed(in_imag[2]));
    e1_r = 23'($signed(extra_real[0]));
    e1_i = 23'($signed(extra_imag[0]));
    e2_r = 23'($signed(extra_real[1]));
    e2_i = 23'($signed(extra_imag[1]));
  end

  // Input 0 waits here, so that the first stage holds no more than four operands. The sum and
  // the difference start from different pairs, because synthesis would otherwise share x1 + e1
  // as a whole adder in front of both.
  logic signed [FIRST_WIDTH-1:0] x0_real_1;
  logic signed [FIRST_WIDTH-1:0] x0_imag_1;
  logic signed [22:0] sum_real_1;
  logic signed [22:0] sum_imag_1;
  logic signed [21:0] diff_real_1;
  logic signed [21:0] diff_imag_1;

  always_ff @(posedge clk) begin
    x0_real_1   <= in_real[0][FIRST_WIDTH-1:0];
    x0_imag_1   <= in_imag[0][FIRST_WIDTH-1:0];
    sum_real_1  <= x1_r + x2_r + e1_r + e2_r;
    sum_imag_1  <= x1_i + x2_i + e1_i + e2_i;
    diff_real_1 <= 22'(x1_r + e1_r - x2_r - e2_r);
    diff_imag_1 <= 22'(x1_i + e1_i - x2_i - e2_i);
  end

  // STAGE 2: PRODUCT AND SUMS WITH INPUT 0
  // half = x0 - floor(s / 2) equals floor((2 x0 - s + 1) / 2), which needs no carry chain before the shift.
  logic signed [22:0] half_sum_r;
  logic signed [22:0] half_sum_i;

  assign half_sum_r = (23'(x0_real_1) <<< 1) - sum_real_1 + 23'sd1;
  assign half_sum_i = (23'(x0_imag_1) <<< 1) - sum_imag_1 + 23'sd1;

  logic [21:0] prod_real;
  logic [21:0] prod_imag;

  wino_scale #(.IN_WIDTH(22), .OUT_WIDTH(22), .SHIFT(14), .CONSTANT(SIN3)) u_prod_real (
    .alternate (1'b0),
    .value     (diff_real_1),
    .addend    (1'b0),
    .result    (prod_real)
  );

  wino_scale #(.IN_WIDTH(22), .OUT_WIDTH(22), .SHIFT(14), .CONSTANT(SIN3)) u_prod_imag (
    .alternate (1'b0),
    .value     (diff_imag_1),
    .addend    (1'b0),
    .result    (prod_imag)
  );

  logic signed [22:0] y0_real_2;
  logic signed [22:0] y0_imag_2;
  logic signed [21:0] half_real_2;
  logic signed [21:0] half_imag_2;
  logic signed [21:0] prod_real_2;
  logic signed [21:0] prod_imag_2;

  always_ff @(posedge clk) begin
    y0_real_2   <= 23'(x0_real_1) + sum_real_1;
    y0_imag_2   <= 23'(x0_imag_1) + sum_imag_1;
    half_real_2 <= half_sum_r[22:1];
    half_imag_2 <= half_sum_i[22:1];
    prod_real_2 <= prod_real;
    prod_imag_2 <= prod_imag;
  end

  // STAGE 3: OUTPUTS (registered by the caller)
  always_comb begin
    out_real[0] = y0_real_2;
    out_imag[0] = y0_imag_2;
    out_real[1] = 23'(half_real_2) + 23'(prod_imag_2);
    out_imag[1] = 23'(half_imag_2) - 23'(prod_real_2);
    out_real[2] = 23'(half_real_2) - 23'(prod_imag_2);
    out_imag[2] = 23'(half_imag_2) + 23'(prod_real_2);
  end

endmodule
