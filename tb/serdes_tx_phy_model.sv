`timescale 1ns/1ps

module serdes_tx_phy (
  input         word_clk,
  input [255:0] tx_data,
  input         tx_valid
);

  import lab_bench_pkg::*;

  logic [255:0] data_sampled = '0;
  logic         valid_sampled = 1'b0;

  // taken 1 ps before the next edge, so that no ordering of events at the edge can matter
  always @(posedge word_clk) begin
    #((tx_period_ps - 1) / 1000.0);
    data_sampled = tx_data;
    valid_sampled = tx_valid;
  end

  always @(posedge word_clk) begin
    real now_ns;
    if (valid_sampled === 1'b1) begin
      now_ns = $realtime;
      tx_words.push_back(data_sampled);
      tx_edges.push_back(longint'(now_ns * 1000.0));
    end
  end

endmodule
