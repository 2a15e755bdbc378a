module ext_queue (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              push,
  input              push_write,
  input      [31:0]  push_addr,
  input      [15:0]  push_be,
  input      [5:0]   push_slot,
  input      [6:0]   push_id,
  output             full,

  input              forward_read,
  output             read_enable,
  output     [5:0]   read_slot,
  input      [127:0] read_data,

  input              mem_credit,
  output reg         mreq_valid,
  output reg         mreq_write,
  output reg [31:0]  mreq_addr,
  output reg [15:0]  mreq_be,
  output reg [127:0] mreq_wdata,
  output reg [6:0]   mreq_id,

  output             free_valid,
  output     [5:0]   free_slot
);

  localparam DEPTH = 48;

  reg  [5:0]          write_ptr;
  reg  [5:0]          read_ptr;
  reg  [5:0]          count;
  reg  [2:0]          credits;
  reg  [5:0]          sent_ptr;
  reg                 sent;
  reg                 sent_write;
  wire [62*DEPTH-1:0] stored;

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : entry
      wire        gated_clk;
      reg  [61:0] fields;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push && write_ptr == e),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk)
        fields <= {push_write, push_slot, push_id, push_be, push_addr};

      assign stored[62 * e +: 62] = fields;
    end
  endgenerate

  // head and request selects, one and-or term per entry
  reg  [6:0]  head_fields;
  reg  [61:0] sent_fields;
  integer     i;

  always @* begin
    head_fields = 7'd0;
    sent_fields = 62'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (read_ptr == i[5:0])
        head_fields = head_fields | {stored[62 * i + 61], stored[62 * i + 55 +: 6]};
      if (sent_ptr == i[5:0])
        sent_fields = sent_fields | stored[62 * i +: 62];
    end
  end

  wire head_write = head_fields[6];

  assign full = count == DEPTH;
  assign read_slot = head_fields[5:0];

  // a returned credit is used in the cycle it arrives, which takes one cycle off the loop through mem_slice
  wire credit_open = credits != 3'd0 || mem_credit;

  // the forwarded read owns the buffer read port in its issue cycle
  wire send = count != 6'd0 && credit_open && !(head_write && forward_read);

  assign read_enable = send & head_write;
  assign free_valid = read_enable;
  assign free_slot = read_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 6'd0;
      read_ptr <= 6'd0;
      count <= 6'd0;
      credits <= 3'd4;
      sent <= 1'b0;
    end else begin
      if (push)
        write_ptr <= write_ptr == DEPTH - 1 ? 6'd0 : write_ptr + 6'd1;
      if (send)
        read_ptr <= read_ptr == DEPTH - 1 ? 6'd0 : read_ptr + 6'd1;
      count <= count + {5'd0, push} - {5'd0, send};
      credits <= credits + {2'd0, mem_credit} - {2'd0, send};
      sent <= send;
    end
  end

  always @(posedge clk) begin
    sent_ptr <= read_ptr;
    sent_write <= read_enable;
  end

  // request register, one edge after the send so the buffer data lines up
  always @(posedge clk) begin
    if (!rst_n)
      mreq_valid <= 1'b0;
    else
      mreq_valid <= sent;
  end

  always @(posedge clk) begin
    mreq_write <= sent_fields[61];
    mreq_id <= sent_fields[54:48];
    mreq_be <= sent_fields[47:32];
    mreq_addr <= sent_fields[31:0];
  end

  wire data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (sent_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk)
    mreq_wdata <= read_data;

endmodule
