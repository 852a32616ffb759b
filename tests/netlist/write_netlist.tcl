# Netlist of a database, without its physical-only cells

read_db $::env(NETLIST_ODB)

# Leave out taps, fillers and decaps, which have no function
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend removed [$master getName] }
  }
}

write_verilog -remove_cells $removed $::env(NETLIST_OUT)
puts "write_netlist: $::env(NETLIST_OUT) from $::env(NETLIST_ODB)"
