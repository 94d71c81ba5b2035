`timescale 1ns/1ps

module ring_tb;

  localparam logic [31:0] ID_VALUE = 32'h44465431;
  localparam int ASSERT_ACCEPTS = 1;       // further messages served after ring_rst_n falls
  localparam int RELEASE_DROPS = 3;        // further messages dropped after ring_rst_n rises
  localparam int TEST_RELEASE_DROPS = 1;   // the same with test_mode high
  localparam int SETTLE_CYCLES = 40;       // ring cycles for an image or a snapshot to land
  localparam int IMAGE_CYCLES = 10;        // ring cycles from core reset release to a landed image
  localparam int CONFIG_CYCLES = 10;       // ring cycles from a CONTROL write to the core
  localparam int STATUS_CYCLES = 10;       // ring cycles for a counter change to be readable

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [15:0] addr;
    logic [31:0] data;
  } message_t;

  // CLOCKS AND RESETS
  // The core clock runs slightly fast so that the phase between the clocks sweeps.
  logic ring_clk = 1'b0;
  logic clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    #0.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  always #0.499 clk = ~clk;

  logic core_rst_n_sync;
  logic core_reset_pipe;
  logic core_reset;

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_pipe <= !core_rst_n_sync;
    core_reset <= core_reset_pipe;
  end

  // DESIGN
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  logic        config_request;
  logic [1:0]  config_image;
  logic        config_acknowledge;
  logic        image_needed;
  logic        status_request;
  logic        status_acknowledge;
  logic [77:0] status_image;
  logic        config_round_mode;
  logic        config_renorm_off;

  logic [15:0] symbol_count = 16'h1234;
  logic [15:0] length_error_count = 16'h0005;
  logic [15:0] saturation_count = 16'h0abc;
  logic [15:0] conflict_count = 16'h0007;
  logic [5:0]  last_exponent = 6'h3b;
  logic [7:0]  symbols_in_flight = 8'h02;

  ring_slave u_slave (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .test_mode          (test_mode),
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_ack        (ring_in_ack),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_ack       (ring_out_ack),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .config_request     (config_request),
    .config_image       (config_image),
    .config_acknowledge (config_acknowledge),
    .image_needed       (image_needed),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_image       (status_image)
  );

  ring_bridge u_bridge (
    .clk                (clk),
    .core_reset         (core_reset),
    .config_request     (config_request),
    .config_image       (config_image),
    .config_acknowledge (config_acknowledge),
    .image_needed       (image_needed),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_image       (status_image),
    .symbol_count       (symbol_count),
    .length_error_count (length_error_count),
    .saturation_count   (saturation_count),
    .conflict_count     (conflict_count),
    .last_exponent      (last_exponent),
    .symbols_in_flight  (symbols_in_flight),
    .config_round_mode  (config_round_mode),
    .config_renorm_off  (config_renorm_off)
  );

  // FAILURES
  int failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("BENCH FAIL at %t: %s", $realtime, what);
    if (failures >= 10)
      $fatal(1, "RING TB FAIL: too many failures");
  endtask

  initial begin
    #200000;
    $fatal(1, "RING TB FAIL: watchdog");
  end

  // REFERENCE MODEL
  logic [1:0]  model_control = '0;
  logic [31:0] model_scratch = '0;
  logic [77:0] model_status = '0;
  logic [77:0] model_status_old = '0;
  int          status_either = 0;        // cycles in which the old snapshot may still be read

  function automatic logic [77:0] status_inputs();
    return {symbols_in_flight, last_exponent, conflict_count, saturation_count, length_error_count, symbol_count};
  endfunction

  function automatic logic [31:0] register_value(input logic [7:0] offset, input logic [77:0] status);
    case (offset)
      8'h00: return ID_VALUE;
      8'h01: return {30'd0, model_control};
      8'h02: return status[31:0];
      8'h03: return status[63:32];
      8'h04: return model_scratch;
      8'h05: return {16'd0, status[77:70], 2'd0, status[69:64]};
      default: return '0;
    endcase
  endfunction

  function automatic logic is_served(input message_t m);
    return m.valid && !m.ack && (m.addr[15:8] == 8'hD0);
  endfunction

  // SCOREBOARD
  // Messages are driven at the falling ring edge and the forwarded copy is
  // checked at the next falling edge.
  realtime     control_write_time = 0;
  logic        control_pending = 1'b0;
  message_t    expected = '0;
  logic [31:0] expected_alternative = '0;
  logic        alternative_allowed = 1'b0;
  logic        check_pending = 1'b0;
  int          ring_cycle = 0;

  task automatic check_output();
    if (!check_pending)
      return;
    if (ring_out_valid !== expected.valid) begin
      fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expected.valid));
      return;
    end
    if (!expected.valid)
      return;
    if (ring_out_write !== expected.write || ring_out_ack !== expected.ack || ring_out_addr !== expected.addr)
      fail($sformatf("forwarded write %b ack %b addr %h, expected %b %b %h", ring_out_write, ring_out_ack, ring_out_addr,
                     expected.write, expected.ack, expected.addr));
    if (ring_out_data !== expected.data && !(alternative_allowed && ring_out_data === expected_alternative))
      fail($sformatf("forwarded data %h for addr %h, expected %h", ring_out_data, expected.addr, expected.data));
  endtask

  task automatic step(input message_t m, input bit accepted);
    @(negedge ring_clk);
    check_output();
    ring_in_valid = m.valid;
    ring_in_write = m.write;
    ring_in_ack = m.ack;
    ring_in_addr = m.addr;
    ring_in_data = m.data;
    expected = m;
    alternative_allowed = 1'b0;
    if (!accepted) begin
      expected.valid = 1'b0;
    end
    else if (is_served(m)) begin
      expected.ack = 1'b1;
      if (m.write) begin
        if (m.addr[7:0] == 8'h01) begin
          model_control = m.data[1:0];
          control_write_time = $realtime + 2.5;
          control_pending = 1'b1;
        end
        if (m.addr[7:0] == 8'h04)
          model_scratch = m.data;
      end
      else begin
        expected.data = register_value(m.addr[7:0], model_status);
        alternative_allowed = status_either > 0;
        expected_alternative = register_value(m.addr[7:0], model_status_old);
      end
    end
    check_pending = 1'b1;
    if (status_either > 0)
      status_either--;
    ring_cycle++;
  endtask

  function automatic message_t message(input logic write, input logic ack, input logic [15:0] addr, input logic [31:0] data);
    message_t m;
    m.valid = 1'b1;
    m.write = write;
    m.ack = ack;
    m.addr = addr;
    m.data = data;
    return m;
  endfunction

  function automatic message_t idle();
    message_t m;
    m = message(1'b0, 1'($urandom), 16'($urandom), $urandom);
    m.valid = 1'b0;
    return m;
  endfunction

  task automatic send(input logic write, input logic ack, input logic [15:0] addr, input logic [31:0] data);
    step(message(write, ack, addr, data), 1'b1);
  endtask

  task automatic read_expect(input logic [7:0] offset, input logic [31:0] value, input string what);
    send(1'b0, 1'b0, {8'hD0, offset}, $urandom);
    if (expected.data !== value)
      fail($sformatf("model reads %h for %s, expected %h", expected.data, what, value));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      step(idle(), 1'b1);
  endtask

  // Mixed traffic: register accesses, acknowledged and foreign messages, gaps
  function automatic message_t random_message(input bit control_writes);
    message_t m;
    int kind;
    logic [7:0] offset;
    kind = $urandom_range(0, 9);
    offset = ($urandom_range(0, 7) == 0) ? 8'($urandom) : 8'($urandom_range(0, 5));
    if (!control_writes && offset == 8'h01)
      offset = 8'h04;
    case (kind)
      0, 1: m = idle();
      2, 3, 4: m = message(1'b0, 1'b0, {8'hD0, offset}, $urandom);
      5, 6: m = message(1'b1, 1'b0, {8'hD0, offset}, $urandom);
      7: m = message(1'($urandom), 1'b1, {8'hD0, offset}, $urandom);
      default: m = message(1'($urandom), 1'($urandom), 16'($urandom), $urandom);
    endcase
    if (m.addr[15:8] == 8'hD0 && kind > 7)
      m.addr[15:8] = 8'h5A;
    return m;
  endfunction

  task automatic traffic(input int count, input bit control_writes);
    repeat (count)
      step(random_message(control_writes), 1'b1);
  endtask

  // HANDSHAKE MONITORS
  int   transfers = 0;
  int   captures = 0;
  logic request_seen = 1'b0;
  logic [1:0] image_seen = '0;
  logic [1:0] config_seen = '0;
  logic acknowledge_seen = 1'b0;
  logic [77:0] snapshot_seen = '0;
  logic status_acknowledge_seen = 1'b0;
  logic monitors_on = 1'b0;
  logic image_needed_rose = 1'b0;

  // A request may rise only after the acknowledge has been seen low at two
  // rising ring edges, as a synchroniser would see it.
  int   config_low_edges = 0;
  int   status_low_edges = 0;
  logic status_request_seen = 1'b0;

  always @(posedge ring_clk) begin
    config_low_edges = config_acknowledge ? 0 : config_low_edges + 1;
    status_low_edges = status_acknowledge ? 0 : status_low_edges + 1;
  end

  always @(negedge ring_clk) begin
    if (monitors_on && config_request && !request_seen && config_low_edges < 2)
      fail("configuration request raised before the acknowledge was seen low");
    if (monitors_on && status_request && !status_request_seen && status_low_edges < 2)
      fail("status request raised before the acknowledge was seen low");
    status_request_seen = status_request;
    if (monitors_on && config_image !== image_seen && !(config_request && !request_seen))
      fail("config holding register changed outside a load");
    if (config_request && !request_seen)
      transfers++;
    request_seen = config_request;
    image_seen = config_image;
  end

  // A ring reset clears the request at once, while the core's synchroniser
  // may still pass its last high sample, so a capture may follow the request
  // by up to two clk edges. The holding register must still be offered.
  int   request_low_edges = 0;

  always @(posedge clk)
    request_low_edges = config_request ? 0 : request_low_edges + 1;

  always @(negedge clk) begin
    if (monitors_on) begin
      if ({config_renorm_off, config_round_mode} !== config_seen) begin
        if (!(config_acknowledge && !acknowledge_seen))
          fail("configuration changed without a capture");
        if (request_low_edges > 2 || {config_renorm_off, config_round_mode} !== config_image)
          fail("configuration captured while the holding register was not offered");
      end
      if (status_image !== snapshot_seen && !(status_acknowledge && !status_acknowledge_seen))
        fail("status holding register changed without a capture");
    end
    if (config_acknowledge && !acknowledge_seen)
      captures++;
    acknowledge_seen = config_acknowledge;
    config_seen = {config_renorm_off, config_round_mode};
    snapshot_seen = status_image;
    status_acknowledge_seen = status_acknowledge;
  end

  always @(posedge image_needed)
    image_needed_rose = 1'b1;

  realtime config_wait_worst = 0;

  always @(negedge clk) begin
    if (monitors_on && control_pending && {config_renorm_off, config_round_mode} === model_control) begin
      control_pending = 1'b0;
      if ($realtime - control_write_time > config_wait_worst)
        config_wait_worst = $realtime - control_write_time;
    end
    if (monitors_on && control_pending && $realtime - control_write_time > CONFIG_CYCLES * 5.0) begin
      control_pending = 1'b0;
      fail("CONTROL write did not reach the core in time");
    end
  end

  // The image must land within IMAGE_CYCLES ring cycles of the core leaving reset
  realtime core_release_time = 0;
  realtime image_wait_worst = 0;

  always @(negedge core_reset)
    core_release_time = $realtime;

  always @(negedge image_needed) begin
    if (!core_reset && $realtime - core_release_time > image_wait_worst)
      image_wait_worst = $realtime - core_release_time;
    if (!core_reset && $realtime - core_release_time > IMAGE_CYCLES * 5.0)
      fail($sformatf("image landed %0.1f ns after the core left reset", $realtime - core_release_time));
  end

  // CHECK HELPERS
  task automatic expect_config_landed(input string what);
    if (image_needed !== 1'b0)
      fail($sformatf("%s: image_needed still set", what));
    if ({config_renorm_off, config_round_mode} !== model_control)
      fail($sformatf("%s: core configuration %b, expected %b", what, {config_renorm_off, config_round_mode}, model_control));
    if (config_request !== 1'b0 || config_acknowledge !== 1'b0)
      fail($sformatf("%s: configuration handshake not idle", what));
  endtask

  task automatic set_status(input logic [15:0] symbols, input logic [15:0] errors, input logic [15:0] saturations,
                            input logic [15:0] conflicts, input logic [5:0] exponent, input logic [7:0] in_flight);
    @(negedge clk);
    symbol_count = symbols;
    length_error_count = errors;
    saturation_count = saturations;
    conflict_count = conflicts;
    last_exponent = exponent;
    symbols_in_flight = in_flight;
    model_status_old = model_status;
    model_status = status_inputs();
    status_either = STATUS_CYCLES;
  endtask

  // Drives ring_rst_n low just after the current falling edge and keeps
  // traffic running through the reset, checking which messages are dropped.
  task automatic ring_reset_pulse(input int low_cycles, input int drops_after_release);
    int count_before;
    count_before = transfers;
    ring_rst_n = 1'b0;
    repeat (ASSERT_ACCEPTS)
      step(random_message(1'b1), 1'b1);
    model_control = '0;
    model_scratch = '0;
    control_pending = 1'b0;
    repeat (low_cycles)
      step(random_message(1'b1), 1'b0);
    ring_rst_n = 1'b1;
    repeat (drops_after_release)
      step(random_message(1'b1), 1'b0);
    model_status = '0;
    read_expect(8'h02, 32'h0, "SYMBOLS in the first cycle after a ring reset");
    read_expect(8'h01, 32'h0, "CONTROL after a ring reset");
    model_status_old = '0;
    model_status = status_inputs();
    status_either = STATUS_CYCLES - 2;
    read_expect(8'h04, 32'h0, "SCRATCH after a ring reset");
    traffic(SETTLE_CYCLES, 1'b0);
    if (transfers == count_before)
      fail("no image sent after a ring reset");
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 1, " ns", 0);

    // power-up: messages during reset are dropped, the first after release is served
    repeat (3)
      step(idle(), 1'b0);
    #1.7;
    rst_n = 1'b1;
    step(random_message(1'b1), 1'b0);
    ring_rst_n = 1'b1;
    repeat (RELEASE_DROPS)
      step(random_message(1'b1), 1'b0);
    read_expect(8'h00, ID_VALUE, "ID in the first cycle after power-up");
    read_expect(8'h02, 32'h0, "SYMBOLS before the first snapshot");
    model_status = status_inputs();
    idle_cycles(SETTLE_CYCLES);
    monitors_on = 1'b1;
    expect_config_landed("power-up");

    // register map
    read_expect(8'h00, ID_VALUE, "ID");
    read_expect(8'h01, 32'h0, "CONTROL reset value");
    read_expect(8'h04, 32'h0, "SCRATCH reset value");
    read_expect(8'h02, 32'h0005_1234, "SYMBOLS");
    read_expect(8'h03, 32'h0007_0abc, "EVENTS");
    read_expect(8'h05, 32'h0000_023b, "EXPONENT");
    read_expect(8'h06, 32'h0, "undefined 0x06");
    read_expect(8'hFF, 32'h0, "undefined 0xFF");
    send(1'b1, 1'b0, 16'hD004, 32'hA5C3_0F96);
    read_expect(8'h04, 32'hA5C3_0F96, "SCRATCH after write");
    send(1'b1, 1'b0, 16'hD004, 32'h5A3C_F069);
    send(1'b0, 1'b0, 16'hD004, 32'h0);
    send(1'b1, 1'b0, 16'hD000, 32'h0);
    send(1'b1, 1'b0, 16'hD002, 32'hFFFF_FFFF);
    send(1'b1, 1'b0, 16'hD003, 32'hFFFF_FFFF);
    send(1'b1, 1'b0, 16'hD005, 32'hFFFF_FFFF);
    send(1'b1, 1'b0, 16'hD010, 32'hFFFF_FFFF);
    read_expect(8'h10, 32'h0, "undefined 0x10 after write");
    read_expect(8'h00, ID_VALUE, "ID after write");
    read_expect(8'h02, 32'h0005_1234, "SYMBOLS after write");
    read_expect(8'h03, 32'h0007_0abc, "EVENTS after write");
    read_expect(8'h05, 32'h0000_023b, "EXPONENT after write");
    send(1'b1, 1'b0, 16'hD001, 32'hFFFF_FFFD);
    read_expect(8'h01, 32'h1, "CONTROL after write");
    idle_cycles(SETTLE_CYCLES);
    expect_config_landed("CONTROL write");
    send(1'b1, 1'b0, 16'hD001, 32'h0000_0002);
    idle_cycles(SETTLE_CYCLES);
    expect_config_landed("second CONTROL write");

    // a write of the same value sends nothing
    begin
      int count_before;
      count_before = transfers;
      send(1'b1, 1'b0, 16'hD001, 32'h0000_0002);
      idle_cycles(SETTLE_CYCLES);
      if (transfers != count_before)
        fail("image sent for an unchanged CONTROL value");
    end

    // forwarding of acknowledged and foreign messages
    send(1'b1, 1'b1, 16'hD001, 32'h0000_0001);
    send(1'b0, 1'b1, 16'hD000, 32'h1357_9BDF);
    send(1'b1, 1'b1, 16'hD004, 32'h0);
    send(1'b0, 1'b0, 16'hD100, 32'h2468_ACE0);
    send(1'b1, 1'b0, 16'hCF01, 32'h0000_0003);
    send(1'b0, 1'b0, 16'h00D0, 32'hFEDC_BA98);
    send(1'b1, 1'b0, 16'h5001, 32'h0000_0001);
    step(idle(), 1'b1);
    read_expect(8'h01, 32'h2, "CONTROL after foreign and acknowledged writes");
    read_expect(8'h04, 32'h5A3C_F069, "SCRATCH after foreign and acknowledged writes");

    // status snapshots, read while they update
    set_status(16'hBEEF, 16'h0102, 16'h0304, 16'h0506, 6'h21, 8'h7F);
    repeat (SETTLE_CYCLES / 2) begin
      read_expect(8'h02, 32'h0102_BEEF, "SYMBOLS during an update");
      read_expect(8'h03, 32'h0506_0304, "EVENTS during an update");
    end
    read_expect(8'h02, 32'h0102_BEEF, "SYMBOLS after an update");
    read_expect(8'h03, 32'h0506_0304, "EVENTS after an update");
    read_expect(8'h05, 32'h0000_7F21, "EXPONENT after an update");
    for (int i = 0; i < 24; i++) begin
      idle_cycles(i % 7);
      #(0.05 + 0.7 * (i % 6));
      set_status(16'(i * 4099), 16'(i), 16'(i * 3), 16'(i * 5), 6'(i), 8'(i + 1));
      repeat (STATUS_CYCLES + 2)
        read_expect(8'h02, {16'(i), 16'(i * 4099)}, "SYMBOLS after a counter change");
    end

    // random traffic
    traffic(300, 1'b1);
    traffic(SETTLE_CYCLES, 1'b0);
    expect_config_landed("random traffic");

    // short core resets at many phases of the handshake
    for (int i = 0; i < 24; i++) begin
      int count_before;
      realtime width;
      send(1'b1, 1'b0, 16'hD001, 32'(i));
      traffic(i % 4, 1'b1);
      step(idle(), 1'b1);
      count_before = captures;
      image_needed_rose = 1'b0;
      width = 0.2 + 0.17 * i;
      #(0.05 + 0.13 * i);
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
      @(negedge core_reset);
      if (i % 2 == 0)
        step(message(1'b1, 1'b0, 16'hD001, 32'(i + 1)), 1'b1);
      else
        read_expect(8'h01, {30'd0, model_control}, "CONTROL in the first cycle after a core reset");
      traffic(10, 1'b1);
      traffic(SETTLE_CYCLES, 1'b0);
      if (!image_needed_rose)
        fail("image_needed not set by a core reset");
      if (captures == count_before)
        fail("no image captured after a core reset");
      expect_config_landed($sformatf("core reset %0d", i));
    end

    // long core resets, released at many phases of the repeated transfers
    for (int i = 0; i < 8; i++) begin
      rst_n = 1'b0;
      traffic(5 + i, 1'b1);
      #(0.05 + 0.61 * i);
      rst_n = 1'b1;
      traffic(SETTLE_CYCLES, 1'b0);
      expect_config_landed($sformatf("long core reset %0d", i));
    end

    // ring resets alone, some in the middle of a configuration transfer
    for (int i = 0; i < 8; i++) begin
      send(1'b1, 1'b0, 16'hD004, $urandom);
      send(1'b1, 1'b0, 16'hD001, 32'h3);
      traffic(SETTLE_CYCLES, 1'b0);
      send(1'b1, 1'b0, 16'hD001, 32'(i));
      traffic(i % 5, 1'b1);
      image_needed_rose = 1'b0;
      ring_reset_pulse(1 + i % 3, RELEASE_DROPS);
      if (image_needed_rose)
        fail("image_needed set by a ring reset");
      expect_config_landed($sformatf("ring reset %0d", i));
    end

    // the reset pin bypasses its synchroniser in test mode
    test_mode = 1'b1;
    send(1'b1, 1'b0, 16'hD001, 32'h1);
    traffic(SETTLE_CYCLES, 1'b0);
    ring_reset_pulse(2, TEST_RELEASE_DROPS);
    expect_config_landed("ring reset in test mode");
    test_mode = 1'b0;

    // both domains reset together
    send(1'b1, 1'b0, 16'hD001, 32'h3);
    traffic(5, 1'b1);
    rst_n = 1'b0;
    ring_reset_pulse(3, RELEASE_DROPS);
    rst_n = 1'b1;
    traffic(SETTLE_CYCLES, 1'b0);
    expect_config_landed("both resets");

    step(idle(), 1'b1);
    $display("ring cycles %0d, transfers %0d, captures %0d", ring_cycle, transfers, captures);
    $display("worst wait for the image %0.1f ns after a core reset, %0.1f ns after a CONTROL write", image_wait_worst,
             config_wait_worst);
    if (failures == 0)
      $display("RING TB PASS");
    else
      $display("RING TB FAIL: %0d failures", failures);
    $finish;
  end

endmodule
