# cfw_slice pins by side and order

source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/cfw_slice/sides.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]

# Keep the pins off the M5 straps, which reach the north and south edges
set straps {}
for {set x $::env(STRAP_OFFSET)} {$x < $width} {set x [expr {$x + $::env(STRAP_PITCH)}]} {
  lappend straps [list [expr {$x - $::env(STRAP_CLEARANCE)}] \
    [expr {$x + 2 * $::env(STRAP_WIDTH) + $::env(STRAP_SPACING) + $::env(STRAP_CLEARANCE)}]]
}

# Spread each side's ports over its span, west to east
dict for {side patterns} $pin_sides {
  lassign [dict get $::env(PIN_SPANS) $side] start end
  set from [expr {max($start * $width, $::env(PIN_MARGIN))}]
  set to [expr {min($end * $width, $width - $::env(PIN_MARGIN))}]
  set tracks [edge_tracks $layer x $from $to $::env(PIN_PITCH) $straps]
  place_spread [side_ports $block $patterns] $tracks $::env(PIN_LAYER) $side
}
