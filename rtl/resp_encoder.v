module resp_encoder (
  input          core_clk,
  input          rst_n,
  input          head_valid,
  input  [3:0]   head_op,
  input  [11:0]  head_tag,
  input  [7:0]   head_status,
  input  [127:0] head_data,
  output reg     rsp_valid,
  output [255:0] rsp_data
);

  wire [127:0] read_data;
  wire [231:0] covered;
  wire [191:0] terms;
  wire [23:0]  crc;

  reg  [3:0]   rsp_op;
  reg  [11:0]  rsp_tag;
  reg  [7:0]   rsp_status;
  reg  [127:0] rsp_read_data;
  reg  [23:0]  rsp_crc;

  // write and error responses carry zero data
  assign read_data = head_op == 4'h1 ? head_data : 128'd0;
  assign covered = {head_op, head_tag, head_status, 40'd0, read_data, 40'd0};

  crc24_terms u_terms (
    .data  (covered),
    .terms (terms)
  );

  crc24_final u_final (
    .terms (terms),
    .crc   (crc)
  );

  always @(posedge core_clk) begin
    if (!rst_n)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= head_valid;
  end

  always @(posedge core_clk) begin
    rsp_op <= head_op;
    rsp_tag <= head_tag;
    rsp_status <= head_status;
    rsp_read_data <= read_data;
    rsp_crc <= crc;
  end

  assign rsp_data = {rsp_op, rsp_tag, rsp_status, 40'd0, rsp_read_data, 40'd0, rsp_crc};

endmodule
