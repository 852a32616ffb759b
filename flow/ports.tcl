# Port placement helpers

# Expand port patterns into names in bit order
proc side_ports {block patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    if {$found eq ""} { error "pin pattern $pattern matches no port" }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Track positions of a layer along one axis within a span, at a pitch, outside the keep-outs
proc edge_tracks {layer axis from to pitch keepouts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  set previous -1e9
  foreach position $positions {
    set position [expr {double($position) / $dbu}]
    if {$position < $from || $position > $to || $position - $previous < $pitch - 1e-6} continue
    set clear 1
    foreach keepout $keepouts {
      if {$position > [lindex $keepout 0] && $position < [lindex $keepout 1]} { set clear 0 }
    }
    if {!$clear} continue
    lappend tracks $position
    set previous $position
  }
  return $tracks
}

# Spread ports evenly over the given tracks of one edge, in order
proc place_spread {names tracks layer edge} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[llength $names] > [llength $tracks]} {
    error "$edge edge has [llength $tracks] pin tracks for [llength $names] ports"
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set size [list [expr {double([$tech_layer getWidth]) / $dbu}] $::env(PIN_LENGTH)]
  if {$edge in {west east}} { set size [lreverse $size] }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    set position [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
      west { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: [llength $names] on the $edge edge"
}
