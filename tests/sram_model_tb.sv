`timescale 1ns/1ps

module sram_model_tb;

  logic        clk = 1'b0;
  logic        ce = 1'b0;
  logic        we = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] rdata;

  logic        probe;
  bit          four_state;

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  always #0.5 clk = ~clk;

  initial begin
    #1000;
    $fatal(1, "SRAM MODEL FAIL: watchdog");
  end

  // Inputs change and outputs are sampled at the falling edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
  endtask

  task automatic expect_read(input logic [63:0] expected, input string what);
    @(negedge clk);
    if (rdata !== expected)
      $fatal(1, "SRAM MODEL FAIL: %s: read %h, expected %h", what, rdata, expected);
  endtask

  // CHECKS
  initial begin
    probe = 1'bx;
    four_state = (probe === 1'bx);

    access(1'b1, 1'b1, 8'h05, 64'hFFFF_0000_AAAA_5555);
    access(1'b1, 1'b1, 8'h06, 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b1, 8'h05, 64'h0000_FFFF_5555_AAAA);
    access(1'b1, 1'b0, 8'h05, 64'h0);
    expect_read(64'h0000_FFFF_5555_AAAA, "overwritten word");

    // registered read: the old output holds until the edge
    ce = 1'b1;
    we = 1'b0;
    addr = 8'h06;
    #0.4;
    if (rdata !== 64'h0000_FFFF_5555_AAAA)
      $fatal(1, "SRAM MODEL FAIL: read data changed before the clock edge");
    expect_read(64'h0123_4567_89AB_CDEF, "registered read");

    // write cycle returns the old word
    access(1'b1, 1'b1, 8'h06, 64'h0000_0000_0000_0001);
    expect_read(64'h0123_4567_89AB_CDEF, "old word on a write cycle");
    access(1'b1, 1'b0, 8'h06, 64'h0);
    expect_read(64'h0000_0000_0000_0001, "second overwrite");

    // disabled cycles neither read nor write
    access(1'b0, 1'b1, 8'h06, 64'hDEAD_BEEF_DEAD_BEEF);
    @(negedge clk);
    if (four_state && !$isunknown(rdata))
      $fatal(1, "SRAM MODEL FAIL: read data %h after a disabled cycle, expected unknown", rdata);
    access(1'b1, 1'b0, 8'h06, 64'h0);
    expect_read(64'h0000_0000_0000_0001, "word kept through a disabled write");
    access(1'b1, 1'b0, 8'h05, 64'h0);
    expect_read(64'h0000_FFFF_5555_AAAA, "neighbouring word kept");

    $display("four-state simulator: %0d", four_state);
    $display("SRAM MODEL PASS");
    $finish;
  end

endmodule
