module serdes_rx_phy (
  input          word_clk,
  output [255:0] rx_data,
  output         rx_valid,
  input          rx_pause
);

  assign rx_data  = {256{1'b0}};
  assign rx_valid = 1'b0;

endmodule

module serdes_tx_phy (
  input         word_clk,
  input [255:0] tx_data,
  input         tx_valid
);

endmodule
