module cmd_queue (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          in_valid,
  input  [255:0] in_word,
  input          out_ready,
  output         out_valid,
  output [255:0] out_word,
  output         out_taken
);

  reg  [2:0]    write_ptr;
  reg  [2:0]    read_ptr;
  reg  [3:0]    count;
  wire [2047:0] stored;

  // every arriving word is written, so the entry enables never wait for out_ready
  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : entry
      wire       gated_clk;
      reg  [255:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (in_valid && write_ptr == e),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        word <= in_word;

      assign stored[256 * e +: 256] = word;
    end
  endgenerate

  // fall through when empty
  reg         empty;
  reg [7:0]   head_select;
  reg [255:0] head_word;
  integer     h;

  wire [2:0] read_next = read_ptr + {2'd0, out_taken};
  wire [3:0] count_next = count + {3'd0, in_valid} - {3'd0, out_taken};

  // the head is picked by a registered one-hot select, off the path from the pointer adder
  always @* begin
    head_word = {256{empty}} & in_word;
    for (h = 0; h < 8; h = h + 1)
      head_word = head_word | {256{head_select[h]}} & stored[256 * h +: 256];
  end

  assign out_valid = in_valid | ~empty;
  assign out_word = head_word;
  assign out_taken = out_valid & out_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      empty <= 1'b1;
      head_select <= 8'd0;
    end else begin
      if (in_valid)
        write_ptr <= write_ptr + 3'd1;
      read_ptr <= read_next;
      count <= count_next;
      empty <= count_next == 4'd0;
      head_select <= count_next == 4'd0 ? 8'd0 : 8'd1 << read_next;
    end
  end

endmodule
