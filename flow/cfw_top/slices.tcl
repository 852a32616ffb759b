# cfw_top slice and pin placement

source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/cfw_top/sides.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Find the slices by master, west to east in name order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfw_slice"} { dict set slices [$inst getName] $inst }
}
if {[dict size $slices] != 6} { error "expected six cfw_slice instances, found [dict size $slices]" }

# One row over the south strip, channels between them
set x $::env(TOP_MARGIN)
foreach name [lsort -dictionary [dict keys $slices]] {
  set inst [dict get $slices $name]
  place_macro -macro_name $name -location [list $x $::env(TOP_SOUTH)] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "slices: %s at %.3f %.3f" $name $x $::env(TOP_SOUTH)]
  set x [expr {$x + double([[$inst getMaster] getWidth]) / $dbu + $::env(TOP_CHANNEL)}]
}

# MAC ports on the north edge straight above the slice pins they feed
set placed 0
foreach bterm [$block getBTerms] {
  if {![string match mac_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set target ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getMaster] eq [[ord::get_db] findMaster cfw_slice]} { set target $iterm }
  }
  if {$target eq ""} { error "[$bterm getName] reaches no slice pin" }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
  place_pin -pin_name [$bterm getName] -layer $::env(PIN_LAYER) -location [list $x $height] \
    -pin_size [list [expr {double([$layer getWidth]) / $dbu}] $::env(PIN_LENGTH)] -force_to_die_boundary
  incr placed
}
puts "pins: $placed on the north edge above their slices"

# Local traffic at the middle of the south edge, two tracks apart, and the rest west of it
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set centre_names [side_ports $block $centre_ports]
set half_span [expr {([llength $centre_names] + 4) * $::env(PIN_PITCH)}]
set centre [edge_tracks $pin_layer x [expr {$width / 2 - $half_span}] [expr {$width / 2 + $half_span}] \
  [expr {2 * $::env(PIN_PITCH)}] {}]
place_spread $centre_names $centre $::env(PIN_LAYER) south
set south [edge_tracks $pin_layer x $::env(PIN_MARGIN) [expr {$width / 2 - $half_span - 1.0}] $::env(PIN_PITCH) {}]
place_spread [side_ports $block $south_ports] $south $::env(PIN_LAYER) south

# Sample bus on the west and east edges over the slice rows
set side_layer [[ord::get_db_tech] findLayer $::env(SIDE_PIN_LAYER)]
set rows [edge_tracks $side_layer y $::env(TOP_SOUTH) [expr {$height - $::env(TOP_NORTH)}] $::env(PIN_PITCH) {}]
place_spread [side_ports $block $west_ports] $rows $::env(SIDE_PIN_LAYER) west
place_spread [side_ports $block $east_ports] $rows $::env(SIDE_PIN_LAYER) east
