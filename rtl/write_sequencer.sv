// Write words of each emitted cycle, and the output rotation of the groups of the last pass.
module write_sequencer (
  input  logic        clk,
  input  logic        init,
  input  logic        prime,
  input  logic        emit,
  input  logic        last,
  input  logic        radix8,
  input  logic [10:0] span,
  input  logic [10:0] span2,
  input  logic [10:0] span3,
  input  logic [15:0] positions,         // digit radices, position 0 in the low bits
  input  logic [11:0] rotation_deltas,
  input  logic [43:0] kappa_deltas,
  input  logic [47:0] kappa_wraps,
  output logic [10:0] word_a,
  output logic [10:0] word_b,
  output logic [2:0]  rotation
);

  logic            second;
  logic            group_step;

  // GROUP COUNTER OF THE LAST PASS
  logic [3:0][3:0] digit;
  logic [7:0]      kappa_row;
  logic [2:0]      kappa_bank;
  logic [2:0]      group_rotation;
  logic [1:0]      move;
  logic [2:0]      move_rotation;
  logic [10:0]     move_kappa;
  logic [11:0]     move_wrap;

  logic [3:0][3:0] digit_next;
  logic [1:0]      move_next;
  logic [8:0]      plain_row;
  logic [2:0]      plain_bank;
  logic [8:0]      wrap_row;
  logic [2:0]      wrap_bank;
  logic            carry;
  logic [2:0]      rotation_sum;

  word_add u_plain (
    .row      (kappa_row),
    .bank     (kappa_bank),
    .step     ({1'b0, move_kappa}),
    .sum_row  (plain_row),
    .sum_bank (plain_bank)
  );

  word_add u_wrap (
    .row      (kappa_row),
    .bank     (kappa_bank),
    .step     (move_wrap),
    .sum_row  (wrap_row),
    .sum_bank (wrap_bank)
  );

  assign carry = !wrap_row[8];
  assign rotation_sum = (group_rotation + move_rotation + {2'd0, carry}) & (radix8 ? 3'd7 : 3'd3);

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (2'(p) < move)
        digit_next[p] = 4'd0;
      else if (2'(p) == move)
        digit_next[p] = digit[p] + 4'd1;
      else
        digit_next[p] = digit[p];
    end
    move_next = 2'd3;
    for (int p = 3; p >= 0; p--) begin
      if (digit_next[p] + 4'd1 < positions[4 * p +: 4])
        move_next = 2'(p);
    end
  end

  assign group_step = last && (prime || (emit && (!radix8 || second)));

  always_ff @(posedge clk) begin
    if (init || group_step) begin
      if (init) begin
        digit <= '0;
        kappa_row <= '0;
        kappa_bank <= '0;
        group_rotation <= '0;
        move <= 2'd0;
        move_rotation <= rotation_deltas[2:0];
        move_kappa <= kappa_deltas[10:0];
        move_wrap <= kappa_wraps[11:0];
      end
      else begin
        digit <= digit_next;
        kappa_row <= carry ? wrap_row[7:0] : plain_row[7:0];
        kappa_bank <= carry ? wrap_bank : plain_bank;
        group_rotation <= rotation_sum;
        move <= move_next;
        move_rotation <= rotation_deltas[3 * move_next +: 3];
        move_kappa <= kappa_deltas[11 * move_next +: 11];
        move_wrap <= kappa_wraps[12 * move_next +: 12];
      end
    end
  end

  // WORDS OF THE NEXT EMISSION
  logic [10:0] word_c;
  logic [10:0] word_d;
  logic [2:0][8:0] span_row;
  logic [2:0][2:0] span_bank;
  logic [8:0]  next_a_row;
  logic [2:0]  next_a_bank;
  logic [8:0]  next_b_row;
  logic [2:0]  next_b_bank;

  for (genvar k = 0; k < 3; k++) begin : g_span
    word_add u_span (
      .row      (kappa_row),
      .bank     (kappa_bank),
      .step     ({1'b0, k == 0 ? span : k == 1 ? span2 : span3}),
      .sum_row  (span_row[k]),
      .sum_bank (span_bank[k])
    );
  end

  word_add u_next_a (
    .row      (word_a[10:3]),
    .bank     (word_a[2:0]),
    .step     (12'd2),
    .sum_row  (next_a_row),
    .sum_bank (next_a_bank)
  );

  word_add u_next_b (
    .row      (word_b[10:3]),
    .bank     (word_b[2:0]),
    .step     (12'd2),
    .sum_row  (next_b_row),
    .sum_bank (next_b_bank)
  );

  always_ff @(posedge clk) begin
    if (init) begin
      word_a <= {8'd0, 3'd0};
      word_b <= {8'd0, 3'd1};
      rotation <= '0;
      second <= 1'b0;
    end
    else if (group_step) begin
      word_a <= {kappa_row, kappa_bank};
      word_b <= {span_row[0][7:0], span_bank[0]};
      word_c <= {span_row[1][7:0], span_bank[1]};
      word_d <= {span_row[2][7:0], span_bank[2]};
      rotation <= group_rotation;
      second <= 1'b0;
    end
    else if (last && emit) begin
      word_a <= word_c;
      word_b <= word_d;
      second <= 1'b1;
    end
    else if (emit) begin
      word_a <= {next_a_row[7:0], next_a_bank};
      word_b <= {next_b_row[7:0], next_b_bank};
    end
  end

endmodule
