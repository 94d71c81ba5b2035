// Output stream stage: reads the result in natural order, renormalizes it and sends four points a beat.
module out_stage #(
  parameter int READ_LATENCY = 3,
  parameter int FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         port_reset,       // one edge ahead of core_reset
  input  logic         test_mode,

  // SYMBOL HAND-OVER
  input  logic         start,
  input  logic         start_buffer,
  input  logic [8:0]   start_rb,
  input  logic [1:0]   start_tag,
  input  logic [5:0]   start_exponent,
  input  logic [3:0]   start_shift,
  output logic         done,

  // LANE READS
  output logic         read_valid,
  output logic         read_buffer,
  output logic [3:0]        read_lane_valid,
  output logic [3:0][2:0]   read_bank,
  output logic [3:0][7:0]   read_row,
  output logic [3:0]        read_half,
  input  logic [3:0][31:0]  read_data,

  // OUTPUT STREAM
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [5:0]   out_exp,
  output logic [8:0]   out_rb,
  output logic [1:0]   out_tag,

  // STATUS
  output logic [15:0]  symbols_sent,
  output logic [5:0]   last_exponent
);

  localparam int COUNT_WIDTH = $clog2(FIFO_DEPTH + 1);

  // SYMBOL REGISTERS
  logic        busy;
  logic        prefetch;
  logic        symbol_buffer;
  logic [8:0]  symbol_rb;
  logic [1:0]  symbol_tag;
  logic [5:0]  symbol_exponent;
  logic [3:0]  symbol_shift;
  logic [11:0] half_points;
  logic [9:0]  beat_total;
  logic [9:0]  beat;
  logic [11:0] point_base;

  always_ff @(posedge clk) begin
    if (start) begin
      symbol_buffer <= start_buffer;
      symbol_rb <= start_rb;
      symbol_tag <= start_tag;
      symbol_exponent <= start_exponent;
      symbol_shift <= start_shift;
      half_points <= {start_rb, 2'b00} + {1'b0, start_rb, 1'b0};
      beat_total <= {start_rb, 1'b0} + {1'b0, start_rb};
    end
  end

  // ISSUE CONTROL
  logic [COUNT_WIDTH-1:0] reserved;
  logic                   issue;
  logic                   issue_last;
  logic                   pop;

  logic                   issue_beat;

  // two cycles after start the bank and row of word M/2 are ready
  logic [1:0] warm;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      warm <= 2'b00;
    end else begin
      warm <= {warm[0], start};
    end
  end

  logic ready_to_issue;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_to_issue <= 1'b0;
    end else if (start) begin
      ready_to_issue <= 1'b0;
    end else if (warm[1]) begin
      ready_to_issue <= 1'b1;
    end
  end

  assign issue = busy & (ready_to_issue | warm[1]) & (reserved < COUNT_WIDTH'(FIFO_DEPTH));
  assign issue_beat = issue & ~prefetch;
  assign issue_last = issue & ~prefetch & (beat == beat_total - 10'd1);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      busy <= 1'b0;
      prefetch <= 1'b0;
      beat <= 10'd0;
      point_base <= 12'd0;
      done <= 1'b0;
    end else begin
      done <= issue_last;
      if (start) begin
        busy <= 1'b1;
        prefetch <= 1'b1;
        beat <= 10'd0;
        point_base <= 12'd0;
      end else if (issue) begin
        if (prefetch) begin
          prefetch <= 1'b0;
        end else begin
          beat <= beat + 10'd1;
          point_base <= point_base + 12'd4;
          if (issue_last) begin
            busy <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + COUNT_WIDTH'(issue_beat) - COUNT_WIDTH'(pop);
    end
  end

  // HALF-SYMBOL WORD
  // bank and row of word M/2 by a multiply with 2341/16384, exact for words below 5,460
  logic [7:0]  half_row;
  logic [2:0]  half_bank;
  logic [23:0] half_product;

  assign half_product = half_points * 12'd2341;

  always_ff @(posedge clk) begin
    half_row <= half_product[21:14];
    half_bank <= 3'(half_points - 12'(half_row) * 12'd7);
  end

  // LANE ADDRESSES
  // output points M/2 and M/2+1 are the high halves of words 0 and 1, taken once by the prefetch read,
  // because their banks can collide with the two words read beside them
  logic [11:0]      lane_point [4];
  logic [3:0]       lane_upper;
  logic [3:0]       lane_held;
  logic [3:0]       lane_cross;
  logic [3:0][2:0]  lane_bank;
  logic [3:0][7:0]  lane_row;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_point[lane] = point_base + 12'(lane);
      lane_upper[lane] = lane_point[lane] >= half_points;
      lane_held[lane] = (lane_point[lane] == half_points) | (lane_point[lane] == half_points + 12'd1);
      lane_cross[lane] = ~lane_upper[lane] & (lane_point[lane] + 12'd4 >= half_points);
    end
  end

  // each lane's word advances by 4 a beat, and by 4 - M/2 where the lane passes the middle
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [3:0] step_bank;
      logic [8:0] step_row;
      logic [4:0] cross_bank;
      logic [8:0] cross_row;
      step_bank = {1'b0, lane_bank[lane]} + 4'd4;
      step_row = {1'b0, lane_row[lane]};
      if (step_bank >= 4'd7) begin
        step_bank = step_bank - 4'd7;
        step_row = step_row + 9'd1;
      end
      cross_bank = {2'b00, step_bank[2:0]} - {2'b00, half_bank};
      cross_row = step_row - {1'b0, half_row};
      if (cross_bank[4]) begin
        cross_bank = cross_bank + 5'd7;
        cross_row = cross_row - 9'd1;
      end
      if (start) begin
        lane_bank[lane] <= 3'(lane);
        lane_row[lane] <= 8'd0;
      end else if (issue_beat) begin
        lane_bank[lane] <= lane_cross[lane] ? cross_bank[2:0] : step_bank[2:0];
        lane_row[lane] <= lane_cross[lane] ? cross_row[7:0] : step_row[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_valid <= 1'b0;
      read_lane_valid <= 4'd0;
    end else begin
      read_valid <= issue;
      if (!issue) begin
        read_lane_valid <= 4'd0;
      end else if (prefetch) begin
        read_lane_valid <= 4'b0011;
      end else begin
        read_lane_valid <= ~lane_held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_buffer <= symbol_buffer;
      for (int lane = 0; lane < 4; lane++) begin
        if (prefetch) begin
          read_bank[lane] <= 3'(lane);
          read_row[lane] <= 8'd0;
          read_half[lane] <= 1'b1;
        end else begin
          read_bank[lane] <= lane_bank[lane];
          read_row[lane] <= lane_row[lane];
          read_half[lane] <= lane_upper[lane];
        end
      end
    end
  end

  // READ PIPELINE FLAGS
  // stage 0 lines up with the request registers, and the data of a request arrives READ_LATENCY cycles later
  logic [READ_LATENCY:0] flight_valid;
  logic [READ_LATENCY:0] flight_prefetch;
  logic [READ_LATENCY:0] flight_first;
  logic [READ_LATENCY:0] flight_last;
  logic [3:0]            flight_held [READ_LATENCY + 1];

  always_ff @(posedge clk) begin
    if (core_reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[READ_LATENCY-1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_prefetch <= {flight_prefetch[READ_LATENCY-1:0], prefetch};
    flight_first <= {flight_first[READ_LATENCY-1:0], ~prefetch & (beat == 10'd0)};
    flight_last <= {flight_last[READ_LATENCY-1:0], issue_last};
    flight_held[0] <= lane_held;
    for (int stage = 1; stage <= READ_LATENCY; stage++) begin
      flight_held[stage] <= flight_held[stage - 1];
    end
  end

  logic        arrive;
  logic        arrive_prefetch;
  logic        arrive_first;
  logic        arrive_last;
  logic [3:0]  arrive_held;

  assign arrive = flight_valid[READ_LATENCY];
  assign arrive_prefetch = flight_prefetch[READ_LATENCY];
  assign arrive_first = flight_first[READ_LATENCY];
  assign arrive_last = flight_last[READ_LATENCY];
  assign arrive_held = flight_held[READ_LATENCY];

  // HELD POINTS
  logic [31:0] held_point [2];

  always_ff @(posedge clk) begin
    if (arrive & arrive_prefetch) begin
      held_point[0] <= read_data[0];
      held_point[1] <= read_data[1];
    end
  end

  // RENORMALIZATION
  logic [127:0] beat_data;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] value;
      // a held lane takes point M/2 unless the lane below it took that one
      if (!arrive_held[lane]) begin
        value = read_data[lane];
      end else if (lane != 0 && arrive_held[lane - 1]) begin
        value = held_point[1];
      end else begin
        value = held_point[0];
      end
      beat_data[32 * lane + 16 +: 16] = value[31:16] << symbol_shift;
      beat_data[32 * lane +: 16] = value[15:0] << symbol_shift;
    end
  end

  // BEAT FIFO
  logic                   fifo_clock;
  logic [146:0]           fifo_entry [FIFO_DEPTH];
  logic [$clog2(FIFO_DEPTH)-1:0] write_pointer;
  logic [$clog2(FIFO_DEPTH)-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0] fifo_count;
  logic                   push;

  assign push = arrive & ~arrive_prefetch;
  assign pop = (fifo_count != '0) & (~out_valid | out_ready);

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push | core_reset),
    .test_enable (test_mode),
    .gated_clk   (fifo_clock)
  );

  always_ff @(posedge fifo_clock) begin
    if (push) begin
      fifo_entry[write_pointer] <= {symbol_exponent, symbol_rb, symbol_tag, arrive_first, arrive_last, beat_data};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);
    end
  end

  // OUTPUT REGISTER
  // The register loads on pop under an enable, not behind a clock gate: pop follows out_ready in the same cycle,
  // and a gate is clocked ahead of the registers it drives: the gate's enable missed setup by 194 ps at the slow
  // corner (run r1, worst endpoint after global route).
  // valid falls one edge before the logic enters reset
  always_ff @(posedge clk) begin
    if (port_reset | core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop | (out_valid & ~out_ready);
    end
  end

  logic [146:0] head;

  assign head = fifo_entry[read_pointer];

  always_ff @(posedge clk) begin
    if (pop) begin
      {out_exp, out_rb, out_tag} <= head[146:130];
      out_data <= head[127:0];
    end
  end

  // the flags are reset, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else if (pop) begin
      {out_first, out_last} <= head[129:128];
    end
  end

  // STATUS
  // The count follows the last beat by one edge, so that out_ready drives only the FIFO and the output register.
  logic last_sent;
  logic [5:0] sent_exponent;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= out_valid & out_ready & out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid & out_last) begin
      sent_exponent <= out_exp;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      symbols_sent <= 16'd0;
      last_exponent <= 6'd0;
    end else if (last_sent) begin
      symbols_sent <= symbols_sent + 16'd1;
      last_exponent <= sent_exponent;
    end
  end

endmodule
