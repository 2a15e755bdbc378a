# leaf macros that every level's simulation needs, whichever level the run judges

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "serdes_rx_phy"
lef = "views/serdes_rx_phy.lef"
lib = { slow = "views/serdes_rx_phy_ss.lib", typical = "views/serdes_rx_phy_tt.lib", fast = "views/serdes_rx_phy_ff.lib" }
model = ["tb/serdes_rx_phy_model.sv"]

[[macro]]
name = "serdes_tx_phy"
lef = "views/serdes_tx_phy.lef"
lib = { slow = "views/serdes_tx_phy_ss.lib", typical = "views/serdes_tx_phy_tt.lib", fast = "views/serdes_tx_phy_ff.lib" }
model = ["tb/serdes_tx_phy_model.sv"]
