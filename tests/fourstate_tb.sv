// Four-state check of the netlist: after both resets no control output is unknown, scan_out stays 0, and a 12-point symbol comes out right.
`timescale 1ns/1ps
module fourstate_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         in_first = 1'b0;
  logic         in_last = 1'b0;
  logic [8:0]   in_rb = 9'd1;
  logic [1:0]   in_tag = 2'd2;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;
  logic [5:0]   out_exp;
  logic [8:0]   out_rb;
  logic [1:0]   out_tag;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic         ring_out_ack;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [7:0]   scan_out;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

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
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // VECTORS
  logic [31:0] vectors [0:27];
  int          errors = 0;
  int          unknown_samples = 0;
  int          scan_out_high = 0;       // known samples of scan_out with a bit at 1
  realtime     scan_out_high_first;
  int          cycles_checked = 0;
  logic        checking = 1'b0;

  initial $readmemh("tests/cases/rand_0012.hex", vectors);

  // Icarus 13 gives 1 for $isunknown of any concatenation, so each port is tested on its own.
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  localparam int PORTS = 13;
  string   port_name [PORTS];
  int      unknown_count [PORTS];
  realtime unknown_first [PORTS];
  realtime unknown_last [PORTS];

  task automatic check_known(input int port, input string name, input logic [63:0] value, input int width);
    port_name[port] = name;
    if (unknown_bits(value, width) != 0) begin
      if (unknown_count[port] == 0) begin
        unknown_first[port] = $realtime;
      end
      unknown_count[port]++;
      unknown_last[port] = $realtime;
      unknown_samples++;
    end
  endtask

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      cycles_checked++;
      check_known(0, "in_ready", in_ready, 1);
      check_known(1, "out_valid", out_valid, 1);
      check_known(2, "out_first", out_first, 1);
      check_known(3, "out_last", out_last, 1);
      check_known(4, "scan_out", scan_out, 8);
      if (unknown_bits(scan_out, 8) == 0 && scan_out != 8'd0) begin
        if (scan_out_high == 0) begin
          scan_out_high_first = $realtime;
        end
        scan_out_high++;
      end
      if (out_valid === 1'b1) begin
        check_known(5, "out_exp", out_exp, 6);
        check_known(6, "out_rb", out_rb, 9);
        check_known(7, "out_tag", out_tag, 2);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      check_known(8, "ring_out_valid", ring_out_valid, 1);
      check_known(9, "ring_out_write", ring_out_write, 1);
      check_known(10, "ring_out_ack", ring_out_ack, 1);
      check_known(11, "ring_out_addr", ring_out_addr, 16);
      check_known(12, "ring_out_data", ring_out_data, 32);
    end
  end

  // OUTPUT CHECK
  int beats_out = 0;

  always @(posedge clk) begin
    if (checking && out_valid === 1'b1 && out_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_data[32 * lane +: 32] !== vectors[16 + 4 * beats_out + lane]) begin
          $display("FOURSTATE FAIL: beat %0d lane %0d is %h, expected %h", beats_out, lane,
                   out_data[32 * lane +: 32], vectors[16 + 4 * beats_out + lane]);
          errors++;
        end
      end
      if (out_first !== (beats_out == 0) || out_last !== (beats_out == 2)) begin
        $display("FOURSTATE FAIL: beat %0d has first %b last %b", beats_out, out_first, out_last);
        errors++;
      end
      if (out_exp !== vectors[2][5:0] || out_tag !== 2'd2 || out_rb !== 9'd1) begin
        $display("FOURSTATE FAIL: beat %0d sideband exp %0d tag %0d rb %0d", beats_out, out_exp, out_tag, out_rb);
        errors++;
      end
      beats_out++;
    end
  end

  // STIMULUS
  // Both resets are held for 20 ring clock cycles with the clocks running and
  // released away from any clock edge. The checks start once the core has
  // left reset, four clk edges after release.
  initial begin
    repeat (20) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (5) @(posedge clk);
    checking = 1'b1;

    // in_ready seen high at a falling edge means the beat moves at the next rising edge
    for (int beat = 0; beat < 3; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_first = beat == 0;
      in_last = beat == 2;
      for (int lane = 0; lane < 4; lane++) begin
        in_data[32 * lane +: 32] = vectors[4 + 4 * beat + lane];
      end
      while (in_ready !== 1'b1) @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;

    fork
      wait (beats_out == 3);
      begin
        repeat (2000) @(posedge clk);
        $display("FOURSTATE FAIL: %0d of 3 output beats after 2000 cycles", beats_out);
        errors++;
      end
    join_any
    repeat (20) @(posedge clk);

    if (beats_out != 3) begin
      $display("FOURSTATE FAIL: %0d output beats, expected 3", beats_out);
      errors++;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_count[port] != 0) begin
        $display("FOURSTATE FAIL: %s unknown in %0d samples, from %0.1f ns to %0.1f ns", port_name[port],
                 unknown_count[port], unknown_first[port], unknown_last[port]);
      end
    end
    if (scan_out_high != 0) begin
      $display("FOURSTATE FAIL: scan_out not 0 in %0d samples with scan_en low, the first at %0.1f ns", scan_out_high,
               scan_out_high_first);
    end
    if (errors == 0 && unknown_samples == 0 && scan_out_high == 0) begin
      $display("FOURSTATE PASS: no unknown control output, scan_out 0, in %0d cycles after reset, 12-point symbol exact (%0d beats)",
               cycles_checked, beats_out);
    end else begin
      $display("FOURSTATE FAIL: %0d unknown control output samples, %0d with scan_out not 0, in %0d cycles after reset, %0d output beats, %0d errors",
               unknown_samples, scan_out_high, cycles_checked, beats_out, errors);
    end
    $finish;
  end

endmodule
