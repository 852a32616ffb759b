# Net names apart from cell names, after the top's repair stage

# The repair sessions insert buffers with a given cell and net name, which take numbers from one
# counter, so a new net can take the name of a new cell. On top-36 the scan session's buffer
# u_ul_bus/g_port[1].u_port/eco_scan_hold_034362 drove a net of its own name, and sign-off's
# netlist reader stopped on the final netlist. flow/net_names.tcl renames ahead of the repair
# stage; this renames the same way in the database that the filler stage reads.
read_db $::env(RESULTS_DIR)/5_2_route.odb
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
puts "net names after repair: $renamed nets renamed apart from cells"
write_db $::env(RESULTS_DIR)/5_2_route.odb
