module rx_fifo (
  input              rx_clk,
  input              rx_rst_n,
  input              core_clk,
  input              core_rst_n,
  input              scan_en,

  input              rx_valid,
  input      [255:0] rx_data,
  output reg         rx_pause,
  output reg [15:0]  rx_drops_gray,

  output reg         cmd_valid,
  output reg [255:0] cmd_data,
  input              cmd_credit
);

  wire         rx_flush;
  wire         rx_run;
  wire         rx_clear;
  wire         core_flush;
  wire         core_run;
  wire         core_clear;

  reg  [4:0]   write_count;
  reg  [4:0]   write_gray;
  reg  [4:0]   read_count;
  reg  [4:0]   read_gray;
  wire [4:0]   read_gray_rx;
  wire [4:0]   write_gray_core;
  wire [4095:0] words;

  // flush levels
  domain_flush #(.WIDTH(3), .CLEAR_AT(4)) u_rx_flush (
    .clk           (rx_clk),
    .rst_n         (rx_rst_n),
    .foreign_flush (core_flush),
    .flush         (rx_flush),
    .foreign       (),
    .run           (rx_run),
    .clear         (rx_clear)
  );

  domain_flush #(.WIDTH(3), .CLEAR_AT(4)) u_core_flush (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .foreign_flush (rx_flush),
    .flush         (core_flush),
    .foreign       (),
    .run           (core_run),
    .clear         (core_clear)
  );

  // pointer synchronizers
  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_pointer_sync
      sync_cell u_read_sync (
        .clk (rx_clk),
        .d   (read_gray[i]),
        .q   (read_gray_rx[i])
      );

      sync_cell u_write_sync (
        .clk (core_clk),
        .d   (write_gray[i]),
        .q   (write_gray_core[i])
      );
    end
  endgenerate

  // write side
  wire [4:0] read_count_rx = {read_gray_rx[4],
                              ^read_gray_rx[4:3],
                              ^read_gray_rx[4:2],
                              ^read_gray_rx[4:1],
                              ^read_gray_rx[4:0]};
  wire [4:0] used_rx       = write_count - read_count_rx;
  reg        paused_by_flush;
  wire       write         = rx_valid && rx_run && !paused_by_flush && !used_rx[4];
  wire [4:0] write_next    = write_count + 1'b1;

  always @(posedge rx_clk) begin
    if (rx_clear) begin
      write_count <= 5'd0;
      write_gray  <= 5'd0;
    end else if (write) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  // take a word only if the PHY sampled rx_pause low for it, so that after a
  // flush the first word kept is the first one sent against a low pause
  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      paused_by_flush <= 1'b1;
      rx_pause        <= 1'b1;
    end else begin
      paused_by_flush <= !rx_run;
      rx_pause        <= !rx_run || used_rx >= 5'd9;
    end
  end

  // word store, one gated clock per entry
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_entry
      wire        entry_clk;
      reg [255:0] word;

      clock_gate u_gate (
        .clk         (rx_clk),
        .enable      (write && write_count[3:0] == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        word <= rx_data;

      assign words[i*256 +: 256] = word;
    end
  endgenerate

  // drop counter
  reg  [15:0] drop_count;
  wire [15:0] drop_next = drop_count + 1'b1;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      drop_count    <= 16'd0;
      rx_drops_gray <= 16'd0;
    end else if (rx_valid && !write && !rx_flush) begin
      drop_count    <= drop_next;
      rx_drops_gray <= drop_next ^ (drop_next >> 1);
    end
  end

  // read side
  reg  [3:0] credits;
  wire       empty = read_gray == write_gray_core;
  wire       send  = core_run && !empty && credits != 4'd0;
  wire [4:0] read_next = read_count + 1'b1;

  always @(posedge core_clk) begin
    if (core_clear) begin
      read_count <= 5'd0;
      read_gray  <= 5'd0;
    end else if (send) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      credits <= 4'd8;
    else
      credits <= credits + cmd_credit - send;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      cmd_valid <= 1'b0;
    else
      cmd_valid <= send;
  end

  always @(posedge core_clk) begin
    if (send)
      cmd_data <= words[read_count[3:0]*256 +: 256];
  end

endmodule
