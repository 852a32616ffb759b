# cfw_top pin sides

# Ports of the south edge, west to east; MAC ports go north above their slices, the sample bus west and east
set south_ports {
  tck tms tdi tdo trst_n
  ring_psel ring_penable ring_pwrite ring_paddr* ring_pwdata* ring_prdata* ring_pready ring_pslverr ring_clk ring_rst_n
  scan_in* scan_out* scan_en test_mode core_rst_n core_clk
  local_ul_* local_dl_*
}
set west_ports {sample_in*}
set east_ports {sample_out*}
