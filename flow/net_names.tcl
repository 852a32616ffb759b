# Net names apart from cell names

# Rename each net that shares its name with a cell, in the router's database and its copy, ahead
# of any extraction. Buffers inserted with a given cell and net name take numbers from one counter,
# so a net can get the name of another inserted cell. A Verilog netlist cannot declare both, and a
# SPEF reader takes the net's nodes for the cell's pins.
read_db $::env(RESULTS_DIR)/5_2_drt.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  for {set count 1} {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {incr count} {
    set new ${name}_net$count
  }
  $net rename $new
  incr renamed
}
puts "net names: $renamed nets renamed apart from cells"
write_db $::env(RESULTS_DIR)/5_2_drt.odb
write_db $::env(RESULTS_DIR)/5_2_route.odb
