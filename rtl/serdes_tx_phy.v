module serdes_tx_phy (
  input         word_clk,
  input [255:0] tx_data,
  input         tx_valid
);

endmodule
