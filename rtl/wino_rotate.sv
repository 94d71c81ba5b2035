// Exact constant rotation split into two complex parts whose sum is the rotated point.
module wino_rotate #(
  parameter int FIRST_REAL  = 16384,
  parameter int FIRST_IMAG  = 0,
  parameter int SECOND_REAL = 0,
  parameter int SECOND_IMAG = 16384
) (
  input  logic        clk,
  input  logic [19:0] first_value,
  input  logic [19:0] second_value,
  output logic [19:0] first_real,
  output logic [19:0] first_imag,
  output logic [19:0] second_real,
  output logic [19:0] second_imag
);

  // The model subtracts floor(b s / 2^14); the second real part is built as floor((-b s + 2^14 - 1) / 2^14)
  // so that the column only adds.
  localparam int CEILING = 16383;

  logic [19:0] first_real_d;
  logic [19:0] first_imag_d;
  logic [19:0] second_real_d;
  logic [19:0] second_imag_d;

  wino_scale #(.IN_WIDTH(20), .OUT_WIDTH(20), .SHIFT(14), .CONSTANT(FIRST_REAL)) u_first_real (
    .alternate (1'b0),
    .value     (first_value),
    .addend    (1'b0),
    .result    (first_real_d)
  );

  wino_scale #(.IN_WIDTH(20), .OUT_WIDTH(20), .SHIFT(14), .CONSTANT(FIRST_IMAG)) u_first_imag (
    .alternate (1'b0),
    .value     (first_value),
    .addend    (1'b0),
    .result    (first_imag_d)
  );

  wino_scale #(.IN_WIDTH(20), .OUT_WIDTH(20), .SHIFT(14), .CONSTANT(SECOND_REAL), .OFFSET(CEILING)) u_second_real (
    .alternate (1'b0),
    .value     (second_value),
    .addend    (1'b0),
    .result    (second_real_d)
  );

  wino_scale #(.IN_WIDTH(20), .OUT_WIDTH(20), .SHIFT(14), .CONSTANT(SECOND_IMAG)) u_second_imag (
    .alternate (1'b0),
    .value     (second_value),
    .addend    (1'b0),
    .result    (second_imag_d)
  );

  always_ff @(posedge clk) begin
    first_real  <= first_real_d;
    first_imag  <= first_imag_d;
    second_real <= second_real_d;
    second_imag <= second_imag_d;
  end

endmodule
