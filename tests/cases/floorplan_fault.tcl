# Faulty databases and chain logs for the top floorplan check

set out $::env(FAULT_OUT)
file mkdir $out

# Copy a chain log with one line changed and one added
proc chain_log {from to pattern replacement extra} {
  set stream [open $from]
  set text [read $stream]
  close $stream
  if {![regsub -line $pattern $text $replacement text]} { error "floorplan_fault: '$pattern' not found in $from" }
  set stream [open $to w]
  puts -nonewline $stream "$text$extra"
  close $stream
  puts "floorplan_fault: $to"
}
chain_log $::env(FAULT_TOP_CHAINS) $out/top_chains.log {^(chains: chain  3, +)\d+( flops)} {\11900\2} ""
chain_log $::env(FAULT_SLICE_CHAINS) $out/slice_chains.log {^(chains: pass, )} {\1} "chains: chain 16 was cut short\n"

# Add a signal net with one wire of two points on a layer
proc add_wire {block tech layer x0 y0 x1 y1} {
  set net [odb::dbNet_create $block "fault_wire_$layer"]
  $net setSigType SIGNAL
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$tech findLayer $layer] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
  puts "floorplan_fault: wire of [$net getName] on $layer"
}

# Top: a slice flipped, another moved off its channels, a MAC pin on the west edge, a cell in a
# keep-out, SLVT raised to 35% of the cells, and wires on M3 over a slice and on M8
read_db $::env(FAULT_TOP_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_slice2 u_slice4} { [$block findInst $name] setPlacementStatus PLACED }
[$block findInst u_slice4] setOrient MX
set slice [$block findInst u_slice2]
lassign [$slice getLocation] x y
$slice setLocation [expr {$x + 2 * $dbu}] $y

set pin [lindex [[$block findBTerm {mac_rx_tdata[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {mac_rx_tdata[0]}]]
odb::dbBox_create $pin $layer 0 [expr {100 * $dbu}] 192 [expr {100 * $dbu + 24}]
$pin setPlacementStatus PLACED

set box [[$block findInst u_slice0] getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  $inst setLocation [expr {[$box xMax] + $dbu / 2}] [expr {[$box yMin] + 100 * $dbu}]
  puts "floorplan_fault: [$inst getName] moved beside u_slice0"
  break
}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
}
set swapped 0
foreach inst [$block getInsts] {
  if {$slvt >= 0.35 * $cells} break
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "CORE" || ![string match *_R $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
  incr slvt
}
puts "floorplan_fault: $swapped cells swapped to SLVT, $slvt of $cells"

set box [[$block findInst u_slice1] getBBox]
add_wire $block [ord::get_db_tech] M3 [expr {[$box xMin] + 10 * $dbu}] [expr {[$box yMin] + 50 * $dbu}] [expr {[$box xMin] + 40 * $dbu}] [expr {[$box yMin] + 50 * $dbu}]
add_wire $block [ord::get_db_tech] M8 [expr {5 * $dbu}] [expr {10 * $dbu}] [expr {5 * $dbu}] [expr {20 * $dbu}]
write_db $out/top.odb
puts "floorplan_fault: $out/top.odb"

# Slice: a west SRAM upright, and a wire on M6
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(FAULT_SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
foreach inst [$slice_block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "floorplan_fault: [$inst getName] turned upright"
    break
  }
}
add_wire $slice_block [$slice_db getTech] M6 [expr {20 * $dbu}] [expr {20 * $dbu}] [expr {20 * $dbu}] [expr {60 * $dbu}]
odb::write_db $slice_db $out/slice.odb
puts "floorplan_fault: $out/slice.odb"
