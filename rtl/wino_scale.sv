// Constant multiply with floor division by a power of two, built from signed power-of-two terms.
module wino_scale #(
  parameter int IN_WIDTH     = 16,
  parameter int OUT_WIDTH    = 16,
  parameter int SHIFT        = 14,
  parameter int CONSTANT     = 1,
  parameter int ALT_CONSTANT = CONSTANT,
  parameter int ADDEND_WIDTH = 1,
  parameter int ADDEND_SIGN  = 0,  // addend applied only with alternate, scaled by two to the SHIFT
  parameter int OFFSET       = 0
) (
  input  logic                    alternate,
  input  logic [IN_WIDTH-1:0]     value,
  input  logic [ADDEND_WIDTH-1:0] addend,
  output logic [OUT_WIDTH-1:0]    result
);

  localparam int SUM_WIDTH = OUT_WIDTH + SHIFT;
  localparam int TERMS     = 8;

  localparam int DIGIT_BITS = 8;

  // packed, so that every simulator takes the list as a parameter value
  typedef logic [TERMS*DIGIT_BITS-1:0] digit_list_t;

  function automatic int digit(input digit_list_t digits, input int index);
    return int'($signed(digits[index*DIGIT_BITS +: DIGIT_BITS]));
  endfunction

  // CANONICAL SIGNED DIGITS
  // Each entry is the digit position plus one, negated for a minus digit, highest position first.
  function automatic digit_list_t recode(input int constant);
    digit_list_t ascending;
    digit_list_t digits;
    int rest;
    int count;
    int entry;
    rest = constant < 0 ? -constant : constant;
    count = 0;
    ascending = '0;
    digits = '0;
    for (int position = 0; position < 31; position++) begin
      if (rest % 2 == 1) begin
        if (rest % 4 == 1) begin
          ascending[count*DIGIT_BITS +: DIGIT_BITS] = DIGIT_BITS'(position + 1);
          rest = rest - 1;
        end else begin
          ascending[count*DIGIT_BITS +: DIGIT_BITS] = DIGIT_BITS'(-(position + 1));
          rest = rest + 1;
        end
        count++;
      end
      rest = rest / 2;
    end
    for (int i = 0; i < count; i++) begin
      entry = digit(ascending, count - 1 - i);
      digits[i*DIGIT_BITS +: DIGIT_BITS] = DIGIT_BITS'(constant < 0 ? -entry : entry);
    end
    return digits;
  endfunction

  function automatic int negatives(input digit_list_t digits);
    int count;
    count = 0;
    for (int i = 0; i < TERMS; i++)
      if (digit(digits, i) < 0)
        count++;
    return count;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] term(input logic [SUM_WIDTH-1:0] operand, input int digit);
    if (digit > 0)
      return operand << (digit - 1);
    if (digit < 0)
      return ~(operand << (-digit - 1));
    return '0;
  endfunction

  localparam digit_list_t PRIMARY   = recode(CONSTANT);
  localparam digit_list_t SECONDARY = recode(ALT_CONSTANT);

  localparam logic [SUM_WIDTH-1:0] PRIMARY_CORRECTION   = SUM_WIDTH'(negatives(PRIMARY) + OFFSET);
  localparam logic [SUM_WIDTH-1:0] SECONDARY_CORRECTION = SUM_WIDTH'(negatives(SECONDARY) + OFFSET)
                                                          + SUM_WIDTH'(ADDEND_SIGN < 0);

  logic [SUM_WIDTH-1:0] extended;
  logic [SUM_WIDTH-1:0] scaled_addend;
  logic [SUM_WIDTH-1:0] addend_term;
  logic [SUM_WIDTH-1:0] correction;
  logic [SUM_WIDTH-1:0] operand [TERMS];
  logic [SUM_WIDTH-1:0] total;

  assign extended = SUM_WIDTH'($signed(value));
  assign scaled_addend = SUM_WIDTH'($signed(addend)) << SHIFT;

  // ADDEND
  always_comb begin
    if (!alternate || ADDEND_SIGN == 0)
      addend_term = '0;
    else if (ADDEND_SIGN > 0)
      addend_term = scaled_addend;
    else
      addend_term = ~scaled_addend;
  end

  // TERMS
  always_comb begin
    for (int i = 0; i < TERMS; i++)
      operand[i] = alternate ? term(extended, digit(SECONDARY, i)) : term(extended, digit(PRIMARY, i));
  end

  assign correction = alternate ? SECONDARY_CORRECTION : PRIMARY_CORRECTION;

  // SUM
  always_comb begin
    total = correction + addend_term;
    for (int i = 0; i < TERMS; i++)
      total = total + operand[i];
  end

  assign result = total[SUM_WIDTH-1:SHIFT];

endmodule
