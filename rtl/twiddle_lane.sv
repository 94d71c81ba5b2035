// One twiddle lane with exact rotation by the table twiddle, rounded downshift and 16-bit saturation.
module twiddle_lane #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [23:0]          in_real,
  input  logic [23:0]          in_imag,
  input  logic [1:0]           in_dim,
  input  logic [9:0]           in_index,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [4:0]           pass_shift,
  input  logic                 round_mode,
  output logic                 out_valid,
  output logic [15:0]          out_real,
  output logic [15:0]          out_imag,
  output logic                 out_saturated,
  output logic [15:0]          out_magnitude,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int TWIDDLE_LATENCY = 5;
  localparam int MIN_SHIFT       = 17;
  localparam int DIM_TWO         = 1;

  // VALID PIPELINE
  logic [TWIDDLE_LATENCY:1] valid;

  always_ff @(posedge clk) begin
    if (core_reset)
      valid <= '0;
    else
      valid <= {valid[TWIDDLE_LATENCY-1:1], in_valid};
  end

  assign out_valid = valid[TWIDDLE_LATENCY];

  logic data_enable;
  logic data_clk;

  assign data_enable = core_reset || in_valid || (|valid[TWIDDLE_LATENCY-1:1]);

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  logic [TAG_WIDTH-1:0] tag [TWIDDLE_LATENCY:1];

  always_ff @(posedge data_clk) begin
    tag[1] <= in_tag;
    for (int s = 2; s <= TWIDDLE_LATENCY; s++)
      tag[s] <= tag[s - 1];
  end

  assign out_tag = tag[TWIDDLE_LATENCY];

  // STAGE 1: TABLE AND QUADRANT
  // (-j)^quadrant is applied to the point, which is exact and keeps the table to one quadrant.
  logic [9:0]         table_index;
  logic [15:0]        table_real;
  logic [15:0]        table_imag;
  logic [1:0]         quadrant;
  logic signed [24:0] point_r;
  logic signed [24:0] point_i;
  logic signed [24:0] turned_r;
  logic signed [24:0] turned_i;

  twiddle_table u_table (
    .dim    (in_dim),
    .index  (table_index),
    .w_real (table_real),
    .w_imag (table_imag)
  );

  assign table_index = in_dim == 2'(DIM_TWO) ? {2'd0, in_index[7:0]} : in_index;
  assign quadrant    = in_dim == 2'(DIM_TWO) ? in_index[9:8] : 2'd0;
  assign point_r  = 25'($signed(in_real));
  assign point_i  = 25'($signed(in_imag));

  always_comb begin
    case (quadrant)
      2'd1: begin
        turned_r = point_i;
        turned_i = -point_r;
      end
      2'd2: begin
        turned_r = -point_r;
        turned_i = -point_i;
      end
      2'd3: begin
        turned_r = -point_i;
        turned_i = point_r;
      end
      default: begin
        turned_r = point_r;
        turned_i = point_i;
      end
    endcase
  end

  logic signed [24:0] point_real_1;
  logic signed [24:0] point_imag_1;
  logic signed [15:0] w_real_1;
  logic signed [15:0] w_imag_1;

  always_ff @(posedge data_clk) begin
    point_real_1 <= turned_r;
    point_imag_1 <= turned_i;
    w_real_1     <= $signed(table_real);
    w_imag_1     <= $signed(table_imag);
  end

  // STAGE 2: PARTIAL PRODUCTS
  // The twiddle is cut into four 4-bit slices so that each product stays shallow. The rounding
  // constant 2^(S-1) enters with the top slice, which is exact because S - 1 is at least 12.
  localparam int PARTS         = 4;
  localparam int PART_BITS     = 4;
  localparam int PRODUCT_WIDTH = 31;

  logic signed [4:0]               w_part_real [PARTS];
  logic signed [4:0]               w_part_imag [PARTS];
  logic signed [PRODUCT_WIDTH-1:0] rounding;

  always_comb begin
    for (int p = 0; p < PARTS - 1; p++) begin
      w_part_real[p] = $signed({1'b0, w_real_1[PART_BITS * p +: PART_BITS]});
      w_part_imag[p] = $signed({1'b0, w_imag_1[PART_BITS * p +: PART_BITS]});
    end
    w_part_real[PARTS - 1] = 5'($signed(w_real_1[15:12]));
    w_part_imag[PARTS - 1] = 5'($signed(w_imag_1[15:12]));
  end

  assign rounding = round_mode ? '0 : PRODUCT_WIDTH'(1) << (pass_shift - 5'd13);

  logic signed [PRODUCT_WIDTH-1:0] part_real_2 [PARTS];
  logic signed [PRODUCT_WIDTH-1:0] part_imag_2 [PARTS];

  always_ff @(posedge data_clk) begin
    for (int p = 0; p < PARTS - 1; p++) begin
      part_real_2[p] <= PRODUCT_WIDTH'(point_real_1 * w_part_real[p]) - PRODUCT_WIDTH'(point_imag_1 * w_part_imag[p]);
      part_imag_2[p] <= PRODUCT_WIDTH'(point_real_1 * w_part_imag[p]) + PRODUCT_WIDTH'(point_imag_1 * w_part_real[p]);
    end
    part_real_2[PARTS - 1] <= PRODUCT_WIDTH'(point_real_1 * w_part_real[PARTS - 1])
                              - PRODUCT_WIDTH'(point_imag_1 * w_part_imag[PARTS - 1]) + rounding;
    part_imag_2[PARTS - 1] <= PRODUCT_WIDTH'(point_real_1 * w_part_imag[PARTS - 1])
                              + PRODUCT_WIDTH'(point_imag_1 * w_part_real[PARTS - 1]) + rounding;
  end

  // STAGE 3: SLICE SUM ABOVE BIT 17
  // Bits below MIN_SHIFT only matter through their carry, which is summed apart and added in stage 4.
  function automatic logic signed [23:0] high_sum(input logic signed [PRODUCT_WIDTH-1:0] part [PARTS]);
    logic signed [23:0] total;
    total = '0;
    for (int p = 0; p < PARTS; p++)
      total = total + 24'(part[p] >>> (MIN_SHIFT - PART_BITS * p));
    return total;
  endfunction

  function automatic logic [1:0] low_carry(input logic signed [PRODUCT_WIDTH-1:0] part [PARTS]);
    logic [MIN_SHIFT+1:0] total;
    logic [MIN_SHIFT+1:0] below;
    total = '0;
    for (int p = 0; p < PARTS; p++) begin
      below = (MIN_SHIFT + 2)'(part[p]) & (((MIN_SHIFT + 2)'(1) << (MIN_SHIFT - PART_BITS * p)) - 1'b1);
      total = total + (below << (PART_BITS * p));
    end
    return total[MIN_SHIFT+1:MIN_SHIFT];
  endfunction

  logic signed [23:0] high_real_3;
  logic signed [23:0] high_imag_3;
  logic [1:0]         carry_real_3;
  logic [1:0]         carry_imag_3;

  always_ff @(posedge data_clk) begin
    high_real_3  <= high_sum(part_real_2);
    high_imag_3  <= high_sum(part_imag_2);
    carry_real_3 <= low_carry(part_real_2);
    carry_imag_3 <= low_carry(part_imag_2);
  end

  // STAGE 4: DOWNSHIFT AND SATURATION
  logic [2:0]         extra_shift;
  logic signed [23:0] coarse_real;
  logic signed [23:0] coarse_imag;
  logic signed [23:0] shifted_real;
  logic signed [23:0] shifted_imag;

  assign extra_shift  = 3'(pass_shift - 5'(MIN_SHIFT));
  assign coarse_real  = high_real_3 + 24'(carry_real_3);
  assign coarse_imag  = high_imag_3 + 24'(carry_imag_3);
  assign shifted_real = coarse_real >>> extra_shift;
  assign shifted_imag = coarse_imag >>> extra_shift;

  function automatic logic [16:0] saturate(input logic signed [23:0] value);
    if (value > 24'sd32767)
      return {1'b1, 16'h7fff};
    if (value < -24'sd32768)
      return {1'b1, 16'h8000};
    return {1'b0, value[15:0]};
  endfunction

  logic [16:0] clip_real;
  logic [16:0] clip_imag;

  assign clip_real = saturate(shifted_real);
  assign clip_imag = saturate(shifted_imag);

  logic signed [15:0] result_real_4;
  logic signed [15:0] result_imag_4;
  logic               saturated_4;

  always_ff @(posedge data_clk) begin
    result_real_4 <= clip_real[15:0];
    result_imag_4 <= clip_imag[15:0];
    saturated_4   <= clip_real[16] || clip_imag[16];
  end

  // STAGE 5: MAGNITUDE
  logic [15:0] magnitude_real;
  logic [15:0] magnitude_imag;

  assign magnitude_real = result_real_4 < 0 ? 16'(-result_real_4) : 16'(result_real_4);
  assign magnitude_imag = result_imag_4 < 0 ? 16'(-result_imag_4) : 16'(result_imag_4);

  always_ff @(posedge data_clk) begin
    out_real      <= result_real_4;
    out_imag      <= result_imag_4;
    out_saturated <= saturated_4;
    out_magnitude <= magnitude_real > magnitude_imag ? magnitude_real : magnitude_imag;
  end

endmodule
