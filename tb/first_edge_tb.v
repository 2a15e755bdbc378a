`timescale 1ns/1ps

module first_edge_tb;

  reg core_clk = 1'b0;
  reg rx_clk   = 1'b0;
  reg tx_clk   = 1'b0;
  reg mgmt_clk = 1'b0;

  always #0.5  core_clk = !core_clk;
  always #0.65 rx_clk   = !rx_clk;
  always #0.6  tx_clk   = !tx_clk;
  always #5    mgmt_clk = !mgmt_clk;

  // synchronized resets, one set for each unit so that the cases stay apart
  reg rx_fifo_rx_rst_n   = 1'b0;
  reg rx_fifo_core_rst_n = 1'b0;
  reg tx_fifo_core_rst_n = 1'b0;
  reg tx_fifo_tx_rst_n   = 1'b0;
  reg port_mgmt_rst_n    = 1'b0;
  reg csr_core_rst_n     = 1'b0;

  integer failures = 0;

  // rx_fifo
  reg          rx_valid   = 1'b0;
  reg  [255:0] rx_data    = 256'd0;
  reg          cmd_credit = 1'b0;
  wire         rx_pause;
  wire [15:0]  rx_drops_gray;
  wire         cmd_valid;
  wire [255:0] cmd_data;

  rx_fifo u_rx_fifo (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_fifo_rx_rst_n),
    .core_clk      (core_clk),
    .core_rst_n    (rx_fifo_core_rst_n),
    .scan_en       (1'b0),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_pause      (rx_pause),
    .rx_drops_gray (rx_drops_gray),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit)
  );

  // tx_fifo
  reg          rsp_valid = 1'b0;
  reg  [255:0] rsp_data  = 256'd0;
  wire         tx_ready;
  wire         tx_valid;
  wire [255:0] tx_data;

  tx_fifo u_tx_fifo (
    .core_clk   (core_clk),
    .core_rst_n (tx_fifo_core_rst_n),
    .tx_clk     (tx_clk),
    .tx_rst_n   (tx_fifo_tx_rst_n),
    .scan_en    (1'b0),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data),
    .tx_ready   (tx_ready),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data)
  );

  // register port and csr block
  reg          reg_req   = 1'b0;
  reg          reg_write = 1'b0;
  reg  [7:0]   reg_addr  = 8'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         reg_error;
  wire         csr_toggle;
  wire         csr_write;
  wire [7:0]   csr_addr;
  wire [31:11] csr_wdata;
  wire         csr_ack_toggle;
  wire [31:0]  csr_rdata;
  wire         csr_error;
  wire         mgmt_flush;
  wire         csr_flush;
  wire [20:0]  window_base;

  reg_port u_reg_port (
    .mgmt_clk         (mgmt_clk),
    .mgmt_rst_n       (port_mgmt_rst_n),
    .mgmt_rst_async_n (port_mgmt_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .csr_toggle       (csr_toggle),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack_toggle   (csr_ack_toggle),
    .csr_rdata        (csr_rdata),
    .csr_error        (csr_error),
    .mgmt_flush       (mgmt_flush),
    .csr_flush        (csr_flush)
  );

  csr_block u_csr_block (
    .core_clk       (core_clk),
    .core_rst_n     (csr_core_rst_n),
    .csr_toggle     (csr_toggle),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack_toggle (csr_ack_toggle),
    .csr_rdata      (csr_rdata),
    .csr_error      (csr_error),
    .mgmt_flush     (mgmt_flush),
    .csr_flush      (csr_flush),
    .cmd_error      (1'b0),
    .rsp_discard    (1'b0),
    .mem_error      (1'b0),
    .rx_drops_gray  (16'd0),
    .window_base    (window_base)
  );

  task fail(input [8*80-1:0] message);
    begin
      $display("FAIL %0s", message);
      failures = failures + 1;
    end
  endtask

  task release_all;
    begin
      @(negedge rx_clk)   rx_fifo_rx_rst_n   = 1'b1;
      @(negedge core_clk) rx_fifo_core_rst_n = 1'b1;
      @(negedge core_clk) tx_fifo_core_rst_n = 1'b1;
      @(negedge tx_clk)   tx_fifo_tx_rst_n   = 1'b1;
      @(negedge mgmt_clk) port_mgmt_rst_n    = 1'b1;
      @(negedge core_clk) csr_core_rst_n     = 1'b1;

      // the csr flush lasts 128 core cycles and the mgmt side sees it three of its own cycles late
      repeat (40) @(posedge mgmt_clk);
    end
  endtask

  // rx write side: a word offered against a low rx_pause, with the rx reset falling before the edge that takes it
  reg [4:0] pointer_before;

  task rx_write_case;
    begin
      wait (!rx_pause);
      @(posedge rx_clk) #0.1;
      rx_valid = 1'b1;
      rx_data  = 256'hA5;
      @(negedge rx_clk);
      if (!u_rx_fifo.write)
        fail("rx_fifo: no write set up before the rx reset");
      pointer_before = u_rx_fifo.write_gray;
      rx_fifo_rx_rst_n = 1'b0;
      @(posedge rx_clk) #0.1;
      rx_valid = 1'b0;
      if (u_rx_fifo.write_gray !== pointer_before)
        fail("rx_fifo: write pointer moved at the first rx_clk edge of the rx reset");
    end
  endtask

  // rx read side: a word sent to front_end, with the core reset falling before the edge that sends it
  task rx_read_case;
    integer cycles;
    begin
      wait (!rx_pause);
      @(posedge rx_clk) #0.1;
      rx_valid = 1'b1;
      rx_data  = 256'h5A;
      @(posedge rx_clk) #0.1;
      rx_valid = 1'b0;
      cycles = 0;
      @(negedge core_clk);
      while (!u_rx_fifo.send && cycles < 20) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      if (!u_rx_fifo.send)
        fail("rx_fifo: no send set up before the core reset");
      pointer_before = u_rx_fifo.read_gray;
      rx_fifo_core_rst_n = 1'b0;
      @(posedge core_clk) #0.1;
      if (u_rx_fifo.read_gray !== pointer_before)
        fail("rx_fifo: read pointer moved at the first core_clk edge of the core reset");
    end
  endtask

  // tx write side: a response taken from the reorder buffer, with the core reset falling before the edge
  task tx_write_case;
    begin
      wait (tx_ready);
      @(posedge core_clk) #0.1;
      rsp_valid = 1'b1;
      rsp_data  = 256'hC3;
      @(negedge core_clk);
      if (!u_tx_fifo.write)
        fail("tx_fifo: no write set up before the core reset");
      pointer_before = u_tx_fifo.write_gray;
      tx_fifo_core_rst_n = 1'b0;
      @(posedge core_clk) #0.1;
      rsp_valid = 1'b0;
      if (u_tx_fifo.write_gray !== pointer_before)
        fail("tx_fifo: write pointer moved at the first core_clk edge of the core reset");
    end
  endtask

  // tx read side: a response sent to the TX PHY, with the tx reset falling before the edge that sends it
  task tx_read_case;
    integer cycles;
    begin
      wait (tx_ready);
      @(posedge core_clk) #0.1;
      rsp_valid = 1'b1;
      rsp_data  = 256'h3C;
      @(posedge core_clk) #0.1;
      rsp_valid = 1'b0;
      cycles = 0;
      @(negedge tx_clk);
      while (!u_tx_fifo.send && cycles < 20) begin
        @(negedge tx_clk);
        cycles = cycles + 1;
      end
      if (!u_tx_fifo.send)
        fail("tx_fifo: no send set up before the tx reset");
      pointer_before = u_tx_fifo.read_gray;
      tx_fifo_tx_rst_n = 1'b0;
      @(posedge tx_clk) #0.1;
      if (u_tx_fifo.read_gray !== pointer_before)
        fail("tx_fifo: read pointer moved at the first tx_clk edge of the tx reset");
    end
  endtask

  // mgmt side: a write of WINDOW_BASE first sampled at the first mgmt_clk edge after the mgmt reset falls
  reg toggle_before;

  task port_request_case;
    begin
      @(posedge mgmt_clk) #0.1;
      reg_req   = 1'b1;
      reg_write = 1'b1;
      reg_addr  = 8'h04;
      reg_wdata = 32'h2222_2800;
      @(negedge mgmt_clk);
      if (!u_reg_port.start)
        fail("reg_port: no access set up before the mgmt reset");
      toggle_before = csr_toggle;
      port_mgmt_rst_n = 1'b0;
      @(posedge mgmt_clk) #0.1;
      reg_req = 1'b0;
      if (csr_toggle !== toggle_before)
        fail("reg_port: request toggle moved at the first mgmt_clk edge of the mgmt reset");
    end
  endtask

  // core side: an access performed by csr_block, with the core reset falling before the edge that performs it
  task csr_access_case;
    integer cycles;
    begin
      @(posedge mgmt_clk) #0.1;
      reg_req   = 1'b1;
      reg_write = 1'b1;
      reg_addr  = 8'h04;
      reg_wdata = 32'h4444_4800;
      cycles = 0;
      @(negedge core_clk);
      while (!u_csr_block.access && cycles < 40) begin
        @(negedge core_clk);
        cycles = cycles + 1;
      end
      if (!u_csr_block.access)
        fail("csr_block: no access set up before the core reset");
      toggle_before = csr_ack_toggle;
      csr_core_rst_n = 1'b0;
      @(posedge core_clk) #0.1;
      if (csr_ack_toggle !== toggle_before)
        fail("csr_block: acknowledge toggle moved at the first core_clk edge of the core reset");

      // the access ends with an error once the mgmt side sees the core flush
      wait (reg_ack);
      @(posedge mgmt_clk) #0.1;
      reg_req = 1'b0;
    end
  endtask

  initial begin
    #2000000;
    $display("FIRST EDGE FAIL: watchdog");
    $finish;
  end

  initial begin
    #20;
    release_all;
    rx_write_case;
    release_all;
    rx_read_case;
    release_all;
    tx_write_case;
    release_all;
    tx_read_case;
    release_all;
    port_request_case;
    release_all;
    csr_access_case;
    release_all;
    if (failures == 0)
      $display("FIRST EDGE PASS: six cases");
    else
      $display("FIRST EDGE FAIL: %0d of six cases", failures);
    $finish;
  end

endmodule
