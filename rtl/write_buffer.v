module write_buffer (
  input          clk,

  input          write_enable,
  input  [5:0]   write_slot,
  input  [127:0] write_data,

  input          forward_read,
  input  [5:0]   forward_slot,
  input          queue_read,
  input  [5:0]   queue_slot,
  output [127:0] read_data
);

  wire       read_enable = forward_read | queue_read;
  wire [5:0] read_slot = forward_read ? forward_slot : queue_slot;

  ram_2p_64x64 u_low (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_slot),
    .wdata (write_data[63:0]),
    .ren   (read_enable),
    .raddr (read_slot),
    .rdata (read_data[63:0])
  );

  ram_2p_64x64 u_high (
    .clk   (clk),
    .wen   (write_enable),
    .waddr (write_slot),
    .wdata (write_data[127:64]),
    .ren   (read_enable),
    .raddr (read_slot),
    .rdata (read_data[127:64])
  );

endmodule
