module reg_port (
  input             mgmt_clk,
  input             mgmt_rst_n,
  input             mgmt_rst_async_n,

  input             reg_req,
  input             reg_write,
  input      [7:0]  reg_addr,
  input      [31:0] reg_wdata,
  output            reg_ack,
  output reg [31:0] reg_rdata,
  output reg        reg_error,

  output reg        csr_toggle,
  output reg        csr_write,
  output reg [7:0]  csr_addr,
  output reg [31:11] csr_wdata,
  input             csr_ack_toggle,
  input      [31:0] csr_rdata,
  input             csr_error,

  output            mgmt_flush,
  input             csr_flush
);

  wire run;
  wire clear;
  wire core_flush_seen;
  wire ack_seen;
  reg  busy;
  reg  ack;
  reg  wait_low;

  domain_flush #(.WIDTH(3), .CLEAR_AT(4)) u_flush (
    .clk           (mgmt_clk),
    .rst_n         (mgmt_rst_n),
    .foreign_flush (csr_flush),
    .flush         (mgmt_flush),
    .foreign       (core_flush_seen),
    .run           (run),
    .clear         (clear)
  );

  sync_cell u_ack_sync (
    .clk (mgmt_clk),
    .d   (csr_ack_toggle),
    .q   (ack_seen)
  );

  wire start = run && reg_req && !busy && !wait_low;
  wire done  = run && busy && ack_seen == csr_toggle;
  wire abort = busy && core_flush_seen;

  // request toggle and held fields
  always @(posedge mgmt_clk) begin
    if (clear)
      csr_toggle <= 1'b0;
    else if (start)
      csr_toggle <= !csr_toggle;
  end

  always @(posedge mgmt_clk) begin
    if (start) begin
      csr_write <= reg_write;
      csr_addr  <= reg_addr;
      csr_wdata <= reg_wdata[31:11];
    end
  end

  // access state
  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      busy <= 1'b0;
      ack  <= 1'b0;
    end else begin
      busy <= start || (busy && !done && !abort);
      ack  <= done || abort;
    end
  end

  // the requester shares the mgmt reset, so a request high after the reset is a new one
  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n || !reg_req)
      wait_low <= 1'b0;
    else if (done || abort)
      wait_low <= 1'b1;
  end

  // acknowledge
  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n) begin
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end else if (done) begin
      reg_rdata <= csr_rdata;
      reg_error <= csr_error;
    end else if (abort) begin
      reg_rdata <= 32'd0;
      reg_error <= 1'b1;
    end
  end

  assign reg_ack = ack && mgmt_rst_async_n;

endmodule
