module bank_slice (
  input          core_clk,
  input          rst_n,
  input          scan_en,
  input          scan_in,
  output         scan_out,
  input          req_valid,
  input          req_write,
  input  [8:0]   req_row,
  input  [15:0]  req_be,
  input  [127:0] req_wdata,
  input  [6:0]   req_rob,
  input  [5:0]   req_slot,
  input          slot_mine,
  output         ret_valid,
  output [127:0] ret_data,
  output [6:0]   ret_rob,
  output reg     credit,
  output reg     free_valid,
  output reg [5:0] free_slot
);

  reg          local_rst_n;
  reg          in_valid;
  reg          in_write;
  reg  [8:0]   in_row;
  reg  [15:0]  in_be;
  reg  [127:0] in_wdata;
  reg  [6:0]   in_rob;
  reg  [5:0]   in_slot;
  reg          in_mine;

  wire [6:0]   in_index;
  wire [160:0] in_entry;
  wire         head_valid;
  wire [160:0] head_entry;
  wire         head_write;
  wire [8:0]   head_row;
  wire [15:0]  head_be;
  wire [127:0] head_wdata;
  wire [6:0]   head_index;

  reg          merge_pending;
  wire         start;
  wire         read_start;
  wire         full_write;
  wire         merge_read;
  wire         sram_write;
  wire         sram_enable;
  wire         head_done;
  wire [255:0] ram_rdata;
  wire [127:0] stored_row;
  reg  [127:0] write_data;

  reg          sram_read;
  reg  [6:0]   sram_rob;
  reg          sram_half;
  reg          sram_mine;
  reg          data_valid;
  reg  [127:0] data_word;
  reg  [6:0]   data_rob;
  reg          data_mine;
  wire         data_gated_clk;

  reg  [4:0]   credit_backlog;
  wire [4:0]   credit_total;
  integer      b;

  assign scan_out = 1'b0;

  // port registers
  always @(posedge core_clk) begin
    local_rst_n <= rst_n;
    in_valid <= req_valid;
    in_write <= req_write;
    in_row <= req_row;
    in_be <= req_be;
    in_wdata <= req_wdata;
    in_rob <= req_rob;
    in_slot <= req_slot;
    in_mine <= slot_mine;
  end

  // reads keep their reorder index, writes their hazard slot
  assign in_index = in_write ? {1'b0, in_slot} : in_rob;
  assign in_entry = {in_write, in_row, in_be, in_wdata, in_index};

  bank_queue u_queue (
    .clk        (core_clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid && local_rst_n),
    .in_entry   (in_entry),
    .pop        (head_done),
    .head_valid (head_valid),
    .head_entry (head_entry)
  );

  assign head_write = head_entry[160];
  assign head_row = head_entry[159:151];
  assign head_be = head_entry[150:135];
  assign head_wdata = head_entry[134:7];
  assign head_index = head_entry[6:0];

  // sram operation of this cycle
  assign start = head_valid && !merge_pending;
  assign read_start = start && !head_write;
  assign full_write = start && head_write && (&head_be);
  assign merge_read = start && head_write && !(&head_be);
  assign sram_write = full_write || merge_pending;
  assign sram_enable = start || merge_pending;
  assign head_done = read_start || sram_write;

  // partial write merge
  // a partial write stays at the head through its read and its write-back, which takes the row straight from the macros
  assign stored_row = head_row[8] ? ram_rdata[255:128] : ram_rdata[127:0];

  always @* begin
    for (b = 0; b < 16; b = b + 1)
      if (merge_pending && !head_be[b])
        write_data[8 * b +: 8] = stored_row[8 * b +: 8];
      else
        write_data[8 * b +: 8] = head_wdata[8 * b +: 8];
  end

  // row[8] selects the deep half, each half two macros wide
  genvar h;
  genvar w;
  generate
    for (h = 0; h < 2; h = h + 1) begin : half
      for (w = 0; w < 2; w = w + 1) begin : lane
        ram_sp_256x64 u_ram (
          .clk   (core_clk),
          .ce    (sram_enable && head_row[8] == h),
          .we    (sram_write),
          .addr  (head_row[7:0]),
          .wdata (write_data[64 * w +: 64]),
          .rdata (ram_rdata[128 * h + 64 * w +: 64])
        );
      end
    end
  endgenerate

  // read pipeline and slot ownership delay
  always @(posedge core_clk) begin
    if (!local_rst_n) begin
      merge_pending <= 1'b0;
      sram_read <= 1'b0;
      sram_mine <= 1'b0;
      data_valid <= 1'b0;
      data_mine <= 1'b0;
    end else begin
      merge_pending <= merge_read;
      sram_read <= read_start;
      sram_mine <= in_mine;
      data_valid <= sram_read;
      data_mine <= sram_mine;
    end
  end

  always @(posedge core_clk) begin
    sram_rob <= head_index;
    sram_half <= head_row[8];
  end

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (sram_read),
    .test_enable (scan_en),
    .gated_clk   (data_gated_clk)
  );

  always @(posedge data_gated_clk) begin
    data_word <= sram_half ? ram_rdata[255:128] : ram_rdata[127:0];
    data_rob <= sram_rob;
  end

  return_buffer u_return (
    .clk        (core_clk),
    .rst_n      (local_rst_n),
    .scan_en    (scan_en),
    .data_valid (data_valid),
    .data_word  (data_word),
    .data_rob   (data_rob),
    .slot_due   (data_mine),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_rob    (ret_rob)
  );

  // write frees and credits
  // credits follow ret_valid and free_valid by one cycle, and a cycle with both leaves one credit in the backlog
  assign credit_total = credit_backlog + {4'd0, ret_valid} + {4'd0, free_valid};

  always @(posedge core_clk) begin
    if (!local_rst_n) begin
      free_valid <= 1'b0;
      credit <= 1'b0;
      credit_backlog <= 5'd0;
    end else begin
      free_valid <= sram_write;
      credit <= credit_total != 5'd0;
      if (credit_total != 5'd0)
        credit_backlog <= credit_total - 5'd1;
    end
  end

  always @(posedge core_clk)
    free_slot <= head_index[5:0];

endmodule
