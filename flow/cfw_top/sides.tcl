# cfw_top pin sides

# Ports of the south edge west of centre, west to east
set south_ports {
  tck tms tdi tdo trst_n
  ring_psel ring_penable ring_pwrite ring_paddr* ring_pwdata* ring_prdata* ring_pready ring_pslverr ring_clk ring_rst_n
  scan_in* scan_out* scan_en test_mode core_rst_n core_clk
}

# Local traffic ports packed about the middle of the south edge, beside the bus end stages
set centre_ports {local_ul_* local_dl_*}
# Sample bus on the west and east edges, MAC ports north above their slices
set west_ports {sample_in*}
set east_ports {sample_out*}
