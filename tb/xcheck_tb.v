`timescale 1ns/1ps

module xcheck_tb;

  reg core_clk = 1'b0;
  reg rx_clk = 1'b0;
  reg tx_clk = 1'b0;
  reg mgmt_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg rx_rst_n = 1'b0;
  reg tx_rst_n = 1'b0;
  reg mgmt_rst_n = 1'b0;

  wire         mem_req_valid;
  wire         mem_req_write;
  wire [31:0]  mem_req_addr;
  wire [15:0]  mem_req_be;
  wire [127:0] mem_req_wdata;
  wire [6:0]   mem_req_id;
  wire         mem_rsp_ready;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;
  wire [8:0]   scan_out;

  always #0.5555 core_clk = !core_clk;
  always #0.571 rx_clk = !rx_clk;
  always #0.571 tx_clk = !tx_clk;
  always #5 mgmt_clk = !mgmt_clk;

  lab_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .mgmt_clk      (mgmt_clk),
    .mgmt_rst_n    (mgmt_rst_n),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (1'b1),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_be    (mem_req_be),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_id    (mem_req_id),
    .mem_rsp_valid (1'b0),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (7'd0),
    .mem_rsp_rdata (128'd0),
    .mem_rsp_error (1'b0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // handshakes must be known at every core edge after release, payloads only while valid
  reg     checking = 1'b0;
  integer samples = 0;
  integer errors = 0;

  task expect_known(input [8*24-1:0] name, input unknown);
    begin
      if (unknown) begin
        if (errors < 20)
          $display("xcheck: %0s unknown at %0t ps", name, $time);
        errors = errors + 1;
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      samples = samples + 1;
      expect_known("mem_req_valid", ^mem_req_valid === 1'bx);
      expect_known("mem_rsp_ready", ^mem_rsp_ready === 1'bx);
      expect_known("reg_ack", ^reg_ack === 1'bx);
      expect_known("reg_error", ^reg_error === 1'bx);
      expect_known("u_rx_phy/rx_pause", ^dut.u_rx_phy.rx_pause === 1'bx);
      expect_known("u_tx_phy/tx_valid", ^dut.u_tx_phy.tx_valid === 1'bx);
      if (mem_req_valid === 1'b1)
        expect_known("mem_req payload", ^{mem_req_write, mem_req_addr, mem_req_be, mem_req_wdata, mem_req_id} === 1'bx);
      if (reg_ack === 1'b1)
        expect_known("reg_rdata", ^reg_rdata === 1'bx);
      if (dut.u_tx_phy.tx_valid === 1'b1)
        expect_known("u_tx_phy/tx_data", ^dut.u_tx_phy.tx_data === 1'bx);
    end
  end

  // resets held over ten mgmt cycles, released apart and off every clock edge
  initial begin
    #100.3;
    core_rst_n = 1'b1;
    #3.7;
    rx_rst_n = 1'b1;
    #2.9;
    tx_rst_n = 1'b1;
    #4.1;
    mgmt_rst_n = 1'b1;
    checking = 1'b1;

    repeat (150) @(posedge mgmt_clk);

    if (samples == 0)
      $display("XCHECK FAIL: no samples taken");
    else if (errors != 0)
      $display("XCHECK FAIL: %0d unknown samples in %0d core cycles", errors, samples);
    else
      $display("XCHECK PASS: %0d core cycles after reset, every handshake known", samples);
    $finish;
  end

endmodule
