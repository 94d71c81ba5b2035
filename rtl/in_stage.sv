// Input stream stage: takes four points a beat and writes them as two full words.
module in_stage (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,       // one edge ahead of core_reset
  input  logic         test_mode,

  // INPUT STREAM
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [8:0]   in_rb,
  input  logic [1:0]   in_tag,

  // SETTINGS
  input  logic         image_needed,
  input  logic         config_round_mode,
  input  logic         config_renorm_off,

  // SYMBOL HAND-OVER
  input  logic         grant,
  input  logic         grant_buffer,
  output logic         done,
  output logic         done_buffer,
  output logic [5:0]   done_length_index,
  output logic [8:0]   done_rb,
  output logic [1:0]   done_tag,
  output logic         done_round_mode,
  output logic         done_renorm_off,
  output logic [15:0]  done_largest,

  // WORD WRITES
  output logic         write_valid,
  output logic              write_buffer,
  output logic [1:0][2:0]   write_bank,
  output logic [1:0][7:0]   write_row,
  output logic [1:0][63:0]  write_data,

  // STATUS
  output logic [15:0]  length_errors
);

  // PORT REGISTERS
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_first;
  logic         beat_last;
  logic [8:0]   beat_rb;
  logic [1:0]   beat_tag;
  logic         port_enable;
  logic         port_clock;

  assign port_enable = (in_valid & in_ready) | core_reset;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_enable),
    .test_enable (test_mode),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    beat_data <= in_data;
    beat_first <= in_first;
    beat_last <= in_last;
    beat_rb <= in_rb;
    beat_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid & in_ready;
    end
  end

  // LENGTH LOOKUP
  logic       rb_legal;
  logic [5:0] rb_index;

  rb_table u_rb_table (
    .rb           (beat_rb),
    .legal        (rb_legal),
    .length_index (rb_index)
  );

  // SYMBOL STATE
  logic       token;            // one symbol may be taken
  logic       token_buffer;
  logic       open;
  logic [9:0] beat_count;
  logic [9:0] beat_total;
  logic       symbol_end;
  logic       symbol_abort;
  logic       symbol_start;
  logic       write_beat;
  logic [5:0] open_index;
  logic [8:0] open_rb;
  logic [1:0] open_tag;
  logic       open_round_mode;
  logic       open_renorm_off;
  logic       end_error;

  logic       first_dropped;    // a legal first beat that carries in_last: M/4 is at least 3, so it is early
  logic [1:0] error_events;

  assign symbol_start = beat_valid & beat_first & rb_legal & ~beat_last;
  assign first_dropped = beat_valid & beat_first & (~rb_legal | beat_last);
  assign write_beat = beat_valid & (symbol_start | (open & ~beat_first));
  assign symbol_end = write_beat & ~symbol_start & (beat_count == beat_total - 10'd1);
  assign symbol_abort = beat_valid & open & ~symbol_end & (beat_first | beat_last);
  assign end_error = symbol_end & ~beat_last;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      token <= 1'b0;
      token_buffer <= 1'b0;
      open <= 1'b0;
      beat_count <= 10'd0;
      beat_total <= 10'd0;
    end else begin
      if (grant) begin
        token <= 1'b1;
        token_buffer <= grant_buffer;
      end else if (symbol_end) begin
        token <= 1'b0;
      end

      if (symbol_start) begin
        open <= 1'b1;
        beat_count <= 10'd1;
        beat_total <= {beat_rb, 1'b0} + {1'b0, beat_rb};
      end else if (symbol_end | symbol_abort) begin
        open <= 1'b0;
      end else if (write_beat) begin
        beat_count <= beat_count + 10'd1;
      end
    end
  end

  // sideband and settings travel with the symbol
  always_ff @(posedge clk) begin
    if (symbol_start) begin
      open_index <= rb_index;
      open_rb <= beat_rb;
      open_tag <= beat_tag;
      open_round_mode <= config_round_mode;
      open_renorm_off <= config_renorm_off;
    end
  end

  // PORT-SIDE COUNT
  // ready must fall in the cycle after the last beat, before that beat reaches the symbol logic, so the port
  // keeps its own count of the open symbol. A symbol that is dropped (illegal in_rb, in_last early) never
  // reaches its count, so ready stays high.
  logic       port_open;
  logic [9:0] port_remaining;
  logic       port_transfer;
  logic       port_last;
  logic       ready_next;
  logic       port_rb_legal;

  // the port's own lookup, so that a symbol that will be dropped does not arm the count
  rb_table u_port_rb_table (
    .rb           (in_rb),
    .legal        (port_rb_legal),
    .length_index ()
  );

  assign port_transfer = in_valid & in_ready;
  assign port_last = port_transfer & ~in_first & port_open & (port_remaining == 10'd1);
  assign ready_next = token & ~symbol_end & ~port_last & ~image_needed;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_open <= 1'b0;
      port_remaining <= 10'd0;
    end else if (port_transfer) begin
      if (in_first) begin
        port_open <= port_rb_legal & ~in_last;
        port_remaining <= {in_rb, 1'b0} + {1'b0, in_rb} - 10'd1;
      end else if (port_open) begin
        port_open <= ~in_last & (port_remaining != 10'd1);
        port_remaining <= port_remaining - 10'd1;
      end
    end
  end

  // ready falls one edge before the logic enters reset, so every beat it takes reaches running logic
  always_ff @(posedge clk) begin
    if (port_reset | core_reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // LENGTH ERRORS
  assign error_events = 2'(first_dropped) + 2'(symbol_abort | end_error);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      length_errors <= 16'd0;
    end else if (error_events != 2'd0) begin
      // an open symbol and the first beat that cuts it may both be in error
      if (length_errors >= 16'hfffe) begin
        length_errors <= 16'hffff;
      end else begin
        length_errors <= length_errors + 16'(error_events);
      end
    end
  end

  // WORD WRITES
  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_beat;
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (beat_valid | core_reset),
    .test_enable (test_mode),
    .gated_clk   (write_clock)
  );

  // words 2c and 2c+1 of beat c, bank and row kept by counting
  logic [2:0] next_bank;
  logic [7:0] next_row;
  logic [2:0] even_bank;
  logic [7:0] even_row;
  logic [2:0] odd_bank;
  logic [7:0] odd_row;

  assign even_bank = symbol_start ? 3'd0 : next_bank;
  assign even_row = symbol_start ? 8'd0 : next_row;
  assign odd_bank = (even_bank == 3'd6) ? 3'd0 : even_bank + 3'd1;
  assign odd_row = (even_bank == 3'd6) ? even_row + 8'd1 : even_row;

  always_ff @(posedge write_clock) begin
    if (write_beat) begin
      next_bank <= (odd_bank == 3'd6) ? 3'd0 : odd_bank + 3'd1;
      next_row <= (odd_bank == 3'd6) ? odd_row + 8'd1 : odd_row;
    end
  end

  always_ff @(posedge write_clock) begin
    write_buffer <= token_buffer;
    write_bank[0] <= even_bank;
    write_row[0] <= even_row;
    write_bank[1] <= odd_bank;
    write_row[1] <= odd_row;
    write_data[0] <= beat_data[63:0];
    write_data[1] <= beat_data[127:64];
  end

  // LARGEST MAGNITUDE
  logic [15:0] magnitude [8];
  logic [16:0] order [8];
  logic [15:0] pair_max [4];
  logic        max_valid;
  logic        max_first;
  logic        max_end;
  logic        max_drop;
  logic [15:0] running_max;

  // The pairs are compared on ones' complement magnitudes {x ^ sign, sign}, whose order matches that of
  // |x| except between equal magnitudes, so the comparison runs beside the negation instead of after it.
  always_comb begin
    for (int component = 0; component < 8; component++) begin
      logic signed [15:0] value;
      value = write_data[component / 4][16 * (component % 4) +: 16];
      magnitude[component] = value[15] ? 16'(-value) : value;
      order[component] = {value ^ {16{value[15]}}, value[15]};
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_max[pair] <= (order[2 * pair] > order[2 * pair + 1]) ? magnitude[2 * pair] : magnitude[2 * pair + 1];
    end
  end

  // Largest of the four pair maxima and the running maximum
  // All ten comparisons are made side by side and the winner is picked one-hot, rather than chaining
  // three compare-selects, to keep this stage short. Among equal values the lowest index wins.
  logic [15:0] candidate [5];
  logic [4:0]  winner;
  logic [15:0] closing_max;

  always_comb begin
    logic not_smaller [5][5];                              // candidate i >= candidate j
    for (int i = 0; i < 4; i++)
      candidate[i] = pair_max[i];
    candidate[4] = running_max;

    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        not_smaller[i][j] = candidate[i] >= candidate[j];

    for (int i = 0; i < 5; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < i; j++)
        winner[i] = winner[i] & ~not_smaller[j][i];
      for (int j = i + 1; j < 5; j++)
        winner[i] = winner[i] & (not_smaller[i][j] | (j == 4 && max_first));
    end
    winner[4] = winner[4] & ~max_first;

    closing_max = '0;
    for (int i = 0; i < 5; i++)
      closing_max = closing_max | (candidate[i] & {16{winner[i]}});
  end

  // write-stage flags follow the data by one cycle into the max tree
  logic write_first;
  logic write_end;
  logic write_drop;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_first <= 1'b0;
      write_end <= 1'b0;
      write_drop <= 1'b0;
      max_valid <= 1'b0;
      max_first <= 1'b0;
      max_end <= 1'b0;
      max_drop <= 1'b0;
    end else begin
      write_first <= symbol_start;
      write_end <= symbol_end;
      write_drop <= symbol_abort;
      max_valid <= write_valid;
      max_first <= write_first;
      max_end <= write_end;
      max_drop <= write_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (max_valid)
      running_max <= closing_max;
  end

  // HAND-OVER
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= 1'b0;
    end else begin
      done <= max_valid & max_end;
    end
  end

  always_ff @(posedge clk) begin
    if (max_valid & max_end) begin
      done_buffer <= write_buffer;
      done_length_index <= open_index;
      done_rb <= open_rb;
      done_tag <= open_tag;
      done_round_mode <= open_round_mode;
      done_renorm_off <= open_renorm_off;
      done_largest <= closing_max;
    end
  end

endmodule
