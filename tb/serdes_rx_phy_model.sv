`timescale 1ns/1ps

module serdes_rx_phy (
  input              word_clk,
  output reg [255:0] rx_data,
  output reg         rx_valid,
  input              rx_pause
);

  import lab_bench_pkg::*;

  logic [3:0] pause_history = 4'b0;
  logic       pause_sampled = 1'b0;

  initial begin
    rx_valid = 1'b0;
    rx_data = '0;
  end

  // taken 1 ps before the next edge, so that no ordering of events at the edge can matter
  always @(posedge word_clk) begin
    #((rx_period_ps - 1) / 1000.0);
    pause_sampled = rx_pause;
  end

  always @(posedge word_clk) begin
    real          now_ns;
    longint       edge_ps;
    bit           send;
    logic [255:0] word;

    now_ns = $realtime;
    edge_ps = longint'(now_ns * 1000.0);

    // a launch obeys the pause taken four edges earlier, the slowest stop allowed
    send = 1'b0;
    if (!pause_history[3] && rx_words.size() > 0) begin
      send = !rx_idle.pop_front();
      word = rx_words.pop_front();
    end
    pause_history = {pause_history[2:0], pause_sampled};
    rx_pause_log_edges.push_back(edge_ps);
    rx_pause_log_values.push_back(pause_sampled);
    if (pause_sampled) begin
      rx_pause_edges++;
    end
    if (send) begin
      rx_sent_words.push_back(word);
      rx_sent_edges.push_back(edge_ps);
    end

    #0.150;
    rx_valid = send;
    if (send) begin
      rx_data = word;
    end
  end

endmodule
