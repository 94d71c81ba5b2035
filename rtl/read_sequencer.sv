// Read order of one pass, two words a cycle, with the assembly slot of every point.
module read_sequencer (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 init_counter,
  input  logic                 init_order,
  input  logic                 start,
  input  logic                 chain,
  input  logic [3:0]           radix,
  input  logic [9:0]           read_cycles,
  input  logic [10:0]          init0,
  input  logic [10:0]          init1,
  input  logic [11:0]          delta0,
  input  logic [11:0]          delta1,
  input  logic [11:0]          delta2,
  input  logic [11:0]          delta3,
  input  logic                 fused,
  input  logic [3:0]           radix_a,
  input  logic [19:0]          phase_a,       // up, down, last, previous, one
  input  logic [9:0]           phase_3,
  input  logic [9:0]           prior,
  input  logic                 twiddled,
  input  logic [9:0]           twiddle_step,
  input  logic [9:0]           twiddle_span,
  output logic                 active,
  output logic                 request_valid,
  output logic [1:0][2:0]      request_bank,
  output logic [1:0][7:0]      request_row,
  output logic [3:0]           lane_valid,
  output logic [3:0]           lane_buffer,
  output logic [3:0][4:0]      lane_slot,
  output logic                 issue,
  output logic                 issue_buffer
);

  logic [9:0]       cycles_left;
  logic [1:0][7:0]  word_row;
  logic [1:0][2:0]  word_bank;
  logic [1:0][3:0]  position;
  logic [1:0]       pair_odd;
  logic [1:0][3:0]  even_slot_a;
  logic [1:0][3:0]  odd_slot_a;
  logic [1:0][1:0]  even_slot_3;
  logic [1:0][1:0]  odd_slot_3;
  logic [3:0]       ahead_even_offset_a;   // digits of the pair the second stream is in
  logic [3:0]       ahead_odd_offset_a;
  logic [1:0]       ahead_even_offset_3;
  logic [1:0]       ahead_odd_offset_3;
  logic             step_odd;
  logic             second_half;
  logic             first_step;

  logic [3:0] next_even_offset_a;
  logic [3:0] next_odd_offset_a;
  logic [1:0] next_even_offset_3;
  logic [1:0] next_odd_offset_3;

  logic [3:0] a_up;
  logic [3:0] a_down;
  logic [3:0] a_last;
  logic [3:0] a_previous;
  logic [3:0] a_one;
  logic [1:0] b_up;
  logic [1:0] b_down;
  logic [1:0] b_last;
  logic [1:0] b_previous;
  logic [1:0] b_one;

  logic [1:0]        crossing;
  logic [1:0][11:0]  step;
  logic [1:0][3:0]   new_even_offset_a;
  logic [1:0][3:0]   new_odd_offset_a;
  logic [1:0][1:0]   new_even_offset_3;
  logic [1:0][1:0]   new_odd_offset_3;
  logic [1:0][8:0]   sum_row;
  logic [1:0][2:0]   sum_bank;
  logic              step_end;
  logic              last_step;
  logic              pair_call;
  logic [3:0]        radix_less_one;
  logic [3:0]        radix_less_two;
  logic [3:0]        radix_less_three;
  logic              radix_two;

  assign {a_up, a_down, a_last, a_previous, a_one} = phase_a;
  assign {b_up, b_down, b_last, b_previous, b_one} = phase_3;
  assign pair_call = radix <= 4'd3;

  // NEXT PAIR DIGITS
  group_counter u_counter (
    .clk           (clk),
    .init          (init_counter),
    .advance       (init_order | (active && !chain && crossing[1])),
    .prior         (prior),
    .twiddled      (twiddled),
    .twiddle_step  (twiddle_step),
    .twiddle_span  (twiddle_span),
    .radix_a       (radix_a),
    .fused         (fused),
    .even_twiddle  (),
    .odd_twiddle   (),
    .even_offset_a (next_even_offset_a),
    .odd_offset_a  (next_odd_offset_a),
    .even_offset_3 (next_even_offset_3),
    .odd_offset_3  (next_odd_offset_3)
  );

  // STEP OF EACH WORD STREAM
  assign step_end = radix[3] ? second_half : 1'b1;
  assign last_step = radix[3] ? cycles_left <= 10'd2 : cycles_left <= 10'd1;

  function automatic logic [3:0] add_mod(input logic [3:0] value, input logic [3:0] addend, input logic [3:0] modulus);
    logic [4:0] total;
    total = {1'b0, value} + {1'b0, addend};
    return total >= {1'b0, modulus} ? total[3:0] - modulus : total[3:0];
  endfunction

  function automatic logic [1:0] add_mod3(input logic [1:0] value, input logic [1:0] addend);
    logic [2:0] total;
    total = {1'b0, value} + {1'b0, addend};
    return total >= 3'd3 ? total[1:0] - 2'd3 : total[1:0];
  endfunction

  // MOVE OF EACH WORD STREAM
  // The move out of every position is worked out one entry ahead and held in registers.
  // A step inside a pair turns every slot by the same amount; entering a pair starts
  // from the new pair's offsets and the phase of the first position.
  typedef struct packed {
    logic        crossing;
    logic [11:0] step;
    logic [3:0]  position;
    logic [3:0]  turn_a;
    logic [1:0]  turn_3;
  } move_t;

  move_t [1:0] move;
  move_t [1:0] move_after;
  move_t [1:0] move_first;

  function automatic move_t plan_move(input logic [3:0] at, input logic odd);
    move_t next;
    next.crossing = 1'b0;
    next.turn_a = 4'd0;
    next.turn_3 = 2'd0;
    if (!odd) begin
      if (!radix_two && at <= radix_less_three) begin
        next.step = delta0;
        next.position = at + 4'd2;
        next.turn_a = a_up;
        next.turn_3 = b_up;
      end
      else if (at == radix_less_two) begin
        next.crossing = 1'b1;
        next.step = delta2;
        next.position = radix_less_one;
        next.turn_a = a_last;
        next.turn_3 = b_last;
      end
      else begin
        next.crossing = 1'b1;
        next.step = delta3;
        next.position = radix_less_two;
        next.turn_a = a_previous;
        next.turn_3 = b_previous;
      end
    end
    else begin
      if (at >= 4'd2) begin
        next.step = delta1;
        next.position = at - 4'd2;
        next.turn_a = a_down;
        next.turn_3 = b_down;
      end
      else if (at == 4'd1) begin
        next.crossing = 1'b1;
        next.step = delta3;
        next.position = 4'd0;
      end
      else begin
        next.crossing = 1'b1;
        next.step = delta2;
        next.position = 4'd1;
        next.turn_a = a_one;
        next.turn_3 = b_one;
      end
    end
    return next;
  endfunction

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      move_first[g] = plan_move(4'(g), 1'b0);
      move_after[g] = plan_move(move[g].position, pair_odd[g] ^ move[g].crossing);
      crossing[g] = !chain && move[g].crossing;
      if (chain)
        step[g] = step_end ? (step_odd ? delta3 : delta2) : delta0;
      else
        step[g] = move[g].step;
    end
  end

  // A stream entering a pair the other one already holds copies its digits
  always_comb begin
    new_even_offset_a[1] = next_even_offset_a;
    new_odd_offset_a[1] = next_odd_offset_a;
    new_even_offset_3[1] = next_even_offset_3;
    new_odd_offset_3[1] = next_odd_offset_3;
    new_even_offset_a[0] = crossing[1] ? next_even_offset_a : ahead_even_offset_a;
    new_odd_offset_a[0] = crossing[1] ? next_odd_offset_a : ahead_odd_offset_a;
    new_even_offset_3[0] = crossing[1] ? next_even_offset_3 : ahead_even_offset_3;
    new_odd_offset_3[0] = crossing[1] ? next_odd_offset_3 : ahead_odd_offset_3;
  end

  for (genvar g = 0; g < 2; g++) begin : g_word
    word_add u_word_add (
      .row      (word_row[g]),
      .bank     (word_bank[g]),
      .step     (step[g]),
      .sum_row  (sum_row[g]),
      .sum_bank (sum_bank[g])
    );
  end

  // SEQUENCER STATE
  always_ff @(posedge clk) begin
    if (core_reset) begin
      active <= 1'b0;
      cycles_left <= '0;
    end
    else if (start) begin
      active <= 1'b1;
      cycles_left <= read_cycles;
    end
    else if (active) begin
      active <= cycles_left != 10'd1;
      cycles_left <= cycles_left - 10'd1;
    end
  end

  // Radix limits are settled a cycle before the first moves are planned
  always_ff @(posedge clk) begin
    if (init_counter) begin
      radix_less_one <= radix - 4'd1;
      radix_less_two <= radix - 4'd2;
      radix_less_three <= radix - 4'd3;
      radix_two <= radix == 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (init_order) begin
      word_row[0] <= init0[10:3];
      word_bank[0] <= init0[2:0];
      word_row[1] <= init1[10:3];
      word_bank[1] <= init1[2:0];
      position[0] <= 4'd0;
      position[1] <= 4'd1;
      pair_odd <= 2'b00;
      move <= move_first;
      ahead_even_offset_a <= next_even_offset_a;
      ahead_odd_offset_a <= next_odd_offset_a;
      ahead_even_offset_3 <= next_even_offset_3;
      ahead_odd_offset_3 <= next_odd_offset_3;
      for (int g = 0; g < 2; g++) begin
        even_slot_a[g] <= add_mod(next_even_offset_a, g == 1 ? a_one : 4'd0, radix_a);
        odd_slot_a[g] <= add_mod(next_odd_offset_a, g == 1 ? a_one : 4'd0, radix_a);
        even_slot_3[g] <= add_mod3(next_even_offset_3, g == 1 ? b_one : 2'd0);
        odd_slot_3[g] <= add_mod3(next_odd_offset_3, g == 1 ? b_one : 2'd0);
      end
      step_odd <= 1'b0;
      second_half <= 1'b0;
      first_step <= 1'b1;
    end
    else if (active) begin
      for (int g = 0; g < 2; g++) begin
        word_row[g] <= sum_row[g][7:0];
        word_bank[g] <= sum_bank[g];
        position[g] <= move[g].position;
        move[g] <= move_after[g];
        if (crossing[g]) begin
          pair_odd[g] <= !pair_odd[g];
          even_slot_a[g] <= add_mod(new_even_offset_a[g], move[g].turn_a, radix_a);
          odd_slot_a[g] <= add_mod(new_odd_offset_a[g], move[g].turn_a, radix_a);
          even_slot_3[g] <= add_mod3(new_even_offset_3[g], move[g].turn_3);
          odd_slot_3[g] <= add_mod3(new_odd_offset_3[g], move[g].turn_3);
        end
        else begin
          even_slot_a[g] <= add_mod(even_slot_a[g], move[g].turn_a, radix_a);
          odd_slot_a[g] <= add_mod(odd_slot_a[g], move[g].turn_a, radix_a);
          even_slot_3[g] <= add_mod3(even_slot_3[g], move[g].turn_3);
          odd_slot_3[g] <= add_mod3(odd_slot_3[g], move[g].turn_3);
        end
      end

      if (crossing[1]) begin
        ahead_even_offset_a <= next_even_offset_a;
        ahead_odd_offset_a <= next_odd_offset_a;
        ahead_even_offset_3 <= next_even_offset_3;
        ahead_odd_offset_3 <= next_odd_offset_3;
      end

      if (step_end) begin
        step_odd <= !step_odd;
        first_step <= 1'b0;
      end
      second_half <= step_end ? 1'b0 : 1'b1;
    end
  end

  // SLOTS AND ISSUE POINTS
  function automatic logic [3:0] slot_of(input logic [3:0] slot_a, input logic [1:0] slot_3);
    if (!fused || slot_3 == 2'd0)
      return slot_a;
    else if (slot_3 == 2'd1)
      return slot_a + radix_a;
    else
      return slot_a + {radix_a[2:0], 1'b0};
  endfunction

  logic [3:0]      lane_valid_next;
  logic [3:0]      lane_buffer_next;
  logic [3:0][4:0] lane_slot_next;
  logic            issue_next;
  logic            issue_buffer_next;
  logic [3:0]      chain_position;
  logic [3:0]      slot_low;
  logic [3:0]      slot_high;

  always_comb begin
    issue_next = 1'b0;
    issue_buffer_next = 1'b0;
    chain_position = {1'b0, second_half, 1'b0, !step_odd};
    for (int g = 0; g < 2; g++) begin
      slot_low = slot_of(even_slot_a[g], even_slot_3[g]);
      slot_high = slot_of(odd_slot_a[g], odd_slot_3[g]);
      if (chain) begin
        lane_valid_next[2 * g] = !first_step;
        lane_valid_next[2 * g + 1] = !last_step;
        lane_buffer_next[2 * g] = !step_odd;
        lane_buffer_next[2 * g + 1] = step_odd;
        lane_slot_next[2 * g] = {1'b0, chain_position + (g == 1 ? 4'd2 : 4'd0)};
        lane_slot_next[2 * g + 1] = {1'b0, chain_position + (g == 1 ? 4'd2 : 4'd0)};
      end
      else begin
        lane_valid_next[2 * g] = 1'b1;
        lane_valid_next[2 * g + 1] = 1'b1;
        lane_buffer_next[2 * g] = pair_odd[g];
        lane_buffer_next[2 * g + 1] = pair_odd[g];
        lane_slot_next[2 * g] = {1'b0, slot_low};
        // Paired small groups sit side by side as the module expects them
        lane_slot_next[2 * g + 1] = pair_call ? {1'b0, slot_high + radix} : {1'b1, slot_high};
        if (pair_odd[g] ? position[g] == 4'd0 : position[g] == radix_less_one) begin
          issue_next = 1'b1;
          issue_buffer_next = pair_odd[g];
        end
      end
    end
    if (chain) begin
      issue_next = step_end && !first_step;
      issue_buffer_next = !step_odd;
    end
  end

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (core_reset) begin
      request_valid <= 1'b0;
      issue <= 1'b0;
    end
    else begin
      request_valid <= active;
      issue <= active && issue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      request_row <= word_row;
      request_bank <= word_bank;
      lane_valid <= lane_valid_next;
      lane_buffer <= lane_buffer_next;
      lane_slot <= lane_slot_next;
      issue_buffer <= issue_buffer_next;
    end
  end

endmodule
