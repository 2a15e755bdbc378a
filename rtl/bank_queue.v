module bank_queue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  input  [160:0] in_entry,
  input          pop,
  output         head_valid,
  output [160:0] head_entry
);

  reg  [4:0]    write_ptr;
  reg  [4:0]    read_ptr;
  reg  [160:0]  stored_head;
  wire [2575:0] entries;
  wire          empty;
  wire          push;
  integer       k;

  assign empty = write_ptr == read_ptr;

  // an empty queue passes the input register straight through
  assign head_valid = in_valid || !empty;
  assign head_entry = empty ? in_entry : stored_head;
  assign push = in_valid && !(empty && pop);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 5'd1;
      if (pop && !empty)
        read_ptr <= read_ptr + 5'd1;
    end
  end

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : slot
      wire          gated_clk;
      reg  [160:0]  value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_ptr[3:0] == i),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        value <= in_entry;

      assign entries[161 * i +: 161] = value;
    end
  endgenerate

  always @* begin
    stored_head = 161'd0;
    for (k = 0; k < 16; k = k + 1)
      stored_head = stored_head | (entries[161 * k +: 161] & {161{read_ptr[3:0] == k[3:0]}});
  end

endmodule
