// Group digits (slot offsets and twiddle base) of the next pair of groups of a pass.
module group_counter (
  input  logic       clk,
  input  logic       init,
  input  logic       advance,
  input  logic [9:0] prior,
  input  logic       twiddled,
  input  logic [9:0] twiddle_step,
  input  logic [9:0] twiddle_span,
  input  logic [3:0] radix_a,
  input  logic       fused,
  output logic [9:0] even_twiddle,
  output logic [9:0] odd_twiddle,
  output logic [3:0] even_offset_a,
  output logic [3:0] odd_offset_a,
  output logic [1:0] even_offset_3,
  output logic [1:0] odd_offset_3
);

  typedef struct packed {
    logic [10:0] low_back;   // group modulo prior, less the wrap point
    logic [9:0]  twiddle;    // twiddle base already scaled to the table
    logic [3:0]  offset_a;
    logic [1:0]  offset_3;
  } digits_t;

  digits_t even;
  digits_t odd;
  digits_t odd_first;
  digits_t even_next;
  digits_t odd_next;

  // PASS CONSTANTS
  // Taken at init so that every step below is one adder deep
  logic        prior_one;
  logic [10:0] prior_back;        // two less prior, the wrap point of a step of two
  logic [10:0] step_two;
  logic [10:0] wrap_one;          // step less span
  logic [10:0] wrap_two;          // two steps less span
  logic [3:0]  offset_top;        // radix less one

  always_ff @(posedge clk) begin
    if (init) begin
      prior_one <= prior == 10'd1;
      prior_back <= {1'b0, prior} - 11'd2;
      step_two <= {twiddle_step, 1'b0};
      wrap_one <= {1'b0, twiddle_step} - {1'b0, twiddle_span};
      wrap_two <= {twiddle_step, 1'b0} - {1'b0, twiddle_span};
      offset_top <= radix_a - 4'd1;
    end
  end

  // The second group of a pass: group 1 is either the next base or the next offset
  always_comb begin
    odd_first = '0;
    if (prior == 10'd1) begin
      odd_first.twiddle = twiddled ? twiddle_step : 10'd0;
      odd_first.offset_a = twiddled ? 4'd0 : 4'd1;
      odd_first.offset_3 = fused ? 2'd1 : 2'd0;
    end
    else
      odd_first.low_back = 11'd3 - {1'b0, prior};
  end

  // Alternatives are formed in parallel and picked by the carry out of the group index. The group index
  // is kept less the wrap point, so that its wrap is the sign bit of a register and not of a subtraction.
  function automatic digits_t step_two_groups(input digits_t now);
    digits_t     next;
    logic        low_wrap;
    logic [1:0]  increment;
    logic [10:0] twiddle_one;
    logic [10:0] twiddle_two;
    logic [10:0] back_one;
    logic [10:0] back_two;
    logic [1:0]  carry;
    logic [4:0]  offset_two;

    low_wrap = !now.low_back[10];
    if (prior_one) begin
      increment = 2'd2;
      next.low_back = '0;
    end
    else begin
      increment = {1'b0, low_wrap};
      next.low_back = low_wrap ? {1'b0, now.low_back[9:0]} - prior_back : now.low_back + 11'd2;
    end

    twiddle_one = {1'b0, now.twiddle} + {1'b0, twiddle_step};
    twiddle_two = {1'b0, now.twiddle} + step_two;
    back_one = {1'b0, now.twiddle} + wrap_one;
    back_two = {1'b0, now.twiddle} + wrap_two;
    if (!twiddled) begin
      carry = increment;
      next.twiddle = '0;
    end
    else if (increment == 2'd0) begin
      carry = 2'd0;
      next.twiddle = now.twiddle;
    end
    else if (increment == 2'd1) begin
      carry = {1'b0, !back_one[10]};
      next.twiddle = back_one[10] ? twiddle_one[9:0] : back_one[9:0];
    end
    else begin
      carry = {1'b0, !back_two[10]};
      next.twiddle = back_two[10] ? twiddle_two[9:0] : back_two[9:0];
    end

    offset_two = {1'b0, now.offset_a} + 5'd2;
    case (carry)
      2'd0: next.offset_a = now.offset_a;
      2'd1: next.offset_a = now.offset_a == offset_top ? 4'd0 : now.offset_a + 4'd1;
      default: next.offset_a = offset_two > {1'b0, offset_top} ? offset_two[3:0] - radix_a : offset_two[3:0];
    endcase

    if (!fused)
      next.offset_3 = 2'd0;
    else if (increment == 2'd0)
      next.offset_3 = now.offset_3;
    else if (increment == 2'd1)
      next.offset_3 = now.offset_3 == 2'd2 ? 2'd0 : now.offset_3 + 2'd1;
    else
      next.offset_3 = now.offset_3 == 2'd0 ? 2'd2 : now.offset_3 - 2'd1;

    return next;
  endfunction

  assign even_next = step_two_groups(even);
  assign odd_next = step_two_groups(odd);

  always_ff @(posedge clk) begin
    if (init) begin
      even <= '{low_back: 11'd2 - {1'b0, prior}, default: '0};
      odd <= odd_first;
    end
    else if (advance) begin
      even <= even_next;
      odd <= odd_next;
    end
  end

  assign even_twiddle = even.twiddle;
  assign odd_twiddle = odd.twiddle;
  assign even_offset_a = even.offset_a;
  assign odd_offset_a = odd.offset_a;
  assign even_offset_3 = even.offset_3;
  assign odd_offset_3 = odd.offset_3;

endmodule
