module domain_flush #(
  parameter WIDTH    = 3,
  parameter CLEAR_AT = 4
) (
  input  clk,
  input  rst_n,
  input  foreign_flush,
  output reg flush,
  output foreign,
  output run,
  output clear
);

  reg [WIDTH-1:0] count;
  reg             foreign_held;

  // own reset, stretched by a fixed count
  always @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b1;
      count <= {WIDTH{1'b0}};
    end else if (flush) begin
      count <= count + 1'b1;
      if (&count)
        flush <= 1'b0;
    end
  end

  sync_cell u_foreign_sync (
    .clk (clk),
    .d   (foreign_flush),
    .q   (foreign)
  );

  always @(posedge clk)
    foreign_held <= foreign;

  // clear the own pointers only CLEAR_AT cycles into the flush, once the other
  // side has stopped reading them, because they jump to zero
  assign run   = !flush && !foreign && !foreign_held;
  assign clear = (flush && count >= CLEAR_AT) || foreign_held;

endmodule
