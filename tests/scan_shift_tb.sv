// Scan shift test of the stitched netlist: a pattern goes through every chain and must leave scan_out unchanged.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic               clk = 1'b0;
  logic               ring_clk = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  logic [CHAINS-1:0]  scan_out;
  logic               in_ready;
  logic               out_valid;
  logic [127:0]       out_data;
  logic               out_first;
  logic               out_last;
  logic [5:0]         out_exp;
  logic [8:0]         out_rb;
  logic [1:0]         out_tag;
  logic               ring_out_valid;
  logic               ring_out_write;
  logic               ring_out_ack;
  logic [15:0]        ring_out_addr;
  logic [31:0]        ring_out_data;

  // Shift mode: resets released, test mode and scan enable high, functional inputs low
  dft_precoder dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (128'd0),
    .in_first       (1'b0),
    .in_last        (1'b0),
    .in_rb          (9'd0),
    .in_tag         (2'd0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_data       (out_data),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_exp        (out_exp),
    .out_rb         (out_rb),
    .out_tag        (out_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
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
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERN
  // Each chain carries its own random sequence in blocks of 32 equal bits.
  // Long blocks keep the logic behind the flops quiet: with a new random bit
  // on every edge, Icarus needs about half a second an edge on this netlist.
  function automatic logic pattern_bit(input int chain, input int index);
    logic [31:0] value;
    value = (index / 32) * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h1234567;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // CHAIN LENGTHS
  int length [CHAINS];
  int invert [CHAINS];
  int longest = 0;
  int flops = 0;

  initial begin
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no inversion for chain %0d", chain);
        $finish;
      end
      invert[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end
  end

  // SHIFT
  // Every chain is loaded twice over, so the whole pattern passes each flop.
  int errors [CHAINS];
  int checked [CHAINS];
  int total_errors = 0;
  int total_checked = 0;
  int edges;
  logic expected;

  initial begin
    #1;
    edges = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end

    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_index - 1);
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      ring_clk = 1'b0;

      // after edge e the last flop holds the bit applied before edge e - length + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          expected = pattern_bit(chain, edge_index - length[chain]) ^ (invert[chain] != 0);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("SCAN SHIFT FAIL: chain %0d after edge %0d gives %b, expected %b", chain, edge_index,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
      total_checked += checked[chain];
    end
    if (total_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, longest %0d, %0d bits shifted out as shifted in",
               CHAINS, flops, longest, total_checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong over %0d chains, %0d flops", total_errors, total_checked,
               CHAINS, flops);
    end
    $finish;
  end

endmodule
