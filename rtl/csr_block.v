module csr_block (
  input             core_clk,
  input             core_rst_n,

  input             csr_toggle,
  input             csr_write,
  input      [7:0]  csr_addr,
  input      [31:11] csr_wdata,
  output reg        csr_ack_toggle,
  output reg [31:0] csr_rdata,
  output reg        csr_error,

  input             mgmt_flush,
  output            csr_flush,

  input             cmd_error,
  input             rsp_discard,
  input             mem_error,
  input      [15:0] rx_drops_gray,
  output reg [20:0] window_base
);

  wire run;
  wire clear;
  wire request_seen;

  // hold the core flush for 128 cycles and clear the toggle after 64, so that
  // the mgmt side, three of its cycles behind, has stopped first
  domain_flush #(.WIDTH(7), .CLEAR_AT(64)) u_flush (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .foreign_flush (mgmt_flush),
    .flush         (csr_flush),
    .foreign       (),
    .run           (run),
    .clear         (clear)
  );

  sync_cell u_request_sync (
    .clk (core_clk),
    .d   (csr_toggle),
    .q   (request_seen)
  );

  // access decode
  wire       access    = run && request_seen != csr_ack_toggle;
  wire       mapped    = csr_addr[1:0] == 2'd0 && csr_addr[7:2] <= 6'd5;
  wire [5:0] index     = csr_addr[7:2];
  wire       write_any = access && csr_write && csr_addr[1:0] == 2'd0;

  // counters
  reg  [31:0] cmd_errors;
  reg  [31:0] rsp_discards;
  reg  [31:0] mem_errors;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      cmd_errors <= 32'd0;
    else if (write_any && index == 6'd2)
      cmd_errors <= {31'd0, cmd_error};
    else if (cmd_error && !(&cmd_errors))
      cmd_errors <= cmd_errors + 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      rsp_discards <= 32'd0;
    else if (write_any && index == 6'd4)
      rsp_discards <= {31'd0, rsp_discard};
    else if (rsp_discard && !(&rsp_discards))
      rsp_discards <= rsp_discards + 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      mem_errors <= 32'd0;
    else if (write_any && index == 6'd5)
      mem_errors <= {31'd0, mem_error};
    else if (mem_error && !(&mem_errors))
      mem_errors <= mem_errors + 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n)
      window_base <= 21'd0;
    else if (write_any && index == 6'd1)
      window_base <= csr_wdata[31:11];
  end

  // rx drop count
  wire [15:0] drops_seen;
  wire [15:0] drops_binary;
  reg  [15:0] drops_last;
  reg  [15:0] rx_drops;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_drops
      sync_cell u_drops_sync (
        .clk (core_clk),
        .d   (rx_drops_gray[i]),
        .q   (drops_seen[i])
      );

      assign drops_binary[i] = ^drops_seen[15:i];
    end
  endgenerate

  // take a value only when two samples agree, because an rx reset moves every
  // bit at once
  always @(posedge core_clk)
    drops_last <= drops_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      rx_drops <= 16'd0;
    else if (drops_seen == drops_last)
      rx_drops <= drops_binary;
  end

  // read data and acknowledge
  reg [31:0] read_value;

  always @(*) begin
    case (index)
      6'd0:    read_value = 32'h4C41_4201;
      6'd1:    read_value = {window_base, 11'd0};
      6'd2:    read_value = cmd_errors;
      6'd3:    read_value = {16'd0, rx_drops};
      6'd4:    read_value = rsp_discards;
      6'd5:    read_value = mem_errors;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge core_clk) begin
    if (access) begin
      csr_rdata <= csr_write || !mapped ? 32'd0 : read_value;
      csr_error <= !mapped;
    end
  end

  always @(posedge core_clk) begin
    if (clear)
      csr_ack_toggle <= 1'b0;
    else if (access)
      csr_ack_toggle <= !csr_ack_toggle;
  end

endmodule
