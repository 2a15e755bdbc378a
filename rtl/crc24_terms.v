module crc24_terms (
  input  [231:0] data,
  output [191:0] terms
);

  localparam [23:0] POLY = 24'h328B63;

  // remainder left by a single one at data[i] with all other bits zero
  function [5567:0] columns;
    input unused;
    integer i;
    reg [23:0] remainder;
    begin
      remainder = POLY;
      for (i = 0; i < 232; i = i + 1) begin
        columns[24 * i +: 24] = remainder;
        remainder = {remainder[22:0], 1'b0} ^ (remainder[23] ? POLY : 24'd0);
      end
    end
  endfunction

  localparam [5567:0] COLUMNS = columns(1'b0);

  function [28:0] mask;
    input integer part;
    input integer position;
    integer i;
    begin
      for (i = 0; i < 29; i = i + 1)
        mask[i] = COLUMNS[24 * (29 * part + i) + position];
    end
  endfunction

  // eight groups of 29 data bits, one balanced xor per remainder bit
  genvar k;
  genvar j;
  generate
    for (k = 0; k < 8; k = k + 1) begin : part
      for (j = 0; j < 24; j = j + 1) begin : position
        localparam [28:0] MASK = mask(k, j);
        assign terms[24 * k + j] = ^(data[29 * k +: 29] & MASK);
      end
    end
  endgenerate

endmodule
