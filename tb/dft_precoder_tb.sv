`timescale 1ns/1ps

module dft_precoder_tb;

  // CONSTANTS
  localparam int MAX_POINTS = 3240;
  localparam int CASE_WORDS = 4 + 2 * MAX_POINTS;
  localparam int POOL_WORDS = 1 << 17;
  localparam int LATENCY_BOUND = 3400;
  localparam int PERIOD_BOUND = 4250;
  localparam int LENGTH_GROUPS = 4;
  localparam int LENGTHS_CYCLES = 50000;
  localparam real SQNR_FLOOR_DB = 60.0;
  localparam logic [31:0] FILL_WORD = 32'hDEAD_BEEF;

  localparam logic [7:0]  PAGE = 8'hD0;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_SYMBOLS = 8'h02;
  localparam logic [7:0]  REG_EVENTS = 8'h03;
  localparam logic [7:0]  REG_SCRATCH = 8'h04;
  localparam logic [7:0]  REG_EXPONENT = 8'h05;
  localparam logic [31:0] ID_VALUE = 32'h4446_5431;
  localparam int FALL_SERVED_EDGES = 2;       // rising ring edges after ring_rst_n falls that still serve
  localparam int RISE_DROPPED_EDGES = 4;      // rising ring edges after ring_rst_n rises that still drop
  localparam int TEST_RISE_DROPPED_EDGES = 2; // the same in test mode, where the synchronizer is bypassed
  localparam int IMAGE_RING_CYCLES = 10;      // a CONTROL write or a reset image reaches the core by then
  localparam int STATUS_RING_CYCLES = 10;     // a core counter change is readable on the ring by then
  localparam int START_CYCLES = 9;            // output stage start to its first beat, plus one
  localparam int HELD_BEATS = 9;              // beats of earlier symbols that the output stage may still hold
  localparam int POWER_UP_STOPS = 8;          // ring edges of a CONTROL transfer at which power_up stops the ring clock
  localparam int POWER_UP_HELD_CYCLES = 40;   // clk cycles from rst_n rising to the first ring edge in power_up

  localparam int RB_COUNT = 53;
  localparam int RB_LIST [RB_COUNT] = '{1, 2, 3, 4, 5, 6, 8, 9, 10, 12, 15, 16, 18, 20, 24, 25, 27, 30, 32, 36, 40,
                                         45, 48, 50, 54, 60, 64, 72, 75, 80, 81, 90, 96, 100, 108, 120, 125, 128,
                                         135, 144, 150, 160, 162, 180, 192, 200, 216, 225, 240, 243, 250, 256, 270};

  // PLUSARGS
  real   period_ns = 1.0;
  real   ring_period_ns = 5.0;
  string test_name = "workload";
  int    group = 0;
  longint watchdog_cycles = 60000;
  bit    trace = 1'b0;
  int    max_failures = 8;
  longint probe_from = -1;
  longint probe_to = -1;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core grid so that its edges never meet a core edge. While ring_clock_held is
  // set it stays low, and it rises again on the same grid.
  bit   ring_clock_held = 1'b0;

  initial begin
    #1.3;
    forever #(ring_period_ns / 2.0) ring_clk = !ring_clk && !ring_clock_held;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [8:0]   in_rb = '0;
  logic [1:0]   in_tag = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;
  logic [5:0]   out_exp;
  logic [8:0]   out_rb;
  logic [1:0]   out_tag;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic         ring_in_ack = 1'b0;
  logic [15:0]  ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  dft_precoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_first       (in_first),
    .in_last        (in_last),
    .in_rb          (in_rb),
    .in_tag         (in_tag),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_exp        (out_exp),
    .out_rb         (out_rb),
    .out_tag        (out_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // FAILURES
  int failures = 0;

  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL [%s] cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, what);
    if (failures >= max_failures)
      $fatal(1, "BENCH FAIL [%s]: stopped after %0d failures", test_name, failures);
  endfunction

  always @(posedge clk) begin
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL [%s] cycle %0d: watchdog, the run did not finish", test_name, cycle);
      $fatal(1, "BENCH FAIL: watchdog");
    end
  end

  // VECTOR FILES
  typedef struct {
    string name;
    int    base;
    int    points;
    int    control;
    int    exponent;
    int    saturated;
  } case_t;

  logic [31:0] pool [POOL_WORDS];
  case_t       cases [$];
  int          pool_next = 0;

  function automatic bit legal_rb(input int rb);
    foreach (RB_LIST[i])
      if (RB_LIST[i] == rb)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int load_case(input string name);
    case_t entry;
    int    points;
    foreach (cases[i])
      if (cases[i].name == name)
        return i;
    if (pool_next + CASE_WORDS >= POOL_WORDS)
      $fatal(1, "BENCH FAIL [%s]: vector pool full at %s", test_name, name);
    for (int i = 0; i <= CASE_WORDS; i++)
      pool[pool_next + i] = FILL_WORD;
    $readmemh({"tests/cases/", name, ".hex"}, pool, pool_next);
    points = int'(pool[pool_next]);
    if (points % 12 != 0 || !legal_rb(points / 12) || pool[pool_next + 3 + 2 * points] === FILL_WORD
        || pool[pool_next + 4 + 2 * points] !== FILL_WORD) begin
      $display("BENCH FAIL [%s]: tests/cases/%s.hex is missing or malformed", test_name, name);
      $fatal(1, "BENCH FAIL: vector file");
    end
    entry.name = name;
    entry.base = pool_next;
    entry.points = points;
    entry.control = int'(pool[pool_next + 1]);
    entry.exponent = int'($signed(pool[pool_next + 2]));
    entry.saturated = int'(pool[pool_next + 3]);
    cases.push_back(entry);
    pool_next += 4 + 2 * points;
    return cases.size() - 1;
  endfunction

  function automatic logic [31:0] input_point(input int id, input int n);
    return pool[cases[id].base + 4 + n];
  endfunction

  function automatic logic [31:0] output_point(input int id, input int k);
    return pool[cases[id].base + 4 + cases[id].points + k];
  endfunction

  function automatic logic [127:0] input_beat(input int id, input int beat);
    return {input_point(id, 4 * beat + 3), input_point(id, 4 * beat + 2), input_point(id, 4 * beat + 1),
            input_point(id, 4 * beat)};
  endfunction

  // Every component shifted left by scale bits, which must not overflow
  function automatic logic [127:0] scaled_beat(input logic [127:0] beat, input int scale);
    logic [127:0] result;
    for (int c = 0; c < 8; c++)
      result[16 * c +: 16] = beat[16 * c +: 16] << scale;
    return result;
  endfunction

  function automatic logic [127:0] output_beat(input int id, input int beat);
    return {output_point(id, 4 * beat + 3), output_point(id, 4 * beat + 2), output_point(id, 4 * beat + 1),
            output_point(id, 4 * beat)};
  endfunction

  // SYMBOL RECORDS
  typedef struct {
    int     id;
    int     case_id;
    int     tag;
    int     rb;
    int     control;
    bit     sqnr;
    int     scale;
    longint first_in;
    longint last_in;
    int     latency;
  } symbol_t;

  symbol_t expected [$];        // complete symbols whose output has not started
  symbol_t current;             // symbol on the output port
  bit      out_active = 1'b0;
  int      out_index = 0;
  bit      out_ready_unbroken = 1'b0;
  bit      out_bad_symbol = 1'b0;
  int      out_reported = 0;

  // Model of the core state as seen at the ports
  int      core_control = 0;    // setting held by the core, -1 while a new image may be landing
  bit      open = 1'b0;
  symbol_t open_symbol;
  int      open_beats = 0;
  int      open_need = 0;
  int      symbol_serial = 0;
  int      length_errors = 0;
  int      symbols_out = 0;
  int      saturations = 0;
  int      last_exponent = 0;
  longint  input_transfers = 0;
  longint  first_beat_cycles [$];

  // Figures
  bit      check_bubbles = 1'b1;
  bit      track_latency = 1'b1;
  int      worst_latency = 0;
  int      bubbles = 0;
  real     worst_sqnr = 1.0e9;
  int      worst_sqnr_points = 0;

  // Stimulus side information, registered with the beat
  int      in_case = -1;
  int      in_beat = 0;

  // CORE RESET TRACKING
  bit      core_reset_sequence = 1'b0;
  bit      core_released = 1'b0;
  int      fall_edges = 0;
  int      rise_edges = 0;
  int      ready_deadline = 0;

  function automatic void abort_symbols();
    expected.delete();
    out_active = 1'b0;
    open = 1'b0;
  endfunction

  // PORT PROBE
  always @(posedge clk)
    if (cycle >= probe_from && cycle <= probe_to)
      $display("probe %0d: in %b%b f%b l%b rb %0d | out %b%b f%b l%b exp %0d rb %0d tag %0d data %h", cycle, in_valid,
               in_ready, in_first, in_last, in_rb, out_valid, out_ready, out_first, out_last, $signed(out_exp), out_rb,
               out_tag, out_data);

  // STREAM MONITOR
  // One block so that the output side, the in_ready rules and the input model see one order.
  bit      hold_pending = 1'b0;
  logic [127:0] held_data;
  logic [18:0]  held_side;
  bit      completed_last_sample = 1'b0;
  longint  early_ready_since = -1;
  longint  ahead_clear_since = -1;
  bit      output_pressed = 1'b0;
  longint  ready_due = -1;

  real     received_re [MAX_POINTS];
  real     received_im [MAX_POINTS];

  always @(posedge clk) begin : stream_monitor
    bit skip;
    skip = 1'b0;

    // reset windows
    if (core_reset_sequence) begin
      fall_edges++;
      if (core_released)
        rise_edges++;
      hold_pending = 1'b0;
      completed_last_sample = 1'b0;
      early_ready_since = -1;
      output_pressed = 1'b0;
      ready_due = -1;
      if (fall_edges <= 2) begin
        skip = 1'b1;
      end
      else begin
        if (out_valid !== 1'b0)
          fail($sformatf("out_valid %b at core reset edge %0d", out_valid, fall_edges));
        if (in_ready === 1'b1 && !core_released)
          fail($sformatf("in_ready high at core reset edge %0d", fall_edges));
        else if (in_ready === 1'b1 && rise_edges <= 4)
          fail($sformatf("in_ready high %0d edges after the core reset release", rise_edges));
        if (in_ready === 1'b1 && core_released && rise_edges > 4)
          core_reset_sequence = 1'b0;
        else if (core_released && rise_edges > ready_deadline) begin
          fail($sformatf("in_ready still low %0d edges after the core reset release", rise_edges));
          core_reset_sequence = 1'b0;
        end
        skip = core_reset_sequence;
      end
    end

    if (!skip) begin
      output_side();
      ready_rules();
      input_side();
    end
  end

  task automatic output_side();
    logic [18:0] side;
    side = {out_first, out_last, out_exp, out_rb, out_tag};

    if (hold_pending) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell while out_ready was low");
      else if (out_data !== held_data || side !== held_side)
        fail($sformatf("output beat changed while held: data %h side %h, was %h %h", out_data, side, held_data,
                       held_side));
    end

    if (out_valid === 1'b1) begin
      if (!out_active) begin
        if (out_first !== 1'b1)
          fail("out_valid without out_first outside a symbol");
        else if (expected.size() == 0)
          fail("output symbol that no input symbol explains");
        else begin
          current = expected.pop_front();
          out_active = 1'b1;
          out_index = 0;
          out_bad_symbol = 1'b0;
          out_reported = 0;
          early_ready_since = -1;
          if (ready_due < 0 && expected.size() == 0)
            ready_due = cycle + 2;
        end
      end
      if (out_active)
        check_output_beat();
      hold_pending = out_ready !== 1'b1;
      held_data = out_data;
      held_side = side;
      if (out_active && out_ready === 1'b1)
        take_output_beat();
    end
    else begin
      hold_pending = 1'b0;
      if (out_active && out_index > 0 && out_ready === 1'b1 && out_ready_unbroken && check_bubbles) begin
        bubbles++;
        fail($sformatf("idle cycle inside symbol %0d at beat %0d with out_ready high", current.id, out_index));
      end
    end
    if (out_active && out_ready !== 1'b1)
      out_ready_unbroken = 1'b0;
  endtask

  task automatic check_output_beat();
    int beats;
    logic [127:0] want;
    beats = cases[current.case_id].points / 4;
    want = output_beat(current.case_id, out_index);
    if (out_first !== (out_index == 0) || out_last !== (out_index == beats - 1)) begin
      fail($sformatf("symbol %0d beat %0d of %0d: out_first %b out_last %b", current.id, out_index, beats, out_first,
                     out_last));
      out_bad_symbol = 1'b1;
    end
    if (out_exp !== 6'(cases[current.case_id].exponent + current.scale) || out_rb !== 9'(current.rb)
        || out_tag !== 2'(current.tag))
    begin
      if (out_reported < 2)
        fail($sformatf("symbol %0d (%s) beat %0d: out_exp %0d out_rb %0d out_tag %0d, expected %0d %0d %0d", current.id,
                       cases[current.case_id].name, out_index, $signed(out_exp), out_rb, out_tag,
                       cases[current.case_id].exponent + current.scale, current.rb, current.tag));
      out_reported++;
      out_bad_symbol = 1'b1;
    end
    if (out_data !== want) begin
      if (out_reported < 2)
        fail($sformatf("symbol %0d (%s) beat %0d: out_data %h, expected %h", current.id, cases[current.case_id].name,
                       out_index, out_data, want));
      out_reported++;
      out_bad_symbol = 1'b1;
    end
  endtask

  task automatic take_output_beat();
    int beats;
    int latency;
    beats = cases[current.case_id].points / 4;
    if (out_index == 0) begin
      out_ready_unbroken = 1'b1;
      latency = int'(cycle - current.last_in);
      current.latency = latency;
      if (track_latency) begin
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > LATENCY_BOUND)
          fail($sformatf("symbol %0d (%s): latency %0d cycles above %0d", current.id, cases[current.case_id].name,
                         latency, LATENCY_BOUND));
      end
    end
    for (int p = 0; p < 4; p++) begin
      received_re[4 * out_index + p] = real'($signed(out_data[32 * p + 16 +: 16]));
      received_im[4 * out_index + p] = real'($signed(out_data[32 * p +: 16]));
    end
    out_index++;
    if (out_index == beats) begin
      out_active = 1'b0;
      symbols_out++;
      saturations += cases[current.case_id].saturated;
      last_exponent = cases[current.case_id].exponent + current.scale;
      if (current.sqnr)
        record_sqnr(current.case_id, int'($signed(out_exp)));
      $display("symbol %0d %s tag %0d out at cycle %0d, latency %0d%s", current.id, cases[current.case_id].name,
               current.tag, cycle, current.latency, out_bad_symbol ? " WITH ERRORS" : "");
    end
  endtask

  // in_ready falls in the cycle after a last beat and rises when the output stage starts the previous symbol,
  // which sends its first beat up to 8 cycles later. Under back-pressure the output stage can start it while
  // earlier beats still wait in its FIFO and output register, so the first beat can come much later. The rule
  // is then that no more than HELD_BEATS beats of earlier symbols are left, and that the first beat follows
  // within START_CYCLES once they have gone.
  function automatic int beats_ahead();
    int count;
    count = out_active ? cases[current.case_id].points / 4 - out_index : 0;
    for (int i = 0; i + 1 < expected.size(); i++)
      count += cases[expected[i].case_id].points / 4;
    return count;
  endfunction

  task automatic ready_rules();
    int     ahead;
    longint since;
    if (completed_last_sample && in_ready !== 1'b0)
      fail("in_ready still high in the cycle after a symbol's last beat");
    if (expected.size() > 0) begin
      ready_due = -1;
      if (in_ready === 1'b1) begin
        if (early_ready_since < 0) begin
          early_ready_since = cycle;
          ahead_clear_since = -1;
        end
        ahead = beats_ahead();
        if (ahead == 0 && ahead_clear_since < 0)
          ahead_clear_since = cycle;
        since = early_ready_since;
        if (output_pressed)
          since = ahead_clear_since < 0 ? cycle : ahead_clear_since > since ? ahead_clear_since : since;
        if (ahead > HELD_BEATS)
          fail($sformatf("in_ready high while %0d beats of earlier symbols wait for the output", ahead));
        else if (cycle - since > START_CYCLES)
          fail("in_ready high while a complete symbol waits for its output to start");
      end
      else
        early_ready_since = -1;
    end
    else begin
      early_ready_since = -1;
      if (ready_due < 0)
        ready_due = cycle;
      if (cycle >= ready_due && in_ready !== 1'b1)
        fail("in_ready low although the block waits for a symbol");
    end

    // the output stage holds no beat once no symbol is left for the output
    if (out_valid === 1'b1 && out_ready !== 1'b1)
      output_pressed = 1'b1;
    else if (!out_active && expected.size() == 0)
      output_pressed = 1'b0;
  endtask

  task automatic input_side();
    completed_last_sample = 1'b0;
    if (in_valid !== 1'b1 || in_ready !== 1'b1)
      return;
    input_transfers++;
    if (in_first) begin
      if (open) begin
        length_errors++;
        open = 1'b0;
      end
      if (!legal_rb(int'(in_rb))) begin
        length_errors++;
        return;
      end
      if (in_case < 0 || in_beat != 0 || cases[in_case].points != 12 * int'(in_rb))
        $fatal(1, "BENCH FAIL [%s]: stimulus error, first beat of case %0d beat %0d", test_name, in_case, in_beat);
      if (core_control != cases[in_case].control)
        $fatal(1, "BENCH FAIL [%s]: stimulus error, %s needs CONTROL %0d but the core holds %0d", test_name,
               cases[in_case].name, cases[in_case].control, core_control);
      open = 1'b1;
      open_beats = 1;
      open_need = 3 * int'(in_rb);
      open_symbol.id = symbol_serial++;
      open_symbol.case_id = in_case;
      open_symbol.tag = int'(in_tag);
      open_symbol.rb = int'(in_rb);
      open_symbol.control = core_control;
      open_symbol.sqnr = sqnr_wanted;
      open_symbol.scale = source_scale;
      open_symbol.first_in = cycle;
      if (trace)
        $display("trace %0d: first beat of %s tag %0d", cycle, cases[in_case].name, in_tag);
      first_beat_cycles.push_back(cycle);
      if (in_last) begin
        length_errors++;
        open = 1'b0;
      end
    end
    else if (open) begin
      if (in_case != open_symbol.case_id || in_beat != open_beats)
        $fatal(1, "BENCH FAIL [%s]: stimulus error, beat %0d of case %0d inside %s", test_name, in_beat, in_case,
               cases[open_symbol.case_id].name);
      open_beats++;
      if (open_beats == open_need) begin
        if (!in_last)
          length_errors++;
        open = 1'b0;
        open_symbol.last_in = cycle;
        expected.push_back(open_symbol);
        if (trace)
          $display("trace %0d: symbol %0d %s tag %0d in", cycle, open_symbol.id, cases[open_symbol.case_id].name,
                   open_symbol.tag);
        completed_last_sample = 1'b1;
      end
      else if (in_last) begin
        length_errors++;
        open = 1'b0;
      end
    end
  endtask

  // SQNR
  bit  sqnr_wanted = 1'b0;
  real twiddle_cos [MAX_POINTS];
  real twiddle_sin [MAX_POINTS];
  real source_re [MAX_POINTS];
  real source_im [MAX_POINTS];

  function automatic real symbol_sqnr(input int id, input int exponent);
    int  points;
    int  index;
    real scale;
    real signal;
    real noise;
    real sum_re;
    real sum_im;
    real error_re;
    real error_im;
    points = cases[id].points;
    scale = 2.0 ** exponent;
    for (int n = 0; n < points; n++) begin
      twiddle_cos[n] = $cos(2.0 * 3.14159265358979323846 * n / points);
      twiddle_sin[n] = $sin(2.0 * 3.14159265358979323846 * n / points);
      source_re[n] = real'($signed(input_point(id, n)[31:16]));
      source_im[n] = real'($signed(input_point(id, n)[15:0]));
    end
    signal = 0.0;
    noise = 0.0;
    for (int k = 0; k < points; k++) begin
      sum_re = 0.0;
      sum_im = 0.0;
      index = 0;
      for (int n = 0; n < points; n++) begin
        sum_re += source_re[n] * twiddle_cos[index] + source_im[n] * twiddle_sin[index];
        sum_im += source_im[n] * twiddle_cos[index] - source_re[n] * twiddle_sin[index];
        index += k;
        if (index >= points)
          index -= points;
      end
      error_re = sum_re - received_re[k] * scale;
      error_im = sum_im - received_im[k] * scale;
      signal += sum_re * sum_re + sum_im * sum_im;
      noise += error_re * error_re + error_im * error_im;
    end
    if (noise == 0.0)
      return 999.0;
    return 10.0 * $log10(signal / noise);
  endfunction

  function automatic void record_sqnr(input int id, input int exponent);
    real value;
    value = symbol_sqnr(id, exponent);
    if (value < worst_sqnr) begin
      worst_sqnr = value;
      worst_sqnr_points = cases[id].points;
    end
    if (value < SQNR_FLOOR_DB)
      fail($sformatf("%s: SQNR %0.2f dB below %0.1f dB", cases[id].name, value, SQNR_FLOOR_DB));
  endfunction

  // INPUT SOURCE
  int gap_percent = 0;
  int source_scale = 0;         // left shift of the symbol being sent

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    in_first = 1'($urandom);
    in_last = 1'($urandom);
    in_rb = 9'($urandom);
    in_tag = 2'($urandom);
    in_case = -1;
    in_beat = 0;
  endtask

  // Stimulus changes only at falling clock edges. A process woken by a rising edge can be seen by clocked
  // logic at that same edge in Verilator, so the source never drives there. in_ready changes only at
  // rising edges, so its value at the falling edge is the one the next rising edge uses.
  realtime source_time = -1.0;

  task automatic offer_beat(input logic [127:0] data, input logic first, input logic last, input logic [8:0] rb,
                            input logic [1:0] tag, input int id, input int beat);
    bit taken;
    if ($realtime != source_time)
      @(negedge clk);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      idle_inputs();
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data = data;
    in_first = first;
    in_last = last;
    in_rb = rb;
    in_tag = tag;
    in_case = id;
    in_beat = beat;
    do begin
      taken = in_ready === 1'b1;
      @(negedge clk);
    end while (!taken);
    idle_inputs();
    source_time = $realtime;
  endtask

  // Sends beats 0 .. stop-1 of a case with in_last on beat last_at (none for -2). in_rb and in_tag are random
  // on every beat but the first, where the block must ignore them.
  task automatic send_symbol(input int id, input int tag, input int rb = -1, input int last_at = -1,
                             input int stop = -1, input int scale = 0);
    int beats;
    beats = cases[id].points / 4;
    source_scale = scale;
    if (rb < 0)
      rb = cases[id].points / 12;
    if (last_at == -1)
      last_at = beats - 1;
    if (stop < 0)
      stop = beats;
    for (int beat = 0; beat < stop; beat++)
      offer_beat(scaled_beat(input_beat(id, beat), scale), beat == 0, beat == last_at,
                 beat == 0 ? 9'(rb) : 9'($urandom), beat == 0 ? 2'(tag) : 2'($urandom), id, beat);
  endtask

  task automatic send_case(input string name, input int tag, input int scale = 0);
    int id;
    id = load_case(name);
    if (core_control != cases[id].control)
      set_control(cases[id].control);
    send_symbol(id, tag, -1, -1, -1, scale);
  endtask

  // Beats with no symbol behind them, first beat included when first is set, of the given in_rb.
  task automatic send_junk(input int beats, input bit first, input int rb, input int last_at = -1);
    for (int beat = 0; beat < beats; beat++)
      offer_beat({$urandom, $urandom, $urandom, $urandom}, first && beat == 0, beat == last_at,
                 beat == 0 ? 9'(rb) : 9'($urandom), 2'($urandom), -1, beat);
  endtask

  task automatic wait_beats(input longint count);
    longint target;
    target = input_transfers + count;
    while (input_transfers < target)
      @(posedge clk);
  endtask

  task automatic wait_idle();
    @(posedge clk);
    while (expected.size() > 0 || out_active || open)
      @(posedge clk);
    repeat (4)
      @(posedge clk);
  endtask

  // OUTPUT READY PATTERNS
  int ready_percent = 100;
  int ready_burst = 0;

  always @(negedge clk) begin
    if (ready_percent >= 100)
      out_ready <= 1'b1;
    else if (ready_burst > 0) begin
      ready_burst--;
    end
    else if (ready_percent < 0) begin
      out_ready <= ~out_ready;
    end
    else begin
      out_ready <= $urandom_range(99) < ready_percent;
      if ($urandom_range(99) < 3)
        ready_burst = $urandom_range(40);
    end
  end

  // RING
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [15:0] addr;
    logic [31:0] data;
  } message_t;

  typedef struct {
    message_t message;
    int       serial;
  } request_t;

  request_t    ring_requests [$];
  logic [31:0] ring_replies [int];
  bit          ring_dropped [int];
  int          ring_serial = 0;
  int          ring_done = 0;

  logic [1:0]  control_model = '0;
  logic [31:0] scratch_model = '0;

  bit          ring_reset_sequence = 1'b0;
  bit          ring_released = 1'b0;
  int          rise_dropped_edges = RISE_DROPPED_EDGES;
  int          ring_fall_edges = 0;
  int          ring_rise_edges = 0;

  message_t    ring_sent;
  int          ring_sent_serial = -1;
  bit          ring_sent_must_drop = 1'b0;
  bit          ring_check_pending = 1'b0;

  function automatic bit ring_served(input message_t m);
    return m.valid && !m.ack && m.addr[15:8] == PAGE;
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] offset, output bit known);
    known = 1'b1;
    case (offset)
      REG_ID:      return ID_VALUE;
      REG_CONTROL: return {30'd0, control_model};
      REG_SCRATCH: return scratch_model;
      REG_SYMBOLS, REG_EVENTS, REG_EXPONENT: begin
        known = 1'b0;
        return '0;
      end
      default:     return '0;
    endcase
  endfunction

  // Messages are driven at the falling ring edge; the forwarded copy is checked at the next falling edge.
  always @(negedge ring_clk) begin : ring_port
    request_t request;
    message_t forwarded;
    bit       known;
    logic [31:0] value;

    if (ring_reset_sequence) begin
      ring_fall_edges++;
      if (ring_released)
        ring_rise_edges++;
    end

    if (ring_check_pending) begin
      if (ring_sent_must_drop) begin
        if (ring_out_valid !== 1'b0)
          fail($sformatf("ring message to %h forwarded although the ring domain was in reset", ring_sent.addr));
        if (ring_sent_serial >= 0) begin
          ring_replies[ring_sent_serial] = '0;
          ring_dropped[ring_sent_serial] = 1'b1;
        end
      end
      else if (!ring_sent.valid) begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid high for an empty ring slot");
      end
      else begin
        forwarded = ring_sent;
        value = ring_sent.data;
        known = 1'b1;
        if (ring_served(ring_sent)) begin
          forwarded.ack = 1'b1;
          if (!ring_sent.write)
            value = register_value(ring_sent.addr[7:0], known);
        end
        if (ring_out_valid !== 1'b1 || ring_out_write !== forwarded.write || ring_out_ack !== forwarded.ack
            || ring_out_addr !== forwarded.addr || (known && ring_out_data !== value))
          fail($sformatf("ring forwarded %b %b %b %h %h for %b %b %b %h %h, expected data %h", ring_out_valid,
                         ring_out_write, ring_out_ack, ring_out_addr, ring_out_data, ring_sent.valid, ring_sent.write,
                         ring_sent.ack, ring_sent.addr, ring_sent.data, known ? value : 32'hx));
        if (ring_served(ring_sent) && ring_sent.write) begin
          if (ring_sent.addr[7:0] == REG_CONTROL)
            control_model = ring_sent.data[1:0];
          if (ring_sent.addr[7:0] == REG_SCRATCH)
            scratch_model = ring_sent.data;
        end
        if (ring_sent_serial >= 0) begin
          ring_replies[ring_sent_serial] = ring_out_data;
          ring_dropped[ring_sent_serial] = 1'b0;
        end
      end
      if (ring_sent_serial >= 0)
        ring_done++;
    end

    if (ring_requests.size() > 0) begin
      request = ring_requests.pop_front();
      ring_sent = request.message;
      ring_sent_serial = request.serial;
    end
    else begin
      ring_sent = {1'b0, 1'($urandom), 1'($urandom), 16'($urandom), 32'($urandom)};
      ring_sent_serial = -1;
    end
    ring_in_valid <= ring_sent.valid;
    ring_in_write <= ring_sent.write;
    ring_in_ack <= ring_sent.ack;
    ring_in_addr <= ring_sent.addr;
    ring_in_data <= ring_sent.data;
    ring_check_pending = 1'b1;

    // ring domain in reset
    ring_sent_must_drop = 1'b0;
    // A message driven now meets the rising edge numbered edges + 1 since the reset edge.
    if (ring_reset_sequence) begin
      if (!ring_released && ring_fall_edges + 1 > FALL_SERVED_EDGES)
        ring_sent_must_drop = 1'b1;
      else if (ring_released && ring_rise_edges + 1 <= rise_dropped_edges)
        ring_sent_must_drop = 1'b1;
      else if (ring_released)
        ring_reset_sequence = 1'b0;
    end
  end

  function automatic int ring_post(input message_t message, input bit urgent = 1'b0);
    request_t request;
    request.message = message;
    request.serial = ring_serial++;
    if (urgent)
      ring_requests.push_front(request);
    else
      ring_requests.push_back(request);
    return request.serial;
  endfunction

  task automatic ring_collect(input int serial, output logic [31:0] reply, output bit dropped);
    while (ring_done <= serial)
      @(negedge ring_clk);
    reply = ring_replies[serial];
    dropped = ring_dropped[serial];
  endtask

  task automatic ring_access(input logic write, input logic ack, input logic [15:0] addr, input logic [31:0] data,
                             output logic [31:0] reply, output bit dropped);
    ring_collect(ring_post({1'b1, write, ack, addr, data}), reply, dropped);
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] reply;
    bit          dropped;
    ring_access(1'b1, 1'b0, {PAGE, offset}, data, reply, dropped);
    if (dropped)
      fail($sformatf("ring write to %h dropped", offset));
  endtask

  task automatic ring_read(input logic [7:0] offset, output logic [31:0] reply);
    bit dropped;
    ring_access(1'b0, 1'b0, {PAGE, offset}, $urandom, reply, dropped);
    if (dropped)
      fail($sformatf("ring read of %h dropped", offset));
  endtask

  task automatic ring_expect(input logic [7:0] offset, input logic [31:0] value, input string what);
    logic [31:0] reply;
    ring_read(offset, reply);
    if (reply !== value)
      fail($sformatf("%s reads %h, expected %h", what, reply, value));
  endtask

  task automatic ring_idle(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  // A write during a transfer goes out with the next one, so the bench allows two transfer times
  task automatic set_control(input int value);
    core_control = -1;
    ring_write(REG_CONTROL, 32'(value));
    ring_idle(2 * IMAGE_RING_CYCLES + 2);
    core_control = value;
  endtask

  task automatic settle_status();
    ring_idle(STATUS_RING_CYCLES + 1);
  endtask

  // Called with the block idle, at least STATUS_RING_CYCLES after the last counted event
  task automatic check_counters(input string when);
    logic [31:0] reply;
    ring_read(REG_SYMBOLS, reply);
    if (reply[15:0] !== 16'(symbols_out) || reply[31:16] !== saturate16(length_errors))
      fail($sformatf("%s: SYMBOLS reads %0d symbols and %0d length errors, expected %0d and %0d", when, reply[15:0],
                     reply[31:16], symbols_out, saturate16(length_errors)));
    ring_read(REG_EVENTS, reply);
    if (reply !== {16'd0, 16'(saturations)})
      fail($sformatf("%s: EVENTS reads %0d bank conflicts and %0d saturated points, expected 0 and %0d", when,
                     reply[31:16], reply[15:0], saturations));
    ring_read(REG_EXPONENT, reply);
    if (reply !== {24'd0, 2'd0, symbols_out > 0 ? 6'(last_exponent) : 6'd0})
      fail($sformatf("%s: EXPONENT reads %h, expected exponent %0d and no symbol in flight", when, reply,
                     symbols_out > 0 ? last_exponent : 0));
  endtask

  function automatic logic [15:0] saturate16(input int value);
    return value > 32'hFFFF ? 16'hFFFF : 16'(value);
  endfunction

  task automatic read_conflicts(output int conflicts);
    logic [31:0] reply;
    ring_read(REG_EVENTS, reply);
    conflicts = int'(reply[31:16]);
  endtask

  // RESET PULSES
  task automatic core_reset_fall();
    if (trace)
      $display("trace %0d: core reset, %0d symbols dropped", cycle, expected.size() + out_active + open);
    rst_n = 1'b0;
    core_reset_sequence = 1'b1;
    core_released = 1'b0;
    fall_edges = 0;
    rise_edges = 0;
    abort_symbols();
    symbols_out = 0;
    length_errors = 0;
    saturations = 0;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    core_released = 1'b1;
  endtask

  task automatic core_reset_pulse(input real low_ns);
    core_reset_fall();
    #(low_ns);
    core_reset_rise();
  endtask

  // Both edges of ring_rst_n come between ring clock edges, so the edge counts above are exact
  task automatic ring_reset_fall();
    @(negedge ring_clk);
    #1.1;
    ring_rst_n = 1'b0;
    ring_reset_sequence = 1'b1;
    ring_released = 1'b0;
    ring_fall_edges = 0;
    ring_rise_edges = 0;
  endtask

  task automatic ring_reset_rise();
    @(negedge ring_clk);
    #1.7;
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    control_model = '0;
    scratch_model = '0;
  endtask

  task automatic start_up();
    ready_deadline = 4 + $rtoi($ceil(IMAGE_RING_CYCLES * ring_period_ns / period_ns)) + 4;
    idle_inputs();
    #0.2;
    ring_rst_n = 1'b0;
    ring_reset_sequence = 1'b1;
    ring_released = 1'b0;
    ring_fall_edges = 0;
    ring_rise_edges = 0;
    fork
      core_reset_pulse(150.0);
      ring_reset_rise();
    join
    @(posedge clk);
    while (core_reset_sequence)
      @(posedge clk);
  endtask

  task automatic finish();
    wait_idle();
    if (open)
      fail("an input symbol is still open at the end");
    repeat (20)
      @(posedge clk);
    if (out_valid !== 1'b0)
      fail("out_valid high at the end with no symbol left");
    if (failures > 0) begin
      $display("BENCH FAIL [%s]: %0d failures", test_name, failures);
      $fatal(1, "BENCH FAIL");
    end
    $display("run %s finished at cycle %0d", test_name, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // BACKGROUND RING TRAFFIC
  bit background_ring = 1'b0;
  bit background_busy = 1'b0;

  task automatic ring_traffic();
    logic [31:0] reply;
    bit          dropped;
    background_busy = 1'b1;
    while (background_ring) begin
      case ($urandom_range(3))
        0: ring_access(1'b0, 1'b0, {PAGE, REG_ID}, $urandom, reply, dropped);
        1: ring_access(1'b0, 1'b0, {PAGE, REG_SCRATCH}, $urandom, reply, dropped);
        2: ring_access(1'($urandom), 1'b0, {8'h3C, 8'($urandom)}, $urandom, reply, dropped);
        default: ring_access(1'($urandom), 1'b1, {PAGE, 8'($urandom_range(5))}, $urandom, reply, dropped);
      endcase
      if ($urandom_range(1) == 1)
        ring_idle($urandom_range(3));
    end
    background_busy = 1'b0;
  endtask

  // POWER-UP ORDER
  // in_ready must stay low while ready_barred is set: the core is out of reset and the ring side is not
  bit ready_barred = 1'b0;

  always @(posedge clk) begin
    if (ready_barred && in_ready !== 1'b0) begin
      fail("in_ready high before the ring side has left reset and sent its default image");
      ready_barred = 1'b0;
    end
  end

  // RUNS
  task automatic run_workload();
    int     conflicts;
    longint steady;
    longint distance;
    watchdog_cycles = 32000;
    start_up();
    for (int s = 0; s < 5; s++)
      send_case($sformatf("qpsk_3240_%0d", s % 4), s % 4);
    wait_idle();
    settle_status();
    check_counters("after the workload");
    read_conflicts(conflicts);
    if (first_beat_cycles.size() != 5)
      fail($sformatf("%0d symbols entered, expected 5", first_beat_cycles.size()));
    steady = 0;
    for (int s = 2; s < first_beat_cycles.size(); s++) begin
      distance = first_beat_cycles[s] - first_beat_cycles[s - 1];
      if (distance > steady)
        steady = distance;
    end
    if (steady > longint'(PERIOD_BOUND))
      fail($sformatf("symbol period %0d cycles above %0d", steady, PERIOD_BOUND));
    $display("FIGURE symbol_cycles %0d", steady);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE stall_cycles %0d", bubbles + conflicts);
    finish();
  endtask

  task automatic run_lengths();
    int conflicts;
    int count;
    watchdog_cycles = longint'(LENGTHS_CYCLES);
    sqnr_wanted = 1'b1;
    start_up();
    count = 0;
    for (int i = group; i < RB_COUNT; i += LENGTH_GROUPS) begin
      send_case($sformatf("rand_%04d", 12 * RB_LIST[i]), int'($urandom_range(3)));
      count++;
    end
    if (count == 0)
      fail($sformatf("group %0d holds no length", group));
    wait_idle();
    settle_status();
    check_counters("after the lengths");
    read_conflicts(conflicts);
    $display("worst SQNR %0.2f dB at M = %0d over %0d lengths", worst_sqnr, worst_sqnr_points, count);
    $display("FIGURE latency_cycles %0d", worst_latency);
    $display("FIGURE stall_cycles %0d", bubbles + conflicts);
    finish();
  endtask

  task automatic run_interleave();
    watchdog_cycles = 20000;
    start_up();
    send_case("rand_3240", 1);
    send_case("rand_0012", 2);
    send_case("qpsk_3240_2", 3);
    send_case("rand_0024", 0);
    wait_idle();
    settle_status();
    check_counters("after the interleaved symbols");
    finish();
  endtask

  task automatic run_backpressure();
    string names [10] = '{"rand_0012", "rand_0036", "rand_0060", "rand_0108", "rand_0324", "rand_0972",
                          "rand_1500", "rand_3240", "rand_0024", "tone_2700"};
    int    percents [10] = '{50, 90, 10, -1, 70, 30, 95, 50, 20, 80};
    watchdog_cycles = 45000;
    check_bubbles = 1'b0;
    track_latency = 1'b0;
    start_up();
    gap_percent = 30;
    fork
      begin
        foreach (names[i])
          send_case(names[i], i % 4);
      end
      begin
        foreach (percents[i]) begin
          ready_percent = percents[i];
          while (symbols_out <= i)
            @(posedge clk);
        end
      end
    join
    ready_percent = 100;
    wait_idle();
    settle_status();
    check_counters("after back-pressure");
    finish();
  endtask

  task automatic run_core_reset();
    int          id;
    int          serial;
    logic [31:0] reply;
    bit          dropped;
    watchdog_cycles = 25000;
    start_up();
    ring_write(REG_SCRATCH, 32'h5EED_C0DE);
    set_control(1);

    // long reset in mid-traffic with ring traffic, the source continuing the cut symbol
    id = load_case("trunc_3240");
    background_ring = 1'b1;
    fork
      ring_traffic();
      begin
        send_symbol(id, 1);
        send_symbol(id, 2);
      end
      begin
        wait (symbols_out == 0 && out_active && out_index >= 300);
        @(posedge clk);
        #0.3;
        core_reset_fall();
        #20.0;

        // release just after a rising ring edge, so that this read meets the first ring edge after it
        @(posedge ring_clk);
        #0.4;
        core_reset_rise();
        serial = ring_post({1'b1, 1'b0, 1'b0, PAGE, REG_SCRATCH, 32'($urandom)}, 1'b1);
        background_ring = 1'b0;
        ring_collect(serial, reply, dropped);
        if (dropped || reply !== 32'h5EED_C0DE)
          fail($sformatf("SCRATCH reads %h (dropped %b) in the first ring cycle after a core reset", reply, dropped));
      end
    join
    ring_expect(REG_SCRATCH, 32'h5EED_C0DE, "SCRATCH after a core reset");
    ring_expect(REG_CONTROL, 32'd1, "CONTROL after a core reset");
    send_case("trunc_0012", 3);
    wait_idle();
    settle_status();
    check_counters("after a core reset");
    send_case("trunc_3240", 0);

    // reset shorter than a ring clock period, with a first beat waiting from the start of the reset
    wait (!open && expected.size() == 1 && !out_active);
    repeat (100)
      @(posedge clk);
    fork
      begin
        @(posedge ring_clk);
        #0.4;
        core_reset_pulse(2.6);
      end
      begin
        @(posedge ring_clk);
        #0.6;
        send_case("trunc_0012", 2);
      end
    join
    ring_expect(REG_SCRATCH, 32'h5EED_C0DE, "SCRATCH after a short core reset");
    ring_expect(REG_CONTROL, 32'd1, "CONTROL after a short core reset");
    send_case("trunc_3240", 1);
    send_case("rand_0060", 3);
    wait_idle();
    settle_status();
    check_counters("after the core resets");

    // reset while the passes of a symbol run, with nothing on the streams
    send_case("rand_1080", 0);
    wait (!open && expected.size() == 1 && !out_active);
    repeat (300)
      @(posedge clk);
    #0.3;
    core_reset_pulse(20.0);
    send_case("rand_0060", 2);
    wait_idle();
    settle_status();
    check_counters("after a core reset during the passes");
    finish();
  endtask

  task automatic run_ring_reset();
    int          serial [6];
    logic [31:0] reply [6];
    bit          dropped [6];
    watchdog_cycles = 25000;
    start_up();
    ring_write(REG_SCRATCH, 32'h1234_5678);
    set_control(1);
    send_case("trunc_0012", 0);
    wait_idle();

    // ring reset during a symbol's input with ring traffic going on
    void'(load_case("rand_0012"));
    void'(load_case("rand_0060"));
    background_ring = 1'b1;
    fork
      ring_traffic();
      send_case("trunc_3240", 1);
      begin
        wait_beats(300);
        ring_reset_fall();
        ring_idle(30);
        background_ring = 1'b0;
        while (background_busy)
          @(negedge ring_clk);
        core_control = -1;

        // six messages from the first ring edge after release: four dropped, then served
        #0.5;
        for (int i = 0; i < 6; i++)
          serial[i] = ring_post({1'b1, 1'b0, 1'b0, PAGE, i < 5 ? REG_SYMBOLS : REG_ID, 32'($urandom)});
        ring_reset_rise();
        for (int i = 0; i < 6; i++)
          ring_collect(serial[i], reply[i], dropped[i]);
        if ({dropped[0], dropped[1], dropped[2], dropped[3], dropped[4], dropped[5]} !== 6'b111100)
          fail($sformatf("messages after a ring reset release dropped as %b%b%b%b%b%b, expected 111100", dropped[0],
                         dropped[1], dropped[2], dropped[3], dropped[4], dropped[5]));
        if (reply[4] !== 32'd0)
          fail($sformatf("SYMBOLS reads %h before the first snapshot after a ring reset", reply[4]));
      end
    join
    ring_idle(2 * IMAGE_RING_CYCLES + 2);
    core_control = 0;
    ring_expect(REG_CONTROL, 32'd0, "CONTROL after a ring reset");
    ring_expect(REG_SCRATCH, 32'd0, "SCRATCH after a ring reset");
    ring_expect(REG_ID, ID_VALUE, "ID after a ring reset");
    send_case("rand_0012", 2);
    send_case("rand_0060", 3);
    wait_idle();
    settle_status();
    check_counters("after a ring reset");

    // a symbol accepted while the ring side is in reset keeps the settings that the core holds
    set_control(1);
    ring_reset_fall();
    ring_idle(4);
    send_case("trunc_0012", 1);
    ring_idle(4);
    core_control = -1;
    ring_reset_rise();
    ring_idle(RISE_DROPPED_EDGES + 2 * IMAGE_RING_CYCLES + 2);
    core_control = 0;
    send_case("rand_0012", 0);
    wait_idle();
    settle_status();
    check_counters("after a second ring reset");

    // in test mode the reset synchronizer is bypassed, and the third ring edge after release serves
    test_mode = 1'b1;
    rise_dropped_edges = TEST_RISE_DROPPED_EDGES;
    ring_write(REG_SCRATCH, 32'h0BAD_F00D);
    ring_reset_fall();
    ring_idle(4);
    #0.5;
    for (int i = 0; i < 4; i++)
      serial[i] = ring_post({1'b1, 1'b0, 1'b0, PAGE, REG_SCRATCH, 32'($urandom)});
    ring_reset_rise();
    for (int i = 0; i < 4; i++)
      ring_collect(serial[i], reply[i], dropped[i]);
    if (!dropped[0] || !dropped[1] || dropped[2] || dropped[3])
      fail($sformatf("messages after a test-mode ring reset release dropped as %b%b%b%b, expected 1100", dropped[0],
                     dropped[1], dropped[2], dropped[3]));
    ring_idle(2 * IMAGE_RING_CYCLES + 2);
    test_mode = 1'b0;
    rise_dropped_edges = RISE_DROPPED_EDGES;
    send_case("trunc_0012", 3);
    wait_idle();
    settle_status();
    check_counters("after a test-mode ring reset");
    finish();
  endtask

  task automatic run_registers();
    logic [31:0] reply;
    bit          dropped;
    logic [31:0] patterns [4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0123_4567};
    int          serial [6];
    int          id;
    watchdog_cycles = 90000;
    start_up();

    // reset values
    ring_expect(REG_ID, ID_VALUE, "ID");
    ring_expect(REG_CONTROL, 32'd0, "CONTROL at reset");
    ring_expect(REG_SCRATCH, 32'd0, "SCRATCH at reset");
    settle_status();
    check_counters("at reset");

    // scratch, a read in the cycle after a write
    foreach (patterns[i]) begin
      serial[0] = ring_post({1'b1, 1'b1, 1'b0, PAGE, REG_SCRATCH, patterns[i]});
      serial[1] = ring_post({1'b1, 1'b0, 1'b0, PAGE, REG_SCRATCH, 32'($urandom)});
      ring_collect(serial[0], reply, dropped);
      ring_collect(serial[1], reply, dropped);
      if (reply !== patterns[i])
        fail($sformatf("SCRATCH reads %h in the cycle after a write of %h", reply, patterns[i]));
    end

    // unmapped offsets and read-only registers
    ring_expect(8'h06, 32'd0, "offset 0x06");
    ring_expect(8'hFF, 32'd0, "offset 0xFF");
    ring_write(REG_ID, 32'd0);
    ring_write(REG_SYMBOLS, 32'hFFFF_FFFF);
    ring_write(REG_EXPONENT, 32'hFFFF_FFFF);
    ring_write(8'h06, 32'hFFFF_FFFF);
    ring_expect(REG_ID, ID_VALUE, "ID after a write");
    ring_expect(8'h06, 32'd0, "offset 0x06 after a write");
    settle_status();
    check_counters("after writes to read-only registers");

    // foreign and acknowledged messages, back to back
    serial[0] = ring_post({1'b1, 1'b1, 1'b0, 16'hD104, 32'hCAFE_F00D});
    serial[1] = ring_post({1'b1, 1'b0, 1'b0, 16'h5004, 32'h1111_2222});
    serial[2] = ring_post({1'b1, 1'b1, 1'b1, PAGE, REG_SCRATCH, 32'h3333_4444});
    serial[3] = ring_post({1'b1, 1'b0, 1'b1, PAGE, REG_ID, 32'h5555_6666});
    serial[4] = ring_post({1'b1, 1'b1, 1'b1, PAGE, REG_CONTROL, 32'h0000_0003});
    serial[5] = ring_post({1'b1, 1'b1, 1'b0, 16'h0001, 32'h0000_0003});
    foreach (serial[i])
      ring_collect(serial[i], reply, dropped);
    ring_expect(REG_SCRATCH, patterns[3], "SCRATCH after foreign and acknowledged writes");
    ring_expect(REG_CONTROL, 32'd0, "CONTROL after foreign and acknowledged writes");

    // control bits
    ring_write(REG_CONTROL, 32'hFFFF_FFFC);
    ring_expect(REG_CONTROL, 32'd0, "CONTROL upper bits");
    ring_write(REG_CONTROL, 32'hFFFF_FFFF);
    ring_expect(REG_CONTROL, 32'd3, "CONTROL");
    set_control(0);

    // CONTROL writes to an idle handshake
    // The transfer starts at the ring edge after the write, and the core takes the image on the third clk edge
    // after that, well inside two ring cycles. A first beat more than two ring cycles after the write must then
    // carry the new setting. The writes fall on different ring edges counted from the end of the last transfer.
    for (int trial = 0; trial < 6; trial++) begin
      ring_idle(3 * IMAGE_RING_CYCLES + trial);
      core_control = -1;
      ring_write(REG_CONTROL, 32'(1 - trial % 2));
      ring_idle(1);
      core_control = 1 - trial % 2;
      if (trace)
        $display("trace %0d: CONTROL %0d written, first beat follows", cycle, core_control);
      send_case(core_control == 1 ? "trunc_0012" : "rand_0012", trial % 4);
    end

    // rounding change while a symbol is in flight
    id = load_case("rand_3240");
    void'(load_case("trunc_3240"));
    fork
      send_symbol(id, 1);
      begin
        wait_beats(200);
        set_control(1);
      end
    join
    send_case("trunc_3240", 2);

    // renormalization off and on
    send_case("small_0060", 3);
    send_case("raw_0060", 0);
    send_case("trunc_0012", 1);
    wait_idle();
    settle_status();
    check_counters("after five symbols");

    // The first read shift takes up an exact left shift of the input, so the output stays the same and out_exp
    // rises by the shift. Both small cases stay below 300, which leaves room for six bits.
    for (int scale = 1; scale <= 6; scale++)
      send_case("small_0060", scale % 4, scale);
    for (int scale = 1; scale <= 6; scale++)
      send_case("raw_0060", scale % 4, scale);
    wait_idle();
    settle_status();
    check_counters("after the scaled symbols");

    // length errors from an illegal in_rb and an early in_last
    set_control(0);
    send_junk(21, 1'b1, 7, 20);
    id = load_case("rand_0060");
    send_symbol(id, 2, -1, 4);
    send_case("rand_0036", 3);
    wait_idle();
    settle_status();
    check_counters("after two length errors");

    // length errors saturate, also when an open symbol and the first beat that cuts it both count
    while (length_errors < 16'hFFFE)
      offer_beat({$urandom, $urandom, $urandom, $urandom}, 1'b1, 1'b0, 9'd7, 2'($urandom), -1, 0);
    send_symbol(id, 0, -1, -1, 5);
    send_junk(1, 1'b1, 0);
    send_junk(2, 1'b1, 271);
    settle_status();
    check_counters("after saturating the length errors");
    finish();
  endtask

  task automatic run_special();
    int id;
    watchdog_cycles = 40000;
    start_up();

    // worst-gain tones and zeros
    send_case("tone_2700", 0);
    send_case("tone_3000", 1);
    send_case("tone_3072", 2);
    send_case("tone_3240", 3);
    send_case("zero_0012", 1);
    send_case("zero_3240", 2);
    send_case("negative_0060", 3);

    // largest magnitudes at every place of a beat and of a pass output cycle
    for (int place = 0; place < 8; place++)
      send_case($sformatf("input_peak_0012_%0d", place), place % 4);
    for (int place = 0; place < 8; place++)
      send_case($sformatf("pass_peak_0012_%0d", place), place % 4);
    wait_idle();
    settle_status();
    check_counters("after tones, zeros and peaks");

    // stray beats and illegal lengths
    send_junk(5, 1'b0, 0);
    send_junk(3, 1'b1, 0, 2);
    send_junk(9, 1'b1, 7);
    send_junk(4, 1'b1, 271, 3);
    send_junk(2, 1'b1, 511);
    send_case("rand_0012", 3);

    // in_last against in_rb: early, missing, on the first beat
    id = load_case("rand_0120");
    send_symbol(id, 0, -1, 9);
    send_junk(5, 1'b0, 0, 4);
    id = load_case("rand_0036");
    send_symbol(id, 1, -1, -2);
    send_junk(2, 1'b0, 0, 1);
    id = load_case("rand_0012");
    send_symbol(id, 2, -1, 0);
    send_junk(2, 1'b0, 0, 1);

    // in_first while a symbol is open
    id = load_case("rand_0240");
    send_symbol(id, 3, -1, -1, 20);
    send_case("rand_0048", 0);
    send_case("rand_0024", 1);
    wait_idle();
    settle_status();
    check_counters("after length errors");
    finish();
  endtask

  // At power-up the ring flops keep the state that they start in until the ring reset acts, at the third ring edge,
  // and rst_n may rise before the ring clock runs. The run builds such a start from known states: CONTROL is
  // written to 1 and then to 3 in the next ring slot, so that 3 waits for the transfer of 1, and each pass stops the
  // ring clock at a later ring edge of that transfer. Whatever the ring side held, in_ready must stay low until it
  // has left reset, and the first symbol must take CONTROL = 0.
  task automatic run_power_up();
    int id;
    watchdog_cycles = 15000;
    start_up();
    id = load_case("rand_0012");
    for (int stop = 0; stop < POWER_UP_STOPS; stop++) begin
      ring_idle(IMAGE_RING_CYCLES);
      #0.5;
      core_control = -1;
      void'(ring_post({1'b1, 1'b1, 1'b0, PAGE, REG_CONTROL, 32'd1}));
      void'(ring_post({1'b1, 1'b1, 1'b0, PAGE, REG_CONTROL, 32'd3}));

      // the third rising ring edge from here serves the write of 3
      repeat (3 + stop)
        @(posedge ring_clk);

      // The ring clock stops while both resets fall and rst_n rises, so that the ring flops keep a state that no
      // reset has cleared, as they do at power-up before the first ring edges.
      ring_clock_held = 1'b1;
      @(negedge ring_clk);
      @(posedge clk);
      #0.3;
      ring_rst_n = 1'b0;
      ring_reset_sequence = 1'b1;
      ring_released = 1'b0;
      ring_fall_edges = 0;
      ring_rise_edges = 0;
      core_control = 0;
      ready_deadline = int'(watchdog_cycles);   // set when the ring side leaves reset
      core_reset_pulse(20.0);
      ready_barred = 1'b1;
      fork
        send_symbol(id, stop % 4);
        begin
          repeat (POWER_UP_HELD_CYCLES)
            @(posedge clk);
          ring_clock_held = 1'b0;

          // the ring reset acts at the third ring edge, and ring_rst_n rises after the fifth
          ring_idle(4);
          ring_reset_rise();

          // the ring logic leaves reset at the fourth rising edge after release, and can load an image at the next
          repeat (RISE_DROPPED_EDGES + 1)
            @(posedge ring_clk);
          ready_barred = 1'b0;
          ready_deadline = rise_edges + $rtoi($ceil(IMAGE_RING_CYCLES * ring_period_ns / period_ns)) + 4;
        end
      join
      wait_idle();
    end
    ring_expect(REG_CONTROL, 32'd0, "CONTROL after the power-up starts");
    settle_status();
    check_counters("after the power-up starts");
    finish();
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("group=%d", group));
    trace = $test$plusargs("trace");
    void'($value$plusargs("max_failures=%d", max_failures));
    void'($value$plusargs("probe_from=%d", probe_from));
    void'($value$plusargs("probe_to=%d", probe_to));
    case (test_name)
      "workload":     run_workload();
      "lengths":      run_lengths();
      "interleave":   run_interleave();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "ring_reset":   run_ring_reset();
      "registers":    run_registers();
      "special":      run_special();
      "power_up":     run_power_up();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $fatal(1, "BENCH FAIL");
      end
    endcase
  end

endmodule
