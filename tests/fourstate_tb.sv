// Four-state check: after reset no control output of dft_precoder is unknown, and a 12-point symbol comes out right.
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
  logic        checking = 1'b0;

  initial $readmemh("tests/cases/rand_0012.hex", vectors);

  // CONTROL OUTPUTS
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({in_ready, out_valid, scan_out})) begin
        $display("FOURSTATE FAIL: unknown control output at %0t: in_ready %b out_valid %b", $time, in_ready, out_valid);
        errors++;
      end
      if (out_valid && $isunknown({out_first, out_last, out_exp, out_rb, out_tag})) begin
        $display("FOURSTATE FAIL: unknown sideband at %0t", $time);
        errors++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      $display("FOURSTATE FAIL: unknown ring_out_valid at %0t", $time);
      errors++;
    end
  end

  // OUTPUT CHECK
  int beats_out = 0;

  always @(posedge clk) begin
    if (checking && out_valid && out_ready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (out_data[32 * lane +: 32] !== vectors[16 + 4 * beats_out + lane]) begin
          $display("FOURSTATE FAIL: beat %0d lane %0d is %h, expected %h", beats_out, lane,
                   out_data[32 * lane +: 32], vectors[16 + 4 * beats_out + lane]);
          errors++;
        end
      end
      if (out_exp !== vectors[2][5:0] || out_tag !== 2'd2 || out_rb !== 9'd1) begin
        $display("FOURSTATE FAIL: beat %0d sideband exp %0d tag %0d rb %0d", beats_out, out_exp, out_tag, out_rb);
        errors++;
      end
      beats_out++;
    end
  end

  // STIMULUS
  initial begin
    repeat (20) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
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
      while (!in_ready) @(negedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    fork
      begin
        wait (beats_out == 3);
      end
      begin
        repeat (2000) @(posedge clk);
        $display("FOURSTATE FAIL: no output after 2000 cycles");
        errors++;
      end
    join_any
    repeat (10) @(posedge clk);
    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
