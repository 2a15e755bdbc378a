module serdes_rx_phy (
  input          word_clk,
  output [255:0] rx_data,
  output         rx_valid,
  input          rx_pause
);

endmodule
