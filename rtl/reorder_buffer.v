module reorder_buffer (
  input              core_clk,
  input              rst_n,

  input              alloc_valid,
  input      [6:0]   alloc_rob,
  input      [11:0]  alloc_tag,
  input      [3:0]   alloc_op,
  input      [1:0]   alloc_status,
  input              alloc_done,
  input              alloc_ext,

  input              ret_valid,
  input      [127:0] ret_data,
  input      [6:0]   ret_rob,

  input              ersp_valid,
  input      [6:0]   ersp_id,
  input      [127:0] ersp_data,
  input              ersp_error,
  output             ersp_ready,

  input              tx_ready,
  output reg         head_valid,
  output reg [3:0]   head_op,
  output reg [11:0]  head_tag,
  output reg [7:0]   head_status,
  output reg [127:0] head_data,
  output             rob_credit,
  output reg         rsp_discard,
  output reg         mem_error
);

  reg  [127:0] done;
  reg  [127:0] ext_wait;
  reg  [127:0] ext_error;
  reg  [7:0]   head_ptr;
  reg  [7:0]   head_ptr_next;
  reg  [7:0]   tail_ptr;
  reg          tag_valid;
  reg          data_valid;

  wire         ret_hit;
  wire         drain;
  wire [7:0]   read_ptr;
  wire         read_allocated;
  wire         read_done;
  wire         data_read;

  wire         ersp_take;
  wire         ersp_waiting;
  wire         ersp_accept;
  wire         data_write;
  wire [6:0]   data_waddr;
  wire [127:0] data_wdata;
  wire [63:0]  tag_rdata;
  wire [127:0] data_rdata;
  wire         head_error;
  integer      i;
  integer      j;
  integer      k;

  // completion and external response intake
  assign ersp_ready = rst_n && !ret_valid;
  assign ersp_take = ersp_valid && ersp_ready;
  assign ersp_waiting = ext_wait[ersp_id];
  assign ersp_accept = ersp_take && ersp_waiting;

  assign data_write = ret_valid || ersp_accept;
  assign data_waddr = ret_valid ? ret_rob : ersp_id;
  assign data_wdata = ret_valid ? ret_data : ersp_data;

  always @(posedge core_clk) begin
    for (i = 0; i < 128; i = i + 1)
      if (alloc_valid && alloc_rob == i[6:0])
        done[i] <= alloc_done;
      else if (data_write && data_waddr == i[6:0])
        done[i] <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      ext_wait <= 128'd0;
    end else begin
      for (j = 0; j < 128; j = j + 1)
        if (alloc_valid && alloc_rob == j[6:0])
          ext_wait[j] <= alloc_ext;
        else if (ersp_accept && ersp_id == j[6:0])
          ext_wait[j] <= 1'b0;
    end
  end

  always @(posedge core_clk) begin
    for (k = 0; k < 128; k = k + 1)
      if (alloc_valid && alloc_rob == k[6:0])
        ext_error[k] <= 1'b0;
      else if (ersp_accept && ersp_id == k[6:0])
        ext_error[k] <= ersp_error;
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rsp_discard <= 1'b0;
      mem_error <= 1'b0;
    end else begin
      rsp_discard <= ersp_take && !ersp_waiting;
      mem_error <= ersp_accept && ersp_error;
    end
  end

  // head selection
  // both rams read the entry that heads the buffer after this edge, to drain back to back
  assign ret_hit = ret_valid && ret_rob == head_ptr[6:0];
  assign drain = tag_valid && tx_ready && (data_valid || ret_hit);
  assign read_ptr = drain ? head_ptr_next : head_ptr;
  assign read_allocated = drain ? head_ptr_next != tail_ptr : head_ptr != tail_ptr;
  assign read_done = drain ? done[head_ptr_next[6:0]] : done[head_ptr[6:0]];
  assign data_read = read_allocated && read_done;

  // a read at the edge of the entry's own write returns old data, and the flags take their values from before that edge
  always @(posedge core_clk) begin
    if (!rst_n) begin
      head_ptr <= 8'd0;
      head_ptr_next <= 8'd1;
      tail_ptr <= 8'd0;
      tag_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (drain) begin
        head_ptr <= head_ptr_next;
        head_ptr_next <= head_ptr_next + 8'd1;
      end
      if (alloc_valid)
        tail_ptr <= tail_ptr + 8'd1;
      tag_valid <= read_allocated;
      data_valid <= data_read;
    end
  end

  ram_2p_128x64 u_tag_ram (
    .clk   (core_clk),
    .wen   (alloc_valid),
    .waddr (alloc_rob),
    .wdata ({40'd0, alloc_tag, alloc_op, 6'd0, alloc_status}),
    .ren   (read_allocated),
    .raddr (read_ptr[6:0]),
    .rdata (tag_rdata)
  );

  ram_2p_128x64 u_data_low_ram (
    .clk   (core_clk),
    .wen   (data_write),
    .waddr (data_waddr),
    .wdata (data_wdata[63:0]),
    .ren   (read_allocated),
    .raddr (read_ptr[6:0]),
    .rdata (data_rdata[63:0])
  );

  ram_2p_128x64 u_data_high_ram (
    .clk   (core_clk),
    .wen   (data_write),
    .waddr (data_waddr),
    .wdata (data_wdata[127:64]),
    .ren   (read_allocated),
    .raddr (read_ptr[6:0]),
    .rdata (data_rdata[127:64])
  );

  // encoder input register
  assign head_error = ext_error[head_ptr[6:0]];
  assign rob_credit = head_valid;

  always @(posedge core_clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else
      head_valid <= drain;
  end

  always @(posedge core_clk) begin
    if (drain) begin
      head_tag <= tag_rdata[23:12];
      head_op <= head_error ? 4'hF : tag_rdata[11:8];
      head_status <= head_error ? 8'h03 : {6'd0, tag_rdata[1:0]};
      head_data <= ret_hit ? ret_data : data_rdata;
    end
  end

endmodule
