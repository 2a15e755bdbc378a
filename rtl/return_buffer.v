module return_buffer (
  input              clk,
  input              rst_n,
  input              scan_en,
  input              data_valid,
  input      [127:0] data_word,
  input      [6:0]   data_rob,
  input              slot_due,
  output reg         ret_valid,
  output reg [127:0] ret_data,
  output reg [6:0]   ret_rob
);

  reg  [4:0]    write_ptr;
  reg  [4:0]    read_ptr;
  reg  [134:0]  stored_head;
  wire [2159:0] entries;
  wire [134:0]  data_entry;
  wire [134:0]  oldest;
  wire          empty;
  wire          sent;
  wire          push;
  wire          pop;
  wire          output_gated_clk;
  integer       k;

  assign data_entry = {data_word, data_rob};
  assign empty = write_ptr == read_ptr;

  // on-time data skips the buffer when nothing older waits
  assign sent = slot_due && (data_valid || !empty);
  assign pop = slot_due && !empty;
  assign push = data_valid && !(slot_due && empty);
  assign oldest = empty ? data_entry : stored_head;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      ret_valid <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 5'd1;
      if (pop)
        read_ptr <= read_ptr + 5'd1;
      ret_valid <= sent;
    end
  end

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : slot
      wire          gated_clk;
      reg  [134:0]  value;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_ptr[3:0] == i),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        value <= data_entry;

      assign entries[135 * i +: 135] = value;
    end
  endgenerate

  always @* begin
    stored_head = 135'd0;
    for (k = 0; k < 16; k = k + 1)
      stored_head = stored_head | (entries[135 * k +: 135] & {135{read_ptr[3:0] == k[3:0]}});
  end

  // return output register
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (sent),
    .test_enable (scan_en),
    .gated_clk   (output_gated_clk)
  );

  always @(posedge output_gated_clk) begin
    ret_data <= oldest[134:7];
    ret_rob <= oldest[6:0];
  end

endmodule
