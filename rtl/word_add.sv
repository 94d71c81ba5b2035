// Adds a signed word step to a word index held as row and bank.
module word_add (
  input  logic [7:0]  row,
  input  logic [2:0]  bank,
  input  logic [11:0] step,      // signed row in 11:3, bank 2:0
  output logic [8:0]  sum_row,   // signed
  output logic [2:0]  sum_bank
);

  logic [3:0] bank_total;
  logic       carry;

  assign bank_total = {1'b0, bank} + {1'b0, step[2:0]};
  assign carry = bank_total >= 4'd7;

  // Taking 7 off a 3-bit total is the same as adding 1 modulo 8
  assign sum_bank = carry ? bank_total[2:0] + 3'd1 : bank_total[2:0];
  assign sum_row = {1'b0, row} + step[11:3] + {8'd0, carry};

endmodule
