module tx_fifo (
  input              core_clk,
  input              core_rst_n,
  input              tx_clk,
  input              tx_rst_n,
  input              scan_en,

  input              rsp_valid,
  input      [255:0] rsp_data,
  output reg         tx_ready,

  output reg         tx_valid,
  output reg [255:0] tx_data
);

  wire         core_flush;
  wire         core_run;
  wire         core_clear;
  wire         tx_flush;
  wire         tx_run;
  wire         tx_clear;

  reg  [4:0]   write_count;
  reg  [4:0]   write_gray;
  reg  [4:0]   read_count;
  reg  [4:0]   read_gray;
  wire [4:0]   read_gray_core;
  wire [4:0]   write_gray_tx;
  wire [4095:0] words;

  // flush levels
  domain_flush #(.WIDTH(3), .CLEAR_AT(4)) u_core_flush (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .foreign_flush (tx_flush),
    .flush         (core_flush),
    .foreign       (),
    .run           (core_run),
    .clear         (core_clear)
  );

  domain_flush #(.WIDTH(3), .CLEAR_AT(4)) u_tx_flush (
    .clk           (tx_clk),
    .rst_n         (tx_rst_n),
    .foreign_flush (core_flush),
    .flush         (tx_flush),
    .foreign       (),
    .run           (tx_run),
    .clear         (tx_clear)
  );

  // pointer synchronizers
  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_pointer_sync
      sync_cell u_read_sync (
        .clk (core_clk),
        .d   (read_gray[i]),
        .q   (read_gray_core[i])
      );

      sync_cell u_write_sync (
        .clk (tx_clk),
        .d   (write_gray[i]),
        .q   (write_gray_tx[i])
      );
    end
  endgenerate

  // write side
  wire [4:0] read_count_core = {read_gray_core[4],
                                ^read_gray_core[4:3],
                                ^read_gray_core[4:2],
                                ^read_gray_core[4:1],
                                ^read_gray_core[4:0]};
  wire [4:0] used_core  = write_count - read_count_core;
  wire       write      = rsp_valid && core_run && !used_core[4];
  wire [4:0] write_next = write_count + 1'b1;
  wire [4:0] used_after = used_core + write;

  always @(posedge core_clk) begin
    if (core_clear) begin
      write_count <= 5'd0;
      write_gray  <= 5'd0;
    end else if (write) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  // the reorder buffer may still send two responses after it sees tx_ready low
  always @(posedge core_clk) begin
    if (!core_rst_n)
      tx_ready <= 1'b0;
    else
      tx_ready <= core_run && used_after <= 5'd13;
  end

  // word store, one gated clock per entry
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [255:0] word;

      clock_gate u_gate (
        .clk         (core_clk),
        .enable      (write && write_count[3:0] == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        word <= rsp_data;

      assign words[i*256 +: 256] = word;
    end
  endgenerate

  // read side
  wire       empty     = read_gray == write_gray_tx;
  wire       send      = tx_run && !empty;
  wire [4:0] read_next = read_count + 1'b1;

  always @(posedge tx_clk) begin
    if (tx_clear) begin
      read_count <= 5'd0;
      read_gray  <= 5'd0;
    end else if (send) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  always @(posedge tx_clk) begin
    if (!tx_rst_n)
      tx_valid <= 1'b0;
    else
      tx_valid <= send;
  end

  always @(posedge tx_clk) begin
    if (send)
      tx_data <= words[read_count[3:0]*256 +: 256];
  end

endmodule
