module saturating_adder (
  input  logic [15:0] augend,
  input  logic [15:0] addend,
  input  logic        subtract,
  output logic [15:0] result
);

  logic [16:0] total;

  // one adder, the subtrahend inverted with a carry in
  assign total = {augend[15], augend} + ({addend[15], addend} ^ {17{subtract}}) + 17'(subtract);

  // clamp to -32768 and +32767
  assign result = (total[16] == total[15]) ? total[15:0] : {total[16], {15{~total[16]}}};

endmodule
