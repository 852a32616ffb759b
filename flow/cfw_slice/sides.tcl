# cfw_slice pin sides

# Ports of each side, west to east
set pin_sides {
  north {
    mac_rx_tdata* mac_rx_tkeep* mac_rx_tlast mac_rx_tuser mac_rx_tvalid
    mac_tx_tdata* mac_tx_tkeep* mac_tx_tlast mac_tx_tvalid mac_tx_tready
  }
  south {
    ring_in_* ring_out_* ring_clk ring_rst_n
    scan_in* scan_out* scan_en test_mode
    slice_id* bist_* core_rst_n core_clk
    tod* timebase*
    local_ul_* local_dl_*
  }
}

# Ports whose registers stand in the south band, against the top's buses
set south_band_ports {ring_in_* ring_out_* bist_* tod* timebase* local_ul_* local_dl_*}

# Units of the north band, under the MAC pins
set north_band_units {cfw_rx_parse cfw_match cfw_merge cfw_egress cfw_edf_pick cfw_gate}
