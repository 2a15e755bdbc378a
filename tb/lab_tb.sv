`timescale 1ns/1ps

module lab_tb;

  import lab_bench_pkg::*;

  logic         core_clk = 1'b0;
  logic         rx_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         mgmt_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         rx_rst_n = 1'b1;
  logic         tx_rst_n = 1'b1;
  logic         mgmt_rst_n = 1'b1;

  logic         mem_req_valid;
  logic         mem_req_ready;
  logic         mem_req_write;
  logic [31:0]  mem_req_addr;
  logic [15:0]  mem_req_be;
  logic [127:0] mem_req_wdata;
  logic [6:0]   mem_req_id;
  logic         mem_rsp_valid;
  logic         mem_rsp_ready;
  logic [6:0]   mem_rsp_id;
  logic [127:0] mem_rsp_rdata;
  logic         mem_rsp_error;

  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = 8'h00;
  logic [31:0]  reg_wdata = 32'h0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = 9'h000;
  logic [8:0]   scan_out;

  logic [11:0]  rx_lane_p = 12'h000;
  logic [11:0]  rx_lane_n = 12'hfff;
  logic [11:0]  tx_lane_p;
  logic [11:0]  tx_lane_n;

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
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_be    (mem_req_be),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_id    (mem_req_id),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_rdata (mem_rsp_rdata),
    .mem_rsp_error (mem_rsp_error),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_lane_p     (rx_lane_p),
    .rx_lane_n     (rx_lane_n),
    .tx_lane_p     (tx_lane_p),
    .tx_lane_n     (tx_lane_n)
  );

  dram_ctrl_model dram (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .mem_req_valid (mem_req_valid),
    .mem_req_ready (mem_req_ready),
    .mem_req_write (mem_req_write),
    .mem_req_addr  (mem_req_addr),
    .mem_req_be    (mem_req_be),
    .mem_req_wdata (mem_req_wdata),
    .mem_req_id    (mem_req_id),
    .mem_rsp_valid (mem_rsp_valid),
    .mem_rsp_ready (mem_rsp_ready),
    .mem_rsp_id    (mem_rsp_id),
    .mem_rsp_rdata (mem_rsp_rdata),
    .mem_rsp_error (mem_rsp_error)
  );

  localparam logic [31:0] LAB_ID_VALUE = 32'h4c41_4201;
  localparam logic [7:0] REG_LAB_ID = 8'h00;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h04;
  localparam logic [7:0] REG_CMD_ERRORS = 8'h08;
  localparam logic [7:0] REG_RX_DROPS = 8'h0c;
  localparam logic [7:0] REG_RSP_DISCARDS = 8'h10;
  localparam logic [7:0] REG_MEM_ERRORS = 8'h14;

  // storage in front of dispatch: rx_fifo words and command queue entries
  localparam int RX_FIFO_WORDS = 16;
  localparam int CMD_QUEUE_ENTRIES = 8;

  string  test_name = "workload";
  real    core_period_ns = 1.111;
  real    rx_period_ns = 1.142;
  real    tx_period_ns = 1.142;
  real    mgmt_period_ns = 10.0;
  int     seed = 1;
  longint watchdog_ns = 30000;
  bit     checks_started = 1'b0;
  int     cmd_errors_expected = 0;
  longint last_reset_rise_ps = 0;

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    // more than three core cycles between tx reads, so that tx_fifo fills up to its last entry behind tx_ready
    if (test_name == "backpressure") begin
      tx_period_ns = 4.0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("rx_period_ns=%f", rx_period_ns));
    void'($value$plusargs("tx_period_ns=%f", tx_period_ns));
    void'($value$plusargs("mgmt_period_ns=%f", mgmt_period_ns));
    verbose = $test$plusargs("verbose");
    if (test_name == "table") begin
      watchdog_ns = 100000;
    end
    core_period_ps = longint'(core_period_ns * 1000.0);
    rx_period_ps = longint'(rx_period_ns * 1000.0);
    tx_period_ps = longint'(tx_period_ns * 1000.0);
    mgmt_period_ps = longint'(mgmt_period_ns * 1000.0);
    bench_random_state ^= longint'(seed) * 64'h0000_0100_0000_01b3;
    model_random_state ^= longint'(seed) * 64'h0000_0001_0000_0193;

    fork
      run_clock_core();
      run_clock_rx();
      run_clock_tx();
      run_clock_mgmt();
    join_none
  end

  task automatic run_clock_core();
    real high_ns;
    real low_ns;
    high_ns = (core_period_ps / 2) / 1000.0;
    low_ns = (core_period_ps - core_period_ps / 2) / 1000.0;
    #(core_first_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_clock_rx();
    real high_ns;
    real low_ns;
    high_ns = (rx_period_ps / 2) / 1000.0;
    low_ns = (rx_period_ps - rx_period_ps / 2) / 1000.0;
    #(rx_first_ps / 1000.0);
    forever begin
      rx_clk = 1'b1;
      #(high_ns);
      rx_clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_clock_tx();
    real high_ns;
    real low_ns;
    high_ns = (tx_period_ps / 2) / 1000.0;
    low_ns = (tx_period_ps - tx_period_ps / 2) / 1000.0;
    #(tx_first_ps / 1000.0);
    forever begin
      tx_clk = 1'b1;
      #(high_ns);
      tx_clk = 1'b0;
      #(low_ns);
    end
  endtask

  task automatic run_clock_mgmt();
    real high_ns;
    real low_ns;
    high_ns = (mgmt_period_ps / 2) / 1000.0;
    low_ns = (mgmt_period_ps - mgmt_period_ps / 2) / 1000.0;
    #(mgmt_first_ps / 1000.0);
    forever begin
      mgmt_clk = 1'b1;
      #(high_ns);
      mgmt_clk = 1'b0;
      #(low_ns);
    end
  endtask

  function automatic longint now_ps();
    return scoreboard::now_ps();
  endfunction

  function automatic void fail(string message);
    scoreboard::fail(message);
  endfunction

  // words lost to an rx or core reset, judged from the pause that the rx model saw
  typedef struct {
    bit     open;
    bit     core;
    int     group;
    longint fall_ps;
    longint rise_ps;
    longint leave_ps;
    int     state;
    longint pause_low_ps;
    longint lost_edges[$];
  } loss_window_t;

  loss_window_t window;

  function automatic void window_sample(longint edge_ps, bit pause);
    longint sixth_edge;
    if (!window.open || edge_ps < window.fall_ps) begin
      return;
    end
    sixth_edge = scoreboard::edge_after(window.fall_ps, rx_first_ps, rx_period_ps) + 5 * rx_period_ps;
    if (window.state == 0) begin
      if (pause) begin
        window.state = 1;
      end else if (edge_ps == sixth_edge) begin
        fail($sformatf("rx_pause not high by the sixth rx edge after the %s reset", window.core ? "core" : "rx"));
      end
    end else if (window.state == 1 && !pause) begin
      window.state = 2;
      window.pause_low_ps = edge_ps;
      if (window.rise_ps < 0) begin
        fail("rx_pause fell while the reset was still asserted");
      end else if (edge_ps > window.leave_ps + 21 * rx_period_ps) begin
        fail($sformatf("rx_pause fell %0d rx cycles after the domains left reset",
                       (edge_ps - window.leave_ps) / rx_period_ps));
      end
    end
  endfunction

  function automatic void window_word(int seq);
    longint written;
    written = commands[seq].write_edge_ps;
    if (!window.open) begin
      return;
    end
    if (written < window.fall_ps) begin
      if (window.group != 0 && commands[seq].skip == SKIP_NONE) begin
        scoreboard::mark(seq, window.core ? SKIP_CORE : SKIP_RX, window.group);
      end
    end else if (window.state != 2 || written < window.pause_low_ps) begin
      scoreboard::mark(seq, SKIP_RX, 0);
      commands[seq].must_lose = 1'b1;
      window.lost_edges.push_back(written);
    end
  endfunction

  always @(posedge rx_clk) begin
    #0.3;
    while (rx_pause_log_edges.size() > 0) begin
      window_sample(rx_pause_log_edges.pop_front(), rx_pause_log_values.pop_front());
    end
    while (rx_sent_edges.size() > 0 && rx_sent_edges[0] + rx_period_ps <= now_ps() - 300) begin
      int seq;
      seq = scoreboard::take_delivery('{word: rx_sent_words.pop_front(), edge_ps: rx_sent_edges.pop_front()});
      if (seq >= 0) begin
        window_word(seq);
      end
    end
  end

  // lane driver
  // a word goes out unless the pause that the rx model sampled three edges ago is high. The model launches it at
  // the next edge, so a launch obeys the pause of four edges earlier, the slowest stop allowed.
  always @(posedge rx_clk) begin
    lane_blocks_t blocks;
    longint       period_ps;
    bit           send;
    logic [255:0] word;
    send = 1'b0;
    word = '0;
    if (!rx_pause_history[3] && rx_words.size() > 0) begin
      send = !rx_idle.pop_front();
      word = rx_words.pop_front();
    end
    blocks = scoreboard::lane_encode(send, word);
    period_ps = rx_period_ps;
    for (int index = 0; index < 24; index++) begin
      for (int lane = 0; lane < 12; lane++) begin
        rx_lane_p[lane] = blocks[lane][23 - index];
      end
      rx_lane_n = ~rx_lane_p;
      if (index < 23) begin
        #((scoreboard::bit_start_ps(period_ps, index + 1) - scoreboard::bit_start_ps(period_ps, index)) / 1000.0);
      end
    end
  end

  // responses at the lane ports
  lane_blocks_t tx_received;
  bit           tx_block_complete = 1'b0;

  always @(posedge tx_clk) begin
    lane_blocks_t blocks;
    longint       period_ps;
    longint       at_ps;
    period_ps = tx_period_ps;
    at_ps = 0;
    for (int index = 0; index < 24; index++) begin
      #((scoreboard::bit_middle_ps(period_ps, index) - at_ps) / 1000.0);
      at_ps = scoreboard::bit_middle_ps(period_ps, index);
      if (tx_lane_n !== ~tx_lane_p) begin
        fail($sformatf("tx lanes not complementary: p %h n %h", tx_lane_p, tx_lane_n));
      end
      for (int lane = 0; lane < 12; lane++) begin
        blocks[lane][23 - index] = tx_lane_p[lane];
      end
    end
    tx_received = blocks;
    tx_block_complete = 1'b1;
  end

  // each word on the lanes must be the word that the tx model captured at the edge that began its block
  always @(posedge tx_clk) begin
    logic [255:0] word;
    longint       block_edge_ps;
    bit           valid;
    block_edge_ps = now_ps() - tx_period_ps;
    if (tx_block_complete) begin
      tx_block_complete = 1'b0;
      valid = scoreboard::lane_decode(tx_received, "tx", word);
      if (valid) begin
        if (tx_lane_words.size() == 0) begin
          fail($sformatf("word %h on the tx lanes that the tx model never captured", word));
        end else if (tx_lane_edges[0] != block_edge_ps || tx_lane_words[0] !== word) begin
          fail($sformatf("tx lanes carry %h from the edge at %0d ps, the tx model captured %h at %0d ps", word,
                         block_edge_ps, tx_lane_words[0], tx_lane_edges[0]));
        end else begin
          lane_responses_checked++;
        end
        if (tx_lane_words.size() > 0) begin
          void'(tx_lane_words.pop_front());
          void'(tx_lane_edges.pop_front());
        end
      end
    end
    if (tx_lane_edges.size() > 0 && tx_lane_edges[0] < block_edge_ps) begin
      fail($sformatf("word %h captured at %0d ps never appeared on the tx lanes", tx_lane_words[0], tx_lane_edges[0]));
      void'(tx_lane_words.pop_front());
      void'(tx_lane_edges.pop_front());
    end
  end

  // responses at the tx model's pins
  longint tx_quiet_from_ps = -1;
  longint tx_quiet_to_ps = -1;

  always @(posedge tx_clk) begin
    #0.3;
    while (tx_edges.size() > 0) begin
      phy_word_t reply;
      reply.word = tx_words.pop_front();
      reply.edge_ps = tx_edges.pop_front();
      if (!checks_started) begin
        continue;
      end
      if (reply.edge_ps >= tx_quiet_from_ps && reply.edge_ps <= tx_quiet_to_ps) begin
        fail($sformatf("tx_valid high during tx reset, word %h", reply.word));
      end
      scoreboard::check_response(reply);
    end
  end

  // end of a failing run
  initial begin
    forever begin
      #20;
      if (failures > 0) begin
        break;
      end
    end
    #200;
    $display("checked %0d responses before the failure", responses_checked);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not finish in %0d ns (%0d commands waiting)", test_name, watchdog_ns,
                   pending.size()));
  end

  // register port, sampled 1 ps before each mgmt edge
  logic        reg_ack_sampled = 1'b0;
  logic [31:0] reg_rdata_sampled = 32'h0;
  logic        reg_error_sampled = 1'b0;
  logic        reg_ack_before = 1'b0;
  logic [31:0] reg_rdata_held = 32'h0;
  logic        reg_error_held = 1'b0;
  int          mgmt_edges_since_reset = 0;
  bit          reg_busy = 1'b0;
  bit          reg_hold_through_reset = 1'b0;
  int          reg_accesses = 0;
  int          reg_accesses_since_reset = 0;

  always @(posedge mgmt_clk) begin
    #((mgmt_period_ps - 1) / 1000.0);
    reg_ack_sampled = reg_ack;
    reg_rdata_sampled = reg_rdata;
    reg_error_sampled = reg_error;
  end

  always @(posedge mgmt_clk) begin
    if (!mgmt_rst_n && !test_mode) begin
      mgmt_edges_since_reset = 0;
      reg_rdata_held = 32'h0;
      reg_error_held = 1'b0;
      if (checks_started && reg_ack_sampled) begin
        fail("reg_ack high at an edge during mgmt reset");
      end
    end else begin
      mgmt_edges_since_reset++;
      if (checks_started && mgmt_edges_since_reset > 2) begin
        if (reg_ack_sampled && !reg_ack_before) begin
          reg_rdata_held = reg_rdata_sampled;
          reg_error_held = reg_error_sampled;
          if (!reg_busy) begin
            fail("reg_ack with no access requested");
          end
        end else if (reg_rdata_sampled !== reg_rdata_held || reg_error_sampled !== reg_error_held) begin
          fail($sformatf("reg_rdata %h reg_error %b changed without reg_ack (held %h %b)", reg_rdata_sampled,
                         reg_error_sampled, reg_rdata_held, reg_error_held));
          reg_rdata_held = reg_rdata_sampled;
          reg_error_held = reg_error_sampled;
        end
        if (reg_ack_sampled && reg_ack_before) begin
          fail("reg_ack high for more than one cycle");
        end
      end
    end
    reg_ack_before = reg_ack_sampled;
  end

  // the requester shares the mgmt reset unless a test keeps its request up
  always @(negedge mgmt_rst_n) begin
    if (!reg_hold_through_reset) begin
      reg_req = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done, input bit at_once = 1'b0);
    longint request_ps;
    longint deadline_ps;
    if (!at_once) begin
      @(posedge mgmt_clk);
      #0.05;
    end
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_busy = 1'b1;
    request_ps = now_ps();
    done = 1'b0;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(posedge mgmt_clk);
      if (!mgmt_rst_n && !reg_hold_through_reset) begin
        break;
      end
      if (mgmt_rst_n && reg_ack_sampled) begin
        done = 1'b1;
        rdata = reg_rdata_sampled;
        error = reg_error_sampled;
        break;
      end
      if (last_reset_rise_ps + 32 * mgmt_period_ps > request_ps) begin
        deadline_ps = (last_reset_rise_ps > request_ps ? last_reset_rise_ps : request_ps) + 33 * mgmt_period_ps;
      end else begin
        deadline_ps = request_ps + 18 * mgmt_period_ps;
      end
      if (mgmt_rst_n && now_ps() > deadline_ps) begin
        fail($sformatf("register access to %h not acknowledged in time", addr));
        break;
      end
    end
    #0.05;
    reg_req = 1'b0;
    reg_write = scoreboard::bench_chance(50);
    reg_addr = scoreboard::bench_below(256);
    reg_wdata = scoreboard::next_random(bench_random_state);
    if (done) begin
      reg_accesses++;
      reg_accesses_since_reset++;
      if ((write || error) && rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %h in the acknowledge of a %s", rdata, write ? "write" : "failed access"));
      end
    end
    @(posedge mgmt_clk);
    reg_busy = 1'b0;
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input bit error_expected = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    reg_access(1'b0, addr, 32'h0, rdata, error, done);
    if (done && (rdata !== expected || error !== error_expected)) begin
      fail($sformatf("register %h read %h error %b, expected %h error %b", addr, rdata, error, expected,
                     error_expected));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit error;
    bit done;
    reg_access(1'b0, addr, 32'h0, rdata, error, done);
    if (done && error) begin
      fail($sformatf("register %h read with reg_error", addr));
    end
  endtask

  task automatic reg_write_expect(input logic [7:0] addr, input logic [31:0] wdata, input bit error_expected = 1'b0);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    reg_access(1'b1, addr, wdata, rdata, error, done);
    if (done && error !== error_expected) begin
      fail($sformatf("register %h write error %b, expected %b", addr, error, error_expected));
    end
    if (done && addr == REG_WINDOW_BASE && !error) begin
      window_base = wdata[31:11];
    end
  endtask

  // addresses
  function automatic logic [31:0] ondie(int bank, int row);
    logic [8:0] row_bits;
    logic [1:0] bank_bits;
    row_bits = row[8:0];
    bank_bits = bank[1:0];
    return {window_base, row_bits, bank_bits};
  endfunction

  function automatic logic [31:0] external(int index);
    return 32'h0800_0000 + index * 32'h0000_0101;
  endfunction

  // commands
  function automatic int read(logic [31:0] addr);
    return scoreboard::send_command(4'h1, addr, scoreboard::next_random(bench_random_state),
                                    scoreboard::bench_data());
  endfunction

  function automatic int full(logic [31:0] addr);
    return scoreboard::send_command(4'h2, addr, 16'hffff, scoreboard::bench_data());
  endfunction

  function automatic int partial(logic [31:0] addr);
    logic [15:0] be;
    be = scoreboard::bench_chance(5) ? 16'h0000 : 16'(scoreboard::bench_below(16'hffff));
    return scoreboard::send_command(4'h2, addr, be, scoreboard::bench_data());
  endfunction

  function automatic int random_ondie(int rows, int read_pct);
    logic [31:0] addr;
    addr = ondie(scoreboard::bench_below(4), scoreboard::bench_below(rows));
    if (scoreboard::bench_chance(read_pct)) begin
      return read(addr);
    end
    return full(addr);
  endfunction

  function automatic void preload(int rows);
    for (int row = 0; row < rows; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        void'(full(ondie(bank, row)));
      end
    end
  endfunction

  function automatic int send_word(logic [255:0] word);
    next_tag++;
    return scoreboard::add_command(word);
  endfunction

  function automatic logic [255:0] corrupt(logic [255:0] word);
    logic [255:0] bad;
    int           flips;
    int           position;
    bad = word;
    flips = 1 + scoreboard::bench_below(3);
    for (int i = 0; i < flips; i++) begin
      position = scoreboard::bench_below(256);
      bad[position] = !bad[position];
    end
    while (bad[23:0] == scoreboard::crc24(bad)) begin
      position = scoreboard::bench_below(256);
      bad[position] = !bad[position];
    end
    return bad;
  endfunction

  function automatic int bad_crc(logic [3:0] opcode, logic [31:0] addr);
    return send_word(corrupt(scoreboard::command_word(opcode, next_tag, addr, 16'hffff, scoreboard::bench_data())));
  endfunction

  function automatic int bad_opcode(logic [31:0] addr);
    logic [3:0] opcode;
    opcode = scoreboard::bench_below(14);
    opcode = opcode == 4'h1 ? 4'hf : opcode == 4'h2 ? 4'he : opcode;
    return send_word(scoreboard::command_word(opcode, next_tag, addr, 16'hffff, scoreboard::bench_data()));
  endfunction

  function automatic int reserved_set(logic [3:0] opcode, logic [31:0] addr);
    logic [39:0] reserved;
    reserved = {scoreboard::next_random(bench_random_state), 8'h5a};
    return send_word(scoreboard::seal({opcode, next_tag, addr, 16'hffff, scoreboard::bench_data(), reserved, 24'd0}));
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // every command answered, or lost by a reset that allowed it
  task automatic drain(longint limit_ns = 30000);
    longint start_ps;
    longint quiet_ps;
    start_ps = now_ps();
    forever begin
      #20;
      if (rx_words.size() == 0 && undelivered.size() == 0) begin
        bit only_skips;
        only_skips = 1'b1;
        foreach (pending[i]) begin
          if (commands[pending[i]].skip == SKIP_NONE) begin
            only_skips = 1'b0;
          end
        end
        quiet_ps = now_ps() - (last_reply_ps > start_ps ? last_reply_ps : start_ps);
        if (pending.size() == 0 || (only_skips && quiet_ps > 400000)) begin
          while (pending.size() > 0) begin
            scoreboard::resolve_skip(pending.pop_front());
          end
          scoreboard::apply_invalidations(next_seq);
          break;
        end
      end
      if (now_ps() - start_ps > limit_ns * 1000) begin
        if (pending.size() > 0) begin
          command_t c;
          c = commands[pending[0]];
          fail($sformatf("no response for seq %0d tag %h (%s %h), %0d commands waiting", c.seq, c.tag,
                         c.is_read ? "read" : c.is_write ? "write" : "error", c.addr, pending.size()));
        end else begin
          fail("rx model did not send every queued word");
        end
        break;
      end
    end
  endtask

  // nothing in flight and every write performed or taken by the controller
  task automatic settle();
    int ready;
    drain();
    ready = dram_ready_pct;
    dram_ready_pct = 100;
    core_cycles(140);
    dram_ready_pct = ready;
    quiet_seq = next_seq;
  endtask

  task automatic wait_until_injected(int count);
    longint start_ps;
    start_ps = now_ps();
    while (dram_injected < count) begin
      #10;
      if (now_ps() - start_ps > 5000000) begin
        fail($sformatf("only %0d of %0d unexpected responses taken", dram_injected, count));
        break;
      end
    end
  endtask

  task automatic reset_all();
    #0.1;
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    #30.3;
    core_rst_n = 1'b1;
    #0.7;
    rx_rst_n = 1'b1;
    #1.3;
    tx_rst_n = 1'b1;
    #2.1;
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    checks_started = 1'b1;
    #80;
  endtask

  // background traffic
  bit traffic_on = 1'b0;
  bit traffic_external = 1'b0;
  bit traffic_partial = 1'b0;

  function automatic void traffic_command();
    int r;
    r = scoreboard::bench_below(100);
    if (traffic_external && r < 12) begin
      void'(read(external(scoreboard::bench_below(8))));
    end else if (traffic_external && r < 20) begin
      void'(full(external(scoreboard::bench_below(8))));
    end else if (traffic_partial && r < 30) begin
      void'(partial(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
    end else if (r < 70) begin
      void'(read(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
    end else begin
      void'(full(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
    end
  endfunction

  always @(posedge rx_clk) begin
    if (traffic_on) begin
      while (rx_words.size() < 6) begin
        traffic_command();
      end
    end
  end

  // resets of one domain
  int rx_drops_min = 0;
  int rx_drops_max = 0;

  task automatic open_window(bit core, int group, longint fall_ps);
    window.open = 1'b1;
    window.core = core;
    window.group = group;
    window.fall_ps = fall_ps;
    window.rise_ps = -1;
    window.leave_ps = -1;
    window.state = 0;
    window.lost_edges.delete();
  endtask

  task automatic close_window();
    longint start_ps;
    start_ps = now_ps();
    while (!(window.state == 2 && now_ps() > window.pause_low_ps + 3 * rx_period_ps)) begin
      #10;
      if (now_ps() - start_ps > 2000000) begin
        fail($sformatf("rx_pause did not fall after the %s reset", window.core ? "core" : "rx"));
        break;
      end
    end
    window.open = 1'b0;
  endtask

  function automatic int lost_after(longint edge_ps);
    int count;
    count = 0;
    foreach (window.lost_edges[i]) begin
      if (window.lost_edges[i] > edge_ps) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic core_reset(longint length_ps, bit after_mgmt_edge);
    int     group;
    longint fall_ps;
    if (after_mgmt_edge) begin
      @(posedge mgmt_clk);
      #0.1;
    end else begin
      @(posedge core_clk);
      #(0.2 + 0.1 * scoreboard::bench_below(7));
    end
    core_rst_n = 1'b0;
    fall_ps = now_ps();
    scoreboard::flush_queued();
    group = scoreboard::new_group(SKIP_CORE, 0);
    foreach (pending[i]) begin
      if (commands[pending[i]].rx_edge_ps >= 0) begin
        scoreboard::mark(pending[i], SKIP_CORE, group);
      end
    end
    invalidate_from.push_back(quiet_seq);
    invalidate_to.push_back(next_seq);
    open_window(1'b1, group, fall_ps);
    if (traffic_on) begin
      repeat (6) traffic_command();
    end

    #(length_ps / 1000.0);
    core_rst_n = 1'b1;
    window.rise_ps = now_ps();
    window.leave_ps = scoreboard::edge_after(window.rise_ps, core_first_ps, core_period_ps) + core_period_ps;
    last_reset_rise_ps = window.rise_ps;
    window_base = 21'd0;
    cmd_errors_expected = 0;
    reg_accesses_since_reset = 0;

    // nothing sent before the reset may reach the controller after it
    while (ext_expect.size() > 0 && ext_expect[0] < invalidate_to[invalidate_to.size()-1]) begin
      void'(ext_expect.pop_front());
    end
  endtask

  task automatic core_reset_in_traffic(longint length_ps, output int stale_count);
    logic [6:0] stale[$];
    int         injected_before;
    traffic_external = 1'b0;
    dram_stale_ids.delete();
    core_reset(length_ps, 1'b0);

    // stale responses offered from the first cycle after the reset
    foreach (dram_stale_ids[i]) begin
      if (stale.size() < 4) begin
        stale.push_back(dram_stale_ids[i]);
      end
    end
    while (stale.size() < 2) begin
      stale.push_back(scoreboard::bench_below(128));
    end
    injected_before = dram_injected;
    foreach (stale[i]) begin
      dram_inject.push_back(stale[i]);
    end
    stale_count = stale.size();
    wait_until_injected(injected_before + stale.size());

    close_window();
    rx_drops_min = lost_after(scoreboard::edge_after(window.fall_ps, rx_first_ps, rx_period_ps) + 5 * rx_period_ps);
    rx_drops_max = window.lost_edges.size();
    traffic_external = 1'b1;
  endtask

  task automatic rx_reset(int cycles);
    int     group;
    int     marked;
    longint fall_ps;
    longint first_after;
    @(posedge rx_clk);
    #(0.2 + 0.1 * scoreboard::bench_below(8));
    rx_rst_n = 1'b0;
    fall_ps = now_ps();
    group = scoreboard::new_group(SKIP_RX, 16);
    marked = 0;
    for (int i = pending.size() - 1; i >= 0 && marked < 20; i--) begin
      if (commands[pending[i]].rx_edge_ps >= 0) begin
        scoreboard::mark(pending[i], SKIP_RX, group);
        marked++;
      end
    end
    open_window(1'b0, group, fall_ps);
    repeat (cycles) @(posedge rx_clk);
    #0.3;
    rx_rst_n = 1'b1;
    window.rise_ps = now_ps();
    first_after = scoreboard::edge_after(window.rise_ps, rx_first_ps, rx_period_ps);
    window.leave_ps = first_after + rx_period_ps;
    close_window();
    rx_drops_min = lost_after(first_after + 9 * rx_period_ps);
    rx_drops_max = lost_after(first_after + rx_period_ps);
  endtask

  task automatic tx_reset_in_traffic(int cycles);
    int     group;
    longint rise_ps;
    @(posedge tx_clk);
    #(0.2 + 0.1 * scoreboard::bench_below(8));
    tx_rst_n = 1'b0;
    tx_quiet_from_ps = scoreboard::edge_after(now_ps(), tx_first_ps, tx_period_ps) + tx_period_ps;
    tx_quiet_to_ps = 64'h7fff_ffff_ffff_ffff;
    group = scoreboard::new_group(SKIP_TX, 19);
    for (int i = 0; i < pending.size() && i < 20; i++) begin
      scoreboard::mark(pending[i], SKIP_TX, group);
    end
    repeat (cycles) @(posedge tx_clk);
    #0.3;
    tx_rst_n = 1'b1;
    rise_ps = now_ps();
    tx_quiet_to_ps = scoreboard::edge_after(rise_ps, tx_first_ps, tx_period_ps) + tx_period_ps;
    #((32 * tx_period_ps + 500) / 1000.0);
    if (last_reply_ps <= rise_ps) begin
      fail("no response within 32 tx cycles after the tx reset");
    end
  endtask

  function automatic bit offered_after(longint rise_ps);
    foreach (commands[seq]) begin
      if (commands[seq].rx_edge_ps > rise_ps && commands[seq].rx_edge_ps <= rise_ps + rx_period_ps) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void check_stream(int first, int last, string what);
    longint span;
    span = commands[last].rx_edge_ps - commands[first].rx_edge_ps;
    if (span != (last - first) * rx_period_ps) begin
      fail($sformatf("%s: %0d words took %0d rx cycles", what, last - first + 1, span / rx_period_ps + 1));
    end
  endfunction

  // tests
  task automatic test_workload();
    int     first;
    int     last;
    int     window_first;
    int     window_last;
    longint span;
    real    rate;
    longint pause_before;

    dram_ready_pct = 100;
    dram_delay_min = 2;
    dram_delay_max = 8;
    dram_perform_pct = 100;
    preload(64);
    drain();

    // reads and full writes over the four banks in every rx cycle
    pause_before = rx_pause_edges;
    first = next_seq;
    latency_from_seq = first;
    for (int i = 0; i < 1600; i++) begin
      void'(random_ondie(64, 60));
    end
    last = next_seq - 1;
    latency_to_seq = last;
    drain();
    if (rx_pause_edges != pause_before) begin
      fail($sformatf("rx_pause high at %0d rx edges in the stream", rx_pause_edges - pause_before));
    end
    check_stream(first, last, "stream of reads and full writes");

    // external reads mixed in, checked for data and order only
    for (int i = 0; i < 200; i++) begin
      if (i % 4 == 0) begin
        if (scoreboard::bench_chance(60)) begin
          void'(read(external(scoreboard::bench_below(16))));
        end else begin
          void'(full(external(scoreboard::bench_below(16))));
        end
      end else begin
        void'(random_ondie(64, 60));
      end
    end
    drain();

    window_first = first + 64;
    window_last = last - 64;
    span = (commands[window_last].reply_ps - commands[window_first].reply_ps) / tx_period_ps;
    rate = 100.0 * real'(window_last - window_first + 1) / real'(span + 1);
    $display("stream: %0d commands, %0d responses over %0d tx cycles, %0d reads timed at %0d to %0d cycles",
             last - first + 1, window_last - window_first + 1, span + 1, latency_reads, latency_min, latency_max);
    if (latency_reads == 0) begin
      fail("no read timed in the stream");
    end
    if (rate < 100.0) begin
      fail($sformatf("stream of reads and full writes at %0.1f%% of the word rate", rate));
    end
    $display("FIGURE word_rate_pct %0.1f", rate);
    $display("FIGURE read_latency_cycles %0d", latency_max);
  endtask

  // protocol model cases
  function automatic int write_with(logic [31:0] addr, logic [15:0] be);
    return scoreboard::send_command(4'h2, addr, be, scoreboard::bench_data());
  endfunction

  task automatic expect_unanswered(int seq, string what);
    if (commands.exists(seq) && commands[seq].reply_ps >= 0) begin
      fail($sformatf("%s answered while its write was held", what));
    end
  endtask

  task automatic expect_answered(int seq, string what);
    longint start_ps;
    start_ps = now_ps();
    while (commands[seq].reply_ps < 0 && now_ps() - start_ps < 300 * core_period_ps) begin
      core_cycles(1);
    end
    if (commands[seq].reply_ps < 0) begin
      fail($sformatf("%s not answered while mem_req_ready was low", what));
    end
  endtask

  // write and read of one address on consecutive words, seen only through the stage 3 bypass
  task automatic case_bypass_write_read();
    int first;
    int seq;

    hold_external(80, 1'b1);
    void'(write_with(external(95), 16'h00ff));
    seq = read(external(95));
    wait_dispatch(20);
    expect_unanswered(seq, "read after a held partial write");
    dram_ready_pct = 100;
    drain();

    hold_external(84, 1'b1);
    first = next_seq;
    void'(full(external(96)));
    seq = held_read(external(96), first);
    expect_answered(seq, "read after a held full write");
    dram_ready_pct = 100;
    drain();

    hold_external(88, 1'b1);
    void'(full(external(97)));
    void'(write_with(external(97), 16'hf0f0));
    seq = read(external(97));
    wait_dispatch(20);
    expect_unanswered(seq, "read after a held full and partial write");
    dram_ready_pct = 100;
    drain();
  endtask

  // a read that waits for a held partial write holds every later command, on-die ones too, so only the
  // words that rx_fifo and the command queue can hold are taken behind it
  task automatic case_wait_holds_later();
    int seq;
    int taken;

    for (int row = 0; row < 4; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        void'(full(ondie(bank, 300 + row)));
      end
    end
    hold_external(160, 1'b1);
    void'(write_with(external(170), 16'h0ff0));
    seq = read(external(170));
    for (int i = 0; i < 64; i++) begin
      void'(read(ondie(i % 4, 300 + i / 16)));
    end
    wait_dispatch(20);
    expect_unanswered(seq, "read after a held partial write");
    taken = 0;
    for (int later = seq + 1; later < next_seq; later++) begin
      if (commands[later].rx_edge_ps >= 0) begin
        taken++;
      end
    end
    $display("behind a read that waits: %0d of %0d later words taken", taken, next_seq - seq - 1);
    if (taken > RX_FIFO_WORDS + CMD_QUEUE_ENTRIES) begin
      fail($sformatf("%0d words taken behind a read that waits for a held partial write, at most %0d fit",
                     taken, RX_FIFO_WORDS + CMD_QUEUE_ENTRIES));
    end
    dram_ready_pct = 100;
    drain();
  endtask

  // the held write's slot must keep its data while on-die writes take and free other entries
  task automatic case_ext_early_free();
    int taken;
    hold_external(100);
    taken = dram_requests;
    void'(full(external(110)));
    for (int i = 0; i < 3; i++) begin
      void'(full(ondie(1, 40)));
    end
    wait_dispatch(20);
    dram_ready_pct = 100;
    while (dram_requests < taken + 5) begin
      core_cycles(1);
    end
    void'(read(external(110)));
    drain();
  endtask

  // the bank frees the first write at the edge at which the external write is allocated
  task automatic case_free_same_edge();
    for (int k = 0; k < 16; k++) begin
      drain();
      core_cycles(20);
      void'(full(ondie(2, 41)));
      scoreboard::send_idle(k);
      void'(full(external(111 + k)));
      void'(read(ondie(2, 41)));
    end
    drain();
  endtask

  // a write held at dispatch is given back the entry it matched and must stay the youngest
  task automatic case_held_write_entry();
    int first;
    hold_external(130);
    first = next_seq;
    void'(full(external(140)));
    for (int i = 0; i < 15; i++) begin
      void'(full(external(141 + i)));
    end
    void'(full(external(140)));
    void'(read(ondie(3, 42)));
    void'(held_read(external(140), first));
    wait_dispatch(20);
    dram_ready_pct = 100;
    drain();
  endtask

  task automatic test_hazards();
    case_bypass_write_read();
    case_wait_holds_later();
    case_ext_early_free();
    case_free_same_edge();
    case_held_write_entry();

    dram_ready_pct = 70;
    dram_delay_min = 1;
    dram_delay_max = 16;
    dram_perform_pct = 70;
    preload(8);
    drain();

    // full write, partial write and read of one address on consecutive words
    for (int bank = 0; bank < 4; bank++) begin
      void'(full(ondie(bank, 200 + bank)));
      void'(partial(ondie(bank, 200 + bank)));
      void'(read(ondie(bank, 200 + bank)));
    end
    for (int i = 0; i < 4; i++) begin
      void'(full(external(10 + i)));
      void'(partial(external(10 + i)));
      void'(read(external(10 + i)));
    end

    // the same, queued behind a read that waits for a partial write
    for (int i = 0; i < 4; i++) begin
      logic [31:0] held;
      logic [31:0] target;
      held = i < 3 ? ondie(i, 210 + i) : external(19);
      target = i < 2 ? ondie((i + 1) % 4, 220 + i) : external(20 + i);
      void'(partial(held));
      void'(read(held));
      void'(full(target));
      void'(partial(target));
      void'(read(target));
    end

    // a full write after a partial one
    for (int i = 0; i < 4; i++) begin
      logic [31:0] target;
      target = i < 3 ? ondie(i, 230 + i) : external(30);
      void'(partial(target));
      void'(full(target));
      void'(read(target));
      void'(partial(target));
      void'(read(target));
    end
    drain();

    // forwarded read, then writes that take the freed slot
    dram_ready_pct = 100;
    for (int i = 0; i < 4; i++) begin
      void'(full(external(40 + i)));
      void'(read(external(40 + i)));
      for (int k = 0; k < 10; k++) begin
        void'(full(external(50 + 10 * i + k)));
      end
      void'(read(external(40 + i)));
    end
    for (int bank = 0; bank < 4; bank++) begin
      void'(full(ondie(bank, 240 + bank)));
      void'(read(ondie(bank, 240 + bank)));
      for (int k = 0; k < 10; k++) begin
        void'(full(ondie(k % 4, 250 + k)));
      end
      void'(read(ondie(bank, 240 + bank)));
    end
    drain();

    // random commands on a few addresses
    dram_ready_pct = 60;
    for (int i = 0; i < 600; i++) begin
      logic [31:0] target;
      int          r;
      case (scoreboard::bench_below(8))
        0: target = ondie(0, 300);
        1: target = ondie(0, 301);
        2: target = ondie(1, 300);
        3: target = ondie(2, 302);
        4: target = ondie(3, 303);
        5: target = ondie(0, 302);
        6: target = external(60);
        default: target = external(61);
      endcase
      r = scoreboard::bench_below(100);
      if (r < 40) begin
        void'(read(target));
      end else if (r < 70) begin
        void'(full(target));
      end else begin
        void'(partial(target));
      end
      if (scoreboard::bench_chance(10)) begin
        scoreboard::send_idle(1);
      end
    end
    drain();
  endtask

  // the controller takes nothing, so every external write keeps its hazard entry
  task automatic hold_external(int base, bit writes = 1'b0);
    drain();
    dram_ready_pct = 100;
    core_cycles(40);
    dram_ready_pct = 0;
    core_cycles(2);
    for (int i = 0; i < 4; i++) begin
      if (writes) begin
        void'(full(external(base + i)));
      end else begin
        void'(read(external(base + i)));
      end
    end
  endtask

  // every word delivered, or none for 200 cycles because dispatch waits for the controller
  task automatic wait_dispatch(int cycles);
    int waiting;
    int still;
    waiting = undelivered.size();
    still = 0;
    while (waiting > 0 && still < 200) begin
      core_cycles(1);
      still = undelivered.size() == waiting ? still + 1 : 0;
      waiting = undelivered.size();
    end
    core_cycles(cycles);
  endtask

  task automatic release_external();
    wait_dispatch(300);
    dram_ready_pct = 100;
    drain();
  endtask

  // a read that must come from the write buffer, because its full write is still in ext_queue. The reorder
  // buffer fills behind the first command that waits for the controller (first, or -1 while there is none),
  // so the check is dropped once a held read could wait for a reorder entry.
  function automatic int held_read(logic [31:0] addr, int first);
    int seq;
    seq = read(addr);
    commands[seq].must_forward = first < 0 || seq - first < 120;
    return seq;
  endfunction

  function automatic void forget_row(ref int rows[$], input int row);
    foreach (rows[k]) begin
      if (rows[k] == row) begin
        rows.delete(k);
        return;
      end
    end
  endfunction

  // one external write of a round, sometimes to an address that already has a full write held
  function automatic void table_ext_write(ref logic [31:0] ext_full[$], ref logic [31:0] ext_partial[$],
                                          ref int ext_next, input int ext_full_pct, input int read_pct,
                                          input int first);
    logic [31:0] addr;
    int          pick;
    bit          rewrite;
    rewrite = ext_full.size() > 1 && scoreboard::bench_chance(25);
    if (rewrite) begin
      pick = scoreboard::bench_below(ext_full.size());
      addr = ext_full[pick];
      ext_full.delete(pick);
    end else begin
      addr = external(ext_next);
      ext_next++;
    end
    if (scoreboard::bench_chance(ext_full_pct)) begin
      void'(full(addr));
      ext_full.push_back(addr);
      if (rewrite || scoreboard::bench_chance(read_pct)) begin
        void'(held_read(addr, first));
      end
    end else begin
      void'(partial(addr));
      ext_partial.push_back(addr);
    end
    if (ext_full.size() > 0 && scoreboard::bench_chance(read_pct)) begin
      void'(held_read(ext_full[scoreboard::bench_below(ext_full.size())], first));
    end
  endfunction

  // segments of a round: a negative count is a run of external writes, a positive one a burst of writes
  // to the bank with other commands in between, a count above 100 a burst of partial writes alone, and
  // a count above 200 a burst of partial writes each followed by an external write.
  task automatic table_round(int bank, int round, int segments[$], int ext_full_pct = 60);
    logic [31:0] ext_full[$];
    logic [31:0] ext_partial[$];
    int          row_full[$];
    int          row_partial[$];
    int          recent[$];
    int          ext_next;
    int          row_next;
    int          ext_budget;
    int          first;

    // mem_slice takes four requests and ext_queue 48, and one more would stall dispatch until release
    ext_budget = 48;
    foreach (segments[s]) begin
      if (segments[s] < 0) begin
        ext_budget += segments[s];
      end else if (segments[s] > 200) begin
        ext_budget -= segments[s] - 200;
      end
    end

    // writes fill mem_slice, so nothing waits in the reorder buffer until the first read for the controller
    first = -1;
    hold_external(1000 + 4 * round, 1'b1);
    ext_next = 5000 + 64 * round;
    row_next = (round * 19) % 64;

    foreach (segments[s]) begin
      if (segments[s] < 0) begin
        for (int i = 0; i < -segments[s]; i++) begin
          table_ext_write(ext_full, ext_partial, ext_next, ext_full_pct, 30, first);
        end
      end else if (segments[s] > 200) begin
        for (int i = 0; i < segments[s] - 200; i++) begin
          void'(partial(ondie(bank, row_next)));
          row_partial.push_back(row_next);
          recent.push_back(row_next);
          row_next = (row_next + 1) % 64;
          table_ext_write(ext_full, ext_partial, ext_next, ext_full_pct, 0, first);
        end
      end else if (segments[s] > 100) begin
        for (int i = 0; i < segments[s] - 100; i++) begin
          void'(partial(ondie(bank, row_next)));
          row_partial.push_back(row_next);
          recent.push_back(row_next);
          row_next = (row_next + 1) % 64;
        end
      end else begin
        for (int i = 0; i < segments[s]; i++) begin
          int row;
          int r;

          // rewrite a row a few writes back, while its first write is still queued
          if (recent.size() > 6 && scoreboard::bench_chance(30)) begin
            row = recent[recent.size() - 3 - scoreboard::bench_below(4)];
            forget_row(row_partial, row);
            forget_row(row_full, row);
            void'(full(ondie(bank, row)));
            row_full.push_back(row);
            void'(read(ondie(bank, row)));
          end else begin
            row = row_next;
            row_next = (row_next + 1) % 64;
            if (scoreboard::bench_chance(70)) begin
              void'(partial(ondie(bank, row)));
              row_partial.push_back(row);
            end else begin
              void'(full(ondie(bank, row)));
              row_full.push_back(row);
            end
          end
          recent.push_back(row);

          // reads that hit a full write, and commands that match nothing
          r = scoreboard::bench_below(100);
          if (r < 12 && row_full.size() > 0) begin
            void'(read(ondie(bank, row_full[scoreboard::bench_below(row_full.size())])));
          end else if (r < 18) begin
            void'(read(ondie((bank + 1 + scoreboard::bench_below(3)) % 4, 64 + scoreboard::bench_below(64))));
          end else if (r < 22) begin
            void'(full(ondie((bank + 1 + scoreboard::bench_below(3)) % 4, 64 + scoreboard::bench_below(64))));
          end else if (r < 28 && ext_full.size() > 0) begin
            void'(held_read(ext_full[scoreboard::bench_below(ext_full.size())], first));
          end else if (r < 30 && ext_budget > 0) begin
            first = first < 0 ? next_seq : first;
            void'(read(external(20000 + 64 * round + ext_budget)));
            ext_budget--;
          end
        end
      end
    end

    // reads that wait: partial writes to the bank, then those held for the controller
    foreach (ext_full[k]) begin
      void'(held_read(ext_full[k], first));
    end
    foreach (row_partial[k]) begin
      void'(read(ondie(bank, row_partial[k])));
    end
    foreach (ext_partial[k]) begin
      void'(read(ext_partial[k]));
    end
    release_external();
  endtask

  // an external write at the head of ext_queue, with mem_slice full, still holds its entry. The controller
  // takes one request at a time, so that each of the last writes waits at the head in turn, and a read of
  // the head must then be forwarded.
  task automatic head_round(int bank, int round, int held, int burst, int heads);
    logic [31:0] head[$];
    int          first;
    int          rows[$];
    longint      start_ps;

    first = next_seq;
    hold_external(1000 + 4 * round);
    for (int i = 0; i < held; i++) begin
      void'(full(external(200 + 24 * round + i)));
    end
    for (int i = 0; i < burst + heads; i++) begin
      rows.push_back((round * 19 + i) % 64);
      void'(partial(ondie(bank, rows[i])));
      if (i >= burst) begin
        head.push_back(external(200 + 24 * round + held + i - burst));
        void'(full(head[i - burst]));
      end
    end
    wait_dispatch(100);

    // mem_slice keeps the four requests ahead of the head
    dram_take_limit = dram_requests + held;
    dram_ready_pct = 100;
    foreach (head[i]) begin
      start_ps = now_ps();
      while (dram_requests < dram_take_limit && now_ps() - start_ps < 1000000) begin
        core_cycles(1);
      end
      if (dram_requests < dram_take_limit) begin
        fail($sformatf("controller took %0d of %0d requests", dram_requests, dram_take_limit));
      end
      core_cycles(20);
      void'(held_read(head[i], first));
      core_cycles(20);
      dram_take_limit++;
    end
    foreach (rows[i]) begin
      void'(read(ondie(bank, rows[i])));
    end
    dram_take_limit = -1;
    drain();
  endtask

  // 47 held external writes take entries 0 to 46, and a partial burst to one bank cycles through 47 to 62
  // with one of them open at a time. A full write to the next bank takes that one, so the external write
  // behind it usually finds only entry 63. A read of the held write is then forwarded, or waits for the
  // free of entry 63 if the write is partial.
  task automatic last_entry_round(int round, int bank, int burst, bit whole);
    logic [31:0] target;
    int          first;

    first = next_seq;
    hold_external(1400 + 4 * round);
    for (int i = 0; i < 47; i++) begin
      void'(full(external(30000 + 64 * round + i)));
    end
    for (int i = 0; i < burst; i++) begin
      void'(partial(ondie(bank, i)));
    end
    void'(full(ondie((bank + 1) % 4, 100 + round)));

    target = external(30000 + 64 * round + 47);
    if (whole) begin
      void'(full(target));
    end else begin
      void'(partial(target));
    end
    void'(full(ondie((bank + 3) % 4, 120 + round)));
    if (whole) begin
      void'(held_read(target, first));
    end else begin
      void'(read(target));
    end
    release_external();
  endtask

  // entries in use are at most 48 external writes (ext_queue) and about 18 on-die writes: one bank's 16
  // credits, because two banks busy with partial writes drain as fast as dispatch issues, and one or two
  // writes performed but not yet freed. That is more than the 64 entries, so every entry is reached.
  // External writes ahead of a bank burst take the low entries and the bank the top ones. An external
  // write right behind a bank write mostly takes the entry that the bank freed a cycle earlier, so the top
  // entries get external writes mainly from one that waits for a full table. Entry 63 gets one only in
  // the last rounds, because a freed bank entry below it is otherwise open when an external write issues.
  // Each bank's first write into an entry is partial and is read back, because an entry whose free is
  // lost stays valid and only a read that waits on it shows that.
  task automatic test_table();
    int patterns[7][$];
    int fills[4][$];

    dram_delay_min = 1;
    dram_delay_max = 12;
    dram_perform_pct = 80;
    for (int bank = 0; bank < 4; bank++) begin
      table_round(bank, bank, '{140}, 0);
      table_round(bank, 4 + bank, '{-48, 140}, 0);
    end
    preload(64);
    drain();

    patterns[0] = '{-14, 140, -2, 10};
    patterns[1] = '{134, -4, 106, -4, 106, -4, 10};
    patterns[2] = '{-6, 134, -4, 108, -4, 10};
    patterns[3] = '{130, -14, 10};
    patterns[4] = '{-15, 136, -1, 20};
    patterns[5] = '{-14, 40};
    patterns[6] = '{-12, 134, -1, 101, -1, 101, -1, 101, -1, 101, 10};
    for (int round = 8; round < 36; round++) begin
      table_round(round % 4, round, patterns[(round / 4 + round) % 7]);
    end

    // external writes under, beside and over a bank burst
    fills[0] = '{-48, 136, 10};
    fills[1] = '{-32, 132, 216, 108};
    fills[2] = '{-16, 132, 232, 108};
    fills[3] = '{132, 248, 108};
    for (int round = 36; round < 52; round++) begin
      table_round(round % 4, round, fills[(round / 4) % 4]);
    end

    // the last external writes wait for a full table and take the bank entries that free first
    for (int round = 52; round < 84; round++) begin
      table_round(round % 4, round, '{-47 + round % 2, 120 + (round * 7) % 17, -1 - round % 2});
    end
    for (int round = 84; round < 100; round++) begin
      head_round(round % 4, round, 12 + 2 * (round % 2), 22 + 3 * ((round / 2) % 8), 4 - 2 * (round % 2));
    end

    // an external write in the last entry
    for (int round = 0; round < 8; round++) begin
      last_entry_round(round, round % 4, 23 + round, round % 2);
    end
  endtask

  task automatic test_slots();
    preload(32);
    drain();

    // partial writes at tap 0, reads of other rows there, reads at tap 1 in between
    for (int k = 0; k < 40; k++) begin
      void'(partial(ondie(0, k % 16)));
      void'(read(ondie(1, scoreboard::bench_below(32))));
      void'(partial(ondie(2, k % 16)));
      void'(read(ondie(3, scoreboard::bench_below(32))));
      void'(read(ondie(0, 16 + k % 16)));
      void'(read(ondie(1, scoreboard::bench_below(32))));
      void'(read(ondie(2, 16 + k % 16)));
      void'(read(ondie(3, scoreboard::bench_below(32))));
    end

    // both banks at tap 0 late at once
    for (int k = 0; k < 40; k++) begin
      void'(partial(ondie(0, k % 16)));
      void'(partial(ondie(2, (k + 5) % 16)));
      void'(read(ondie(0, 16 + scoreboard::bench_below(16))));
      void'(read(ondie(2, 16 + scoreboard::bench_below(16))));
      void'(read(ondie(1, scoreboard::bench_below(32))));
      void'(read(ondie(3, scoreboard::bench_below(32))));
    end

    // random mix
    for (int k = 0; k < 400; k++) begin
      int bank;
      if (k % 2 == 0) begin
        bank = scoreboard::bench_chance(50) ? 0 : 2;
        if (scoreboard::bench_chance(40)) begin
          void'(partial(ondie(bank, scoreboard::bench_below(16))));
        end else begin
          void'(read(ondie(bank, 16 + scoreboard::bench_below(16))));
        end
      end else begin
        void'(read(ondie(scoreboard::bench_chance(50) ? 1 : 3, scoreboard::bench_below(32))));
      end
    end
    drain();

    // merged rows read back
    for (int row = 0; row < 16; row++) begin
      void'(read(ondie(0, row)));
      void'(read(ondie(2, row)));
    end
    drain();

    // rows of the deep half (row bit 8) and their twins in the other half, each written after the other once
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      int row;
      row = (1 << bit_index) - 1;
      for (int bank = 0; bank < 4; bank++) begin
        void'(full(ondie(bank, row ^ 9'h100)));
        void'(full(ondie(bank, row)));
        void'(read(ondie(bank, row ^ 9'h100)));
        void'(full(ondie(bank, row ^ 9'h100)));
        void'(read(ondie(bank, row)));
        void'(partial(ondie(bank, row)));
        void'(read(ondie(bank, row ^ 9'h100)));
        void'(read(ondie(bank, row)));
      end
    end
    drain();
  endtask

  task automatic test_external();
    int injected_before;
    int errors_cleared;

    dram_ready_pct = 50;
    dram_delay_min = 0;
    dram_delay_max = 40;
    dram_perform_pct = 60;
    dram_error_pct = 10;
    preload(32);
    drain();

    // mixed on-die and external traffic
    for (int i = 0; i < 400; i++) begin
      logic [31:0] target;
      int          r;
      target = external(scoreboard::bench_below(12));
      r = scoreboard::bench_below(100);
      if (r < 45) begin
        void'(read(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
      end else if (r < 70) begin
        void'(read(target));
      end else if (r < 85) begin
        void'(full(target));
      end else begin
        void'(partial(target));
      end
    end
    drain();

    // requests held back until the hazard table is full
    dram_error_pct = 0;
    dram_ready_pct = 0;
    for (int i = 0; i < 80; i++) begin
      void'(full(external(100 + i)));
    end
    for (int i = 0; i < 20; i++) begin
      void'(read(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
    end
    core_cycles(400);
    dram_ready_pct = 100;
    drain();
    for (int i = 0; i < 80; i += 3) begin
      void'(read(external(100 + i)));
    end
    drain();

    // responses with ids that no read waits for
    dram_ready_pct = 80;
    injected_before = dram_injected;
    for (int i = 0; i < 150; i++) begin
      void'(read(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
    end
    core_cycles(20);
    for (int i = 0; i < 6; i++) begin
      dram_inject.push_back(scoreboard::bench_below(128));
    end
    drain();
    wait_until_injected(injected_before + 6);
    core_cycles(70);
    reg_expect(REG_RSP_DISCARDS, 32'd6);
    reg_expect(REG_MEM_ERRORS, dram_error_responses);
    reg_write_expect(REG_RSP_DISCARDS, 32'hffff_ffff);
    reg_expect(REG_RSP_DISCARDS, 32'd0);
    reg_write_expect(REG_MEM_ERRORS, 32'h1);
    reg_expect(REG_MEM_ERRORS, 32'd0);
    errors_cleared = dram_error_responses;

    // an external read in every reorder entry, then a second response for every id
    dram_error_pct = 0;
    dram_ready_pct = 100;
    for (int i = 0; i < 128; i++) begin
      void'(read(external(i % 12)));
    end
    drain();
    core_cycles(20);
    injected_before = dram_injected;
    for (int id = 0; id < 128; id++) begin
      dram_inject.push_back(7'(id));
    end
    wait_until_injected(injected_before + 128);
    core_cycles(70);
    reg_expect(REG_RSP_DISCARDS, 32'd128);
    reg_write_expect(REG_RSP_DISCARDS, 32'h0);

    // bank returns and external data meeting at the reorder buffer
    dram_ready_pct = 90;
    dram_delay_min = 0;
    dram_delay_max = 3;
    dram_perform_pct = 100;
    dram_error_pct = 5;
    for (int i = 0; i < 300; i++) begin
      if (i % 5 == 0) begin
        void'(read(external(scoreboard::bench_below(12))));
      end else begin
        void'(read(ondie(scoreboard::bench_below(4), scoreboard::bench_below(32))));
      end
    end
    drain();
    core_cycles(70);
    reg_expect(REG_MEM_ERRORS, dram_error_responses - errors_cleared);

    $display("controller: %0d requests (%0d reads, %0d writes), %0d responses, %0d errors, %0d unexpected",
             dram_requests, dram_read_requests, dram_write_requests, dram_responses, dram_error_responses,
             dram_injected);
    $display("controller: responses offered %0d cycles, %0d of them refused, %0d performed out of order",
             dram_rsp_busy_cycles, dram_rsp_stalls, dram_reordered);
    if (dram_error_responses == 0 || dram_rsp_stalls == 0 || dram_reordered == 0) begin
      fail("the external run reached no error response, no refused response or no reordering");
    end
  endtask

  task automatic test_stall();
    int     first;
    int     stall_first;
    longint pause_before;

    dram_ready_pct = 100;
    dram_delay_min = 2;
    dram_delay_max = 6;
    preload(64);
    drain();

    pause_before = rx_pause_edges;
    first = next_seq;
    for (int i = 0; i < 150; i++) begin
      void'(random_ondie(64, 60));
    end
    stall_first = next_seq;

    // reads behind partial writes of the same row
    for (int i = 0; i < 6; i++) begin
      void'(partial(ondie(i % 4, 64 + i)));
      void'(read(ondie(i % 4, 64 + i)));
      for (int k = 0; k < 10; k++) begin
        void'(random_ondie(64, 60));
      end
    end

    // a long run of partial writes to one bank
    for (int i = 0; i < 40; i++) begin
      void'(partial(ondie(1, 80 + i)));
    end
    for (int i = 0; i < 60; i++) begin
      void'(random_ondie(64, 60));
    end
    for (int i = 0; i < 16; i++) begin
      void'(partial(ondie(i % 4, 130 + i)));
      void'(read(ondie(i % 4, 130 + i)));
    end
    for (int i = 0; i < 200; i++) begin
      void'(random_ondie(64, 60));
    end
    drain();

    check_stream(first, stall_first - 1, "stream ahead of the stalls");
    foreach (commands[seq]) begin
      if (seq >= first && seq < stall_first && commands[seq].rx_edge_ps < 0) begin
        fail("stream word never delivered");
      end
    end
    $display("rx_pause high at %0d rx edges during the stalls", rx_pause_edges - pause_before);
    if (rx_pause_edges == pause_before) begin
      fail("the stalls never raised rx_pause, so the run shows nothing about lost words");
    end
  endtask

  // the TX side drains slower than the core fills, so every response waits behind tx_ready
  task automatic test_backpressure();
    longint pause_before;

    dram_ready_pct = 100;
    dram_delay_min = 2;
    dram_delay_max = 8;
    preload(64);
    drain();

    pause_before = rx_pause_edges;
    for (int i = 0; i < 1500; i++) begin
      if (i % 20 == 7) begin
        void'(read(external(scoreboard::bench_below(16))));
      end else begin
        void'(random_ondie(64, 60));
      end
      if (scoreboard::bench_chance(1)) begin
        scoreboard::send_idle(1 + scoreboard::bench_below(10));
      end
    end
    drain();

    $display("rx_pause high at %0d rx edges behind the TX side", rx_pause_edges - pause_before);
    if (rx_pause_edges == pause_before) begin
      fail("the TX side never held the stream back as far as rx_pause");
    end
  endtask

  task automatic test_crc();
    int errors;
    errors = 0;
    preload(16);
    drain();

    // a rejected command leaves memory alone
    for (int i = 0; i < 6; i++) begin
      logic [31:0] target;
      target = i < 4 ? ondie(i, 100 + i) : external(70 + i);
      void'(full(target));
      void'(bad_crc(4'h2, target));
      void'(read(target));
      void'(bad_opcode(target));
      void'(read(target));
      void'(bad_crc(4'h1, target));
      errors += 3;
    end

    // errors in a stream of good commands
    for (int i = 0; i < 300; i++) begin
      logic [31:0] target;
      int          r;
      if (scoreboard::bench_chance(80)) begin
        target = ondie(scoreboard::bench_below(4), scoreboard::bench_below(16));
      end else begin
        target = external(scoreboard::bench_below(8));
      end
      r = scoreboard::bench_below(100);
      if (r < 15) begin
        void'(bad_crc(scoreboard::bench_chance(50) ? 4'h1 : 4'h2, target));
        errors++;
      end else if (r < 25) begin
        void'(bad_opcode(target));
        errors++;
      end else if (r < 32) begin
        void'(reserved_set(scoreboard::bench_chance(50) ? 4'h1 : 4'h2, target));
      end else if (r < 65) begin
        void'(read(target));
      end else if (r < 85) begin
        void'(full(target));
      end else begin
        void'(partial(target));
      end
      if (scoreboard::bench_chance(5)) begin
        scoreboard::send_idle(1 + scoreboard::bench_below(3));
      end
    end
    drain();
    core_cycles(70);
    reg_expect(REG_CMD_ERRORS, errors);
    reg_write_expect(REG_CMD_ERRORS, 32'h1234_5678);
    reg_expect(REG_CMD_ERRORS, 32'd0);
    core_cycles(40);

    for (int i = 0; i < 40; i++) begin
      if (i % 8 == 3) begin
        if (scoreboard::bench_chance(50)) begin
          void'(bad_crc(4'h1, ondie(0, 3)));
        end else begin
          void'(bad_opcode(ondie(1, 4)));
        end
      end else begin
        void'(random_ondie(16, 50));
      end
    end
    drain();
    cmd_errors_expected = 5;
  endtask

  // register port with one side reset after an odd or even count of accesses
  task automatic pad_accesses(bit odd_after_next);
    while ((reg_accesses_since_reset + 1) % 2 != (odd_after_next ? 1 : 0)) begin
      reg_expect(REG_LAB_ID, LAB_ID_VALUE);
    end
  endtask

  task automatic regport_core_reset(bit odd);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    pad_accesses(odd);
    reg_write_expect(REG_WINDOW_BASE, 32'h1234_5800);
    core_reset(4 * core_period_ps, 1'b1);

    // this access starts before the reset reaches the mgmt side, so it may end with reg_error
    reg_access(1'b0, REG_WINDOW_BASE, 32'h0, rdata, error, done, 1'b1);
    if (rdata !== 32'h0) begin
      fail($sformatf("after a core reset (%s accesses) WINDOW_BASE read %h error %b", odd ? "odd" : "even",
                     rdata, error));
    end
    scoreboard::note($sformatf("first access after a short core reset: error %b", error));
    reg_expect(REG_WINDOW_BASE, 32'h0);
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);
    reg_write_expect(REG_WINDOW_BASE, 32'h0000_7800);
    reg_expect(REG_WINDOW_BASE, 32'h0000_7800);
    reg_write_expect(REG_WINDOW_BASE, 32'h0);
    reg_expect(REG_WINDOW_BASE, 32'h0);
    close_window();
  endtask

  task automatic regport_core_reset_in_access();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    bit          finished;
    longint      fall_ps;
    finished = 1'b0;
    fork
      begin
        reg_access(1'b1, REG_WINDOW_BASE, 32'h5555_5800, rdata, error, done);
        finished = 1'b1;
      end
    join_none
    @(posedge mgmt_clk);
    fall_ps = now_ps() + 100;
    core_reset(4 * core_period_ps, 1'b1);
    while (!finished) begin
      #1;
    end
    if (!done || !error) begin
      fail($sformatf("access cut by a core reset ended with ack %b error %b", done, error));
    end
    if (now_ps() > fall_ps + 18 * mgmt_period_ps) begin
      fail("access cut by a core reset not acknowledged within 16 mgmt cycles");
    end
    reg_expect(REG_WINDOW_BASE, 32'h0);
    repeat (20) @(posedge mgmt_clk);
    reg_expect(REG_WINDOW_BASE, 32'h0);
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);
    close_window();
  endtask

  task automatic regport_mgmt_reset(bit odd);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    pad_accesses(odd);
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b0;
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    reg_accesses_since_reset = 0;
    reg_access(1'b0, REG_WINDOW_BASE, 32'h0, rdata, error, done, 1'b1);
    if (rdata !== {window_base, 11'd0} || error) begin
      fail($sformatf("after a mgmt reset (%s accesses) WINDOW_BASE read %h error %b", odd ? "odd" : "even",
                     rdata, error));
    end
    reg_expect(REG_CMD_ERRORS, cmd_errors_expected);
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);
  endtask

  task automatic regport_mgmt_reset_in_write();
    logic [31:0] rdata;
    logic [31:0] first;
    bit          error;
    bit          done;
    bit          finished;
    finished = 1'b0;
    fork
      begin
        reg_access(1'b1, REG_WINDOW_BASE, 32'h0000_a800, rdata, error, done);
        finished = 1'b1;
      end
    join_none
    @(posedge mgmt_clk);
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b0;
    repeat (2) @(posedge mgmt_clk);
    #0.1;
    while (!finished) begin
      #1;
    end
    if (done) begin
      fail("access abandoned by a mgmt reset was acknowledged");
    end
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    reg_accesses_since_reset = 0;
    reg_access(1'b0, REG_WINDOW_BASE, 32'h0, first, error, done, 1'b1);
    if (first !== 32'h0 && first !== 32'h0000_a800) begin
      fail($sformatf("WINDOW_BASE %h after a write cut by a mgmt reset", first));
    end
    repeat (20) @(posedge mgmt_clk);
    reg_expect(REG_WINDOW_BASE, first);
    reg_write_expect(REG_WINDOW_BASE, 32'h0);
    reg_expect(REG_WINDOW_BASE, 32'h0);
  endtask

  // a request kept up through a mgmt reset is a new access after it
  task automatic regport_request_through_reset();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    reg_hold_through_reset = 1'b1;
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b0;
    #3;
    fork
      reg_access(1'b0, REG_LAB_ID, 32'h0, rdata, error, done, 1'b1);
    join_none
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    #1;
    while (reg_busy) begin
      #1;
    end
    reg_hold_through_reset = 1'b0;
    if (!done || rdata !== LAB_ID_VALUE || error) begin
      fail($sformatf("access requested during a mgmt reset ended with ack %b data %h error %b", done, rdata, error));
    end
    reg_accesses_since_reset = 1;
  endtask

  task automatic mgmt_reset_in_traffic();
    logic [31:0] rdata;
    bit          error;
    bit          done;
    longint      start_ps;

    // reset while an access waits for its acknowledge
    fork
      reg_access(1'b0, REG_LAB_ID, 32'h0, rdata, error, done);
    join_none
    @(posedge mgmt_clk);
    @(posedge mgmt_clk);
    #1;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #0.5;
    while (reg_busy) begin
      #1;
    end
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    reg_accesses_since_reset = 0;
    reg_access(1'b0, REG_WINDOW_BASE, 32'h0, rdata, error, done, 1'b1);
    if (rdata !== {window_base, 11'd0} || error) begin
      fail($sformatf("first access after a mgmt reset read %h error %b", rdata, error));
    end

    // reset while reg_ack is high
    fork
      reg_access(1'b0, REG_RSP_DISCARDS, 32'h0, rdata, error, done);
    join_none
    start_ps = now_ps();
    while (reg_ack !== 1'b1 && now_ps() - start_ps < 2000000) begin
      #0.1;
    end
    #0.5;
    mgmt_rst_n = 1'b0;
    repeat (2) @(posedge mgmt_clk);
    #0.5;
    while (reg_busy) begin
      #1;
    end
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    reg_accesses_since_reset = 0;
    reg_access(1'b0, REG_LAB_ID, 32'h0, rdata, error, done, 1'b1);
    if (rdata !== LAB_ID_VALUE || error) begin
      fail($sformatf("first access after a mgmt reset read LAB_ID %h error %b", rdata, error));
    end
  endtask

  // a mgmt reset right after a counter clear, with counted events in between, must not repeat the clear
  task automatic regport_mgmt_reset_after_clear(bit odd);
    pad_accesses(odd);
    reg_write_expect(REG_CMD_ERRORS, 32'h0);
    for (int i = 0; i < 3; i++) begin
      void'(bad_crc(4'h1, ondie(i, 5)));
    end
    drain();
    core_cycles(70);
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b0;
    @(posedge mgmt_clk);
    #0.1;
    mgmt_rst_n = 1'b1;
    last_reset_rise_ps = now_ps();
    reg_accesses_since_reset = 0;
    repeat (20) @(posedge mgmt_clk);
    reg_expect(REG_CMD_ERRORS, 32'd3);
    cmd_errors_expected = 3;
  endtask

  // test_mode holds every synchronized reset inactive, so pulses on the four reset ports change nothing
  task automatic resets_in_test_mode();
    logic [31:0] drops;
    longint      pause_before;

    settle();
    reg_write_expect(REG_CMD_ERRORS, 32'h0);
    void'(bad_crc(4'h1, ondie(0, 3)));
    void'(bad_opcode(ondie(1, 3)));
    drain();
    core_cycles(70);
    reg_expect(REG_CMD_ERRORS, 32'd2);
    reg_read(REG_RX_DROPS, drops);
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);

    test_mode = 1'b1;
    pause_before = rx_pause_edges;
    traffic_external = 1'b1;
    traffic_partial = 1'b1;
    traffic_on = 1'b1;
    core_cycles(100);
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    core_cycles(8);
    #0.3;
    core_rst_n = 1'b1;
    core_cycles(60);
    @(posedge rx_clk);
    #0.3;
    rx_rst_n = 1'b0;
    repeat (8) @(posedge rx_clk);
    #0.3;
    rx_rst_n = 1'b1;
    core_cycles(60);
    @(posedge tx_clk);
    #0.3;
    tx_rst_n = 1'b0;
    repeat (8) @(posedge tx_clk);
    #0.3;
    tx_rst_n = 1'b1;
    core_cycles(60);

    // reg_rdata still holds LAB_ID, which a mgmt reset would clear
    @(posedge mgmt_clk);
    #0.3;
    mgmt_rst_n = 1'b0;
    repeat (3) @(posedge mgmt_clk);
    #0.3;
    mgmt_rst_n = 1'b1;
    traffic_on = 1'b0;
    drain();

    // the synchronizers refill two edges after each port rises
    repeat (3) @(posedge mgmt_clk);
    test_mode = 1'b0;
    if (rx_pause_edges != pause_before) begin
      fail($sformatf("rx_pause high at %0d rx edges while test_mode held the resets off",
                     rx_pause_edges - pause_before));
    end
    reg_expect(REG_CMD_ERRORS, 32'd2);
    reg_expect(REG_RX_DROPS, drops);
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    logic [31:0] drops;
    int          stale_count;
    int          lost_before;

    dram_ready_pct = 80;
    dram_delay_min = 30;
    dram_delay_max = 90;
    dram_perform_pct = 50;
    preload(32);
    settle();
    reg_expect(REG_RX_DROPS, 32'h0);

    // core reset with external reads outstanding
    traffic_external = 1'b1;
    traffic_partial = 1'b1;
    traffic_on = 1'b1;
    core_cycles(200);
    while (dram_outstanding_reads < 3) begin
      core_cycles(1);
    end
    core_reset_in_traffic(20 * core_period_ps, stale_count);
    core_cycles(70);
    reg_expect(REG_RSP_DISCARDS, stale_count);
    reg_read(REG_RX_DROPS, drops);
    if (drops < rx_drops_min || drops > rx_drops_max) begin
      fail($sformatf("RX_DROPS %0d after the core reset, expected %0d to %0d", drops, rx_drops_min, rx_drops_max));
    end

    // a core reset shorter than a cycle
    core_cycles(100);
    core_reset_in_traffic(300, stale_count);
    if (!offered_after(window.rise_ps)) begin
      fail("no word offered in the first rx cycle after the short core reset");
    end
    core_cycles(70);
    reg_expect(REG_RSP_DISCARDS, stale_count);
    reg_read(REG_RX_DROPS, rdata);
    if (rdata - drops < rx_drops_min || rdata - drops > rx_drops_max) begin
      fail($sformatf("RX_DROPS rose by %0d in a short core reset, expected %0d to %0d", rdata - drops, rx_drops_min,
                     rx_drops_max));
    end

    // tx reset
    core_cycles(200);
    lost_before = skipped_tx;
    tx_reset_in_traffic(12);
    core_cycles(300);

    // rx resets, long and short, with nothing that can stall so that rx_fifo holds few words
    traffic_external = 1'b0;
    traffic_partial = 1'b0;
    dram_delay_min = 2;
    dram_delay_max = 10;
    core_cycles(300);
    rx_reset(20);
    core_cycles(70);
    reg_read(REG_RX_DROPS, rdata);
    if (rdata < rx_drops_min || rdata > rx_drops_max) begin
      fail($sformatf("RX_DROPS %0d after the rx reset, expected %0d to %0d", rdata, rx_drops_min, rx_drops_max));
    end
    core_cycles(100);
    rx_reset(3);
    if (!offered_after(window.rise_ps)) begin
      fail("no word offered in the first rx cycle after the short rx reset");
    end
    core_cycles(200);

    // mgmt resets, traffic running
    traffic_external = 1'b1;
    traffic_partial = 1'b1;
    mgmt_reset_in_traffic();
    core_cycles(200);
    traffic_on = 1'b0;
    settle();

    // register port around short resets of one side
    regport_core_reset(1'b1);
    regport_core_reset(1'b0);
    regport_core_reset_in_access();
    regport_mgmt_reset(1'b1);
    regport_mgmt_reset(1'b0);
    regport_mgmt_reset_in_write();
    regport_request_through_reset();

    // twice, so that one round is odd on both sides even if a mgmt reset has left the request toggle set
    regport_mgmt_reset_after_clear(1'b1);
    regport_mgmt_reset_after_clear(1'b1);

    // reset ports pulsed in test mode
    resets_in_test_mode();

    // a core reset of a quiet design keeps every word
    settle();
    core_reset(6 * core_period_ps, 1'b0);
    close_window();
    for (int row = 0; row < 32; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        void'(read(ondie(bank, row)));
      end
    end
    for (int i = 0; i < 8; i++) begin
      void'(read(external(i)));
    end
    drain();

    // traffic after all of it
    for (int i = 0; i < 200; i++) begin
      traffic_command();
    end
    drain();
    $display("responses lost to resets: %0d rx, %0d tx, %0d core", skipped_rx, skipped_tx, skipped_core);
    if (skipped_core == 0 || skipped_tx == lost_before || skipped_rx == 0) begin
      fail("a reset lost no response, so it did not meet traffic");
    end
  endtask

  task automatic test_regs();
    logic [7:0]  unmapped[12];
    logic [31:0] rdata;
    int          injected_before;
    int          stale_count;

    unmapped = '{8'h18, 8'h1c, 8'h20, 8'h40, 8'h80, 8'hfc, 8'h01, 8'h02, 8'h03, 8'h05, 8'h0b, 8'h13};

    // reset values
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);
    reg_expect(REG_WINDOW_BASE, 32'h0);
    reg_expect(REG_CMD_ERRORS, 32'h0);
    reg_expect(REG_RX_DROPS, 32'h0);
    reg_expect(REG_RSP_DISCARDS, 32'h0);
    reg_expect(REG_MEM_ERRORS, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, 1'b1);
      reg_write_expect(unmapped[i], 32'hffff_ffff, 1'b1);
    end

    // window base
    reg_write_expect(REG_WINDOW_BASE, 32'hffff_ffff);
    reg_expect(REG_WINDOW_BASE, 32'hffff_f800);
    reg_write_expect(REG_WINDOW_BASE, 32'h1234_5678);
    reg_expect(REG_WINDOW_BASE, 32'h1234_5000);
    reg_write_expect(REG_WINDOW_BASE, 32'h0);
    reg_expect(REG_WINDOW_BASE, 32'h0);

    // read-only registers keep their value
    reg_write_expect(REG_LAB_ID, 32'h0);
    reg_expect(REG_LAB_ID, LAB_ID_VALUE);

    // counters
    dram_ready_pct = 100;
    dram_delay_min = 1;
    dram_delay_max = 5;
    preload(8);
    void'(bad_crc(4'h1, ondie(0, 1)));
    void'(read(ondie(1, 1)));
    void'(bad_opcode(ondie(2, 1)));
    void'(bad_crc(4'h2, external(3)));
    drain();
    dram_error_pct = 100;
    void'(read(external(1)));
    void'(read(ondie(2, 2)));
    void'(read(external(2)));
    drain();
    dram_error_pct = 0;
    injected_before = dram_injected;
    dram_inject.push_back(7'd5);
    dram_inject.push_back(7'd77);
    wait_until_injected(injected_before + 2);
    core_cycles(70);
    reg_expect(REG_CMD_ERRORS, 32'd3);
    reg_expect(REG_MEM_ERRORS, 32'd2);
    reg_expect(REG_RSP_DISCARDS, 32'd2);
    for (int i = 0; i < 4; i++) begin
      reg_write_expect(unmapped[i], 32'h0, 1'b1);
    end
    reg_write_expect(REG_RX_DROPS, 32'hffff_ffff);
    reg_expect(REG_RX_DROPS, 32'h0);
    reg_write_expect(REG_CMD_ERRORS, 32'h0);
    reg_expect(REG_CMD_ERRORS, 32'd0);
    reg_expect(REG_MEM_ERRORS, 32'd2);
    reg_expect(REG_RSP_DISCARDS, 32'd2);
    reg_write_expect(REG_MEM_ERRORS, 32'h8000_0000);
    reg_expect(REG_MEM_ERRORS, 32'd0);
    reg_expect(REG_RSP_DISCARDS, 32'd2);
    reg_write_expect(REG_RSP_DISCARDS, 32'h0000_0001);
    reg_expect(REG_RSP_DISCARDS, 32'd0);
    reg_expect(REG_CMD_ERRORS, 32'd0);

    // drop counter: words offered while the core is in reset
    settle();
    traffic_on = 1'b1;
    core_cycles(60);
    core_reset_in_traffic(16 * core_period_ps, stale_count);
    traffic_on = 1'b0;
    drain();
    core_cycles(70);
    reg_read(REG_RX_DROPS, rdata);
    if (rdata == 0 || rdata < rx_drops_min || rdata > rx_drops_max) begin
      fail($sformatf("RX_DROPS %0d, expected %0d to %0d and not zero", rdata, rx_drops_min, rx_drops_max));
    end
    reg_write_expect(REG_RX_DROPS, 32'h0);
    reg_expect(REG_RX_DROPS, rdata);
    rx_reset(4);
    core_cycles(70);
    reg_expect(REG_RX_DROPS, 32'h0);

    // a moved window: the same rows answer at the new base, the old base goes to the controller
    preload(8);
    settle();
    reg_write_expect(REG_WINDOW_BASE, 32'h0040_0000);
    injected_before = dram_requests;
    for (int row = 0; row < 8; row++) begin
      void'(read(ondie(row % 4, row)));
      void'(read(32'h0000_0000 + row * 5));
      void'(full(32'h0000_0040 + row));
      void'(read(32'h0000_0040 + row));
    end
    void'(full(ondie(1, 9)));
    drain();
    if (dram_requests - injected_before != 16) begin
      fail($sformatf("%0d requests from the old window, expected 16", dram_requests - injected_before));
    end
    settle();
    reg_write_expect(REG_WINDOW_BASE, 32'h0);
    void'(read(ondie(1, 9)));
    for (int row = 0; row < 8; row++) begin
      void'(read(ondie(row % 4, row)));
    end
    drain();
    cmd_errors_expected = 0;
  endtask

  task automatic run_test();
    scoreboard::clear_image();
    scoreboard::check_crc_example();
    reset_all();
    case (test_name)
      "workload": test_workload();
      "hazards": test_hazards();
      "table": test_table();
      "slots": test_slots();
      "external": test_external();
      "stall": test_stall();
      "crc": test_crc();
      "backpressure": test_backpressure();
      "resets": test_resets();
      "regs": test_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain();
    core_cycles(70);
    if (test_name != "resets" && test_name != "regs") begin
      reg_expect(REG_RX_DROPS, 32'h0);
      reg_expect(REG_CMD_ERRORS, cmd_errors_expected);
    end

    foreach (ext_expect[i]) begin
      if (commands[ext_expect[i]].skip == SKIP_NONE && !commands[ext_expect[i]].may_forward) begin
        fail($sformatf("external request for seq %0d (%h) never reached the controller", ext_expect[i],
                       commands[ext_expect[i]].addr));
        break;
      end
    end
    if (dram_outstanding_reads != 0) begin
      fail($sformatf("%0d external read responses never taken", dram_outstanding_reads));
    end
    if (responses_checked == 0 || read_data_checked == 0) begin
      fail("no response or no read data checked");
    end
    if (lane_responses_checked != tx_pin_words) begin
      fail($sformatf("%0d words at the tx model's pins, %0d checked on the tx lanes", tx_pin_words,
                     lane_responses_checked));
    end
    $display("test %s: %0d commands, %0d responses checked, %0d reads (%0d with unknown bytes), %0d errors",
             test_name, next_seq, responses_checked, read_data_checked, read_bytes_unknown,
             error_responses_checked);
    $display("external requests %0d, register accesses %0d, rx_pause high at %0d edges", dram_requests,
             reg_accesses, rx_pause_edges);
    $display("%0d words checked on the tx lanes", lane_responses_checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    #0.01;
    run_test();
  end

endmodule

module dram_ctrl_model (
  input              core_clk,
  input              core_rst_n,
  input              test_mode,
  input              mem_req_valid,
  output reg         mem_req_ready,
  input              mem_req_write,
  input      [31:0]  mem_req_addr,
  input      [15:0]  mem_req_be,
  input      [127:0] mem_req_wdata,
  input      [6:0]   mem_req_id,
  output reg         mem_rsp_valid,
  input              mem_rsp_ready,
  output reg [6:0]   mem_rsp_id,
  output reg [127:0] mem_rsp_rdata,
  output reg         mem_rsp_error
);

  import lab_bench_pkg::*;

  typedef struct {
    int           seq;
    bit           write;
    logic [31:0]  addr;
    logic [15:0]  be;
    logic [127:0] data;
    logic [6:0]   id;
  } request_t;

  typedef struct {
    int           seq;
    logic [6:0]   id;
    logic [127:0] data;
    bit           error;
    longint       due;
    bit           injected;
  } response_t;

  request_t     requests[$];
  response_t    responses[$];
  response_t    current;
  bit           current_valid = 1'b0;
  logic [127:0] memory[logic [31:0]];
  longint       cycle = 0;
  int           edges_since_reset = 0;
  bit           reset_pulse = 1'b0;

  logic         valid_sampled = 1'b0;
  request_t     offered;
  logic         rsp_ready_sampled = 1'b0;
  logic         rst_n_sampled = 1'b0;
  bit           waiting = 1'b0;
  request_t     waiting_request;
  logic [127:0] last_write_data;
  bit           last_write_known = 1'b0;

  initial begin
    mem_req_ready = 1'b0;
    mem_rsp_valid = 1'b0;
    mem_rsp_id = '0;
    mem_rsp_rdata = '0;
    mem_rsp_error = 1'b0;
  end

  // taken 1 ps before the next edge, so that no ordering of events at the edge can matter
  always @(posedge core_clk) begin
    #((core_period_ps - 1) / 1000.0);
    valid_sampled = mem_req_valid;
    offered.write = mem_req_write;
    offered.addr = mem_req_addr;
    offered.be = mem_req_be;
    offered.data = mem_req_wdata;
    offered.id = mem_req_id;
    rsp_ready_sampled = mem_rsp_ready;
    rst_n_sampled = core_rst_n || test_mode;
  end

  function automatic bit read_id_busy(logic [6:0] id);
    foreach (requests[i]) begin
      if (!requests[i].write && requests[i].id == id) begin
        return 1;
      end
    end
    foreach (responses[i]) begin
      if (!responses[i].injected && responses[i].id == id) begin
        return 1;
      end
    end
    return current_valid && !current.injected && current.id == id;
  endfunction

  function automatic void accept();
    request_t request;
    request = offered;
    request.seq = scoreboard::match_request(request.write, request.addr, request.be, request.data);
    dram_requests++;
    if (request.write) begin
      dram_write_requests++;
      last_write_data = request.data;
      last_write_known = 1'b1;
    end else begin
      dram_read_requests++;
      if (last_write_known && request.data !== last_write_data) begin
        scoreboard::fail($sformatf("external read of %h carries write data %h, expected %h from the last write",
                                   request.addr, request.data, last_write_data));
      end
      if (read_id_busy(request.id)) begin
        scoreboard::fail($sformatf("external read id %0d issued while a read with that id is awaited", request.id));
      end
      dram_outstanding_reads++;
    end
    requests.push_back(request);
  endfunction

  // requests to one address are performed in acceptance order, others in any order
  function automatic void perform();
    int           choices[$];
    int           pick;
    request_t     request;
    logic [127:0] old;

    for (int i = 0; i < requests.size() && i < 8; i++) begin
      bit blocked;
      blocked = 0;
      for (int j = 0; j < i; j++) begin
        if (requests[j].addr == requests[i].addr) begin
          blocked = 1;
        end
      end
      if (!blocked) begin
        choices.push_back(i);
      end
    end
    pick = dram_reorder ? choices[scoreboard::model_below(choices.size())] : 0;
    if (pick != 0) begin
      dram_reordered++;
    end
    request = requests[pick];
    requests.delete(pick);

    if (memory.exists(request.addr)) begin
      old = memory[request.addr];
    end else begin
      old = scoreboard::ext_initial(request.addr);
    end
    if (request.write) begin
      memory[request.addr] = scoreboard::merge(old, request.data, request.be);
    end else begin
      response_t response;
      response.seq = request.seq;
      response.id = request.id;
      response.data = old;
      response.error = scoreboard::model_chance(dram_error_pct);
      response.due = cycle + dram_delay_min + scoreboard::model_below(dram_delay_max - dram_delay_min + 1);
      response.injected = 0;
      if (response.error) begin
        if (commands.exists(request.seq)) begin
          commands[request.seq].ext_error = 1;
        end
      end
      responses.push_back(response);
    end
  endfunction

  function automatic void choose_response();
    int ready[$];
    int pick;
    if (dram_inject.size() > 0) begin
      current.seq = -1;
      current.id = dram_inject.pop_front();
      current.data = scoreboard::model_data();
      current.error = 0;
      current.due = cycle;
      current.injected = 1;
      current_valid = 1;
      return;
    end
    foreach (responses[i]) begin
      if (responses[i].due <= cycle) begin
        ready.push_back(i);
      end
    end
    if (ready.size() == 0) begin
      return;
    end
    pick = dram_reorder ? ready[scoreboard::model_below(ready.size())] : ready[0];
    current = responses[pick];
    responses.delete(pick);
    current_valid = 1;
  endfunction

  function automatic void keep_stale_ids();
    foreach (requests[i]) begin
      if (!requests[i].write) begin
        dram_stale_ids.push_back(requests[i].id);
      end
    end
    foreach (responses[i]) begin
      if (!responses[i].injected) begin
        dram_stale_ids.push_back(responses[i].id);
      end
    end
    if (current_valid && !current.injected) begin
      dram_stale_ids.push_back(current.id);
    end
  endfunction

  // a reset pulse between two edges still resets the controller, which test_mode holds out of reset as it does LAB
  always @(negedge core_rst_n) begin
    if (!test_mode) begin
      reset_pulse = 1'b1;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (reset_pulse) begin
      edges_since_reset = 0;
    end

    // handshake outputs stay low in reset and at the first two edges after it
    if (!rst_n_sampled || edges_since_reset < 2) begin
      if (valid_sampled !== 1'b0) begin
        scoreboard::fail("mem_req_valid high at an edge in core reset or the two edges after it");
      end
      if (rsp_ready_sampled !== 1'b0) begin
        scoreboard::fail("mem_rsp_ready high at an edge in core reset or the two edges after it");
      end
    end
    edges_since_reset = rst_n_sampled ? edges_since_reset + 1 : 0;

    // the controller shares the core reset and forgets what it held
    if (!rst_n_sampled || reset_pulse) begin
      if (requests.size() > 0 || responses.size() > 0 || current_valid) begin
        keep_stale_ids();
      end
      requests.delete();
      responses.delete();
      current_valid = 0;
      dram_outstanding_reads = 0;
      waiting = 0;
      last_write_known = 1'b0;
      reset_pulse = 1'b0;
    end

    if (!rst_n_sampled) begin
      #0.05;
      mem_req_ready = 1'b0;
      mem_rsp_valid = 1'b0;
    end else begin
      // a request offered and not taken stays as it is until it is taken
      if (waiting && (!valid_sampled || offered.write != waiting_request.write
                      || offered.addr != waiting_request.addr || offered.id != waiting_request.id
                      || (offered.write && (offered.be != waiting_request.be
                                            || offered.data != waiting_request.data)))) begin
        scoreboard::fail($sformatf("mem_req to %h withdrawn or changed before it was taken", waiting_request.addr));
      end
      waiting = valid_sampled && !mem_req_ready;
      waiting_request = offered;

      if (valid_sampled && mem_req_ready) begin
        accept();
      end

      if (mem_rsp_valid) begin
        dram_rsp_busy_cycles++;
        if (rsp_ready_sampled) begin
          dram_responses++;
          if (current.injected) begin
            dram_injected++;
          end else begin
            dram_outstanding_reads--;
            if (current.error) begin
              dram_error_responses++;
            end
          end
          current_valid = 0;
        end else begin
          dram_rsp_stalls++;
        end
      end

      if (requests.size() > 0 && scoreboard::model_chance(dram_perform_pct)) begin
        perform();
      end
      if (!current_valid) begin
        choose_response();
      end

      #0.05;
      mem_req_ready = scoreboard::model_chance(dram_ready_pct);
      if (dram_take_limit >= 0 && dram_requests >= dram_take_limit) begin
        mem_req_ready = 1'b0;
      end
      mem_rsp_valid = current_valid;
      if (current_valid) begin
        mem_rsp_id = current.id;
        mem_rsp_rdata = current.data;
        mem_rsp_error = current.error;
      end else begin
        mem_rsp_id = scoreboard::model_below(128);
        mem_rsp_rdata = scoreboard::model_data();
        mem_rsp_error = scoreboard::model_chance(50);
      end
    end
  end

endmodule
