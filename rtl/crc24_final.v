module crc24_final (
  input  [191:0] terms,
  output [23:0]  crc
);

  localparam [23:0] POLY = 24'h328B63;

  // remainder of the initial value 0xFFFFFF after 232 zero bits
  function [23:0] seed;
    input unused;
    integer i;
    begin
      seed = 24'hFFFFFF;
      for (i = 0; i < 232; i = i + 1)
        seed = {seed[22:0], 1'b0} ^ (seed[23] ? POLY : 24'd0);
    end
  endfunction

  localparam [23:0] SEED = seed(1'b0);

  assign crc = SEED ^ terms[23:0] ^ terms[47:24] ^ terms[71:48] ^ terms[95:72]
             ^ terms[119:96] ^ terms[143:120] ^ terms[167:144] ^ terms[191:168];

endmodule
