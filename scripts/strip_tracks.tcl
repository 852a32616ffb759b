# South strip tracks and crossings

read_db $::env(STRIP_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the strip: from the die's south edge to the slices' south edge
set top ""
set slices {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend slices [$inst getBBox]
  set top [expr {$top eq "" ? [[$inst getBBox] yMin] : min($top, [[$inst getBBox] yMin])}]
}
if {$top eq ""} { error "strip: no slice in the database" }
set bottom [$die yMin]
puts [format "strip: %.3f um high, %.3f um long, %d slices above it" [expr {double($top - $bottom) / $dbu}] \
  [expr {double([$die xMax] - [$die xMin]) / $dbu}] [llength $slices]]

# Derates as the global router takes them; the stored ones unless given
set derates {}
if {[info exists ::env(STRIP_DERATES)]} { set derates $::env(STRIP_DERATES) }

# Collect the supply shapes in the strip by layer, each via on both its metal layers
foreach layer {M2 M3 M4 M5 M6 M7} { set supply($layer) {} }
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] >= $top} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if {[info exists supply($layer)]} { lappend supply($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        }
      } else {
        set layer [[$box getTechLayer] getName]
        if {[info exists supply($layer)]} { lappend supply($layer) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
}

# Count each layer's tracks in the strip, those that no supply shape cuts, and the share of the
# tracks' length that the supply shapes leave free
set length [expr {[$die xMax] - [$die xMin]}]
puts "strip: layer  direction  tracks  uncut  free length  derate  capacity"
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set horizontal [expr {[$tech_layer getDirection] eq "HORIZONTAL"}]
  set half [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  if {$horizontal} {
    set positions [lsort -integer -unique [lmap y [$grid getGridY] { expr {$y > $bottom && $y < $top ? $y : [continue]} }]]
    set span $length
  } else {
    # Vertical tracks in 10 um of strip at the middle of the die, over the strip's height
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set positions [lsort -integer -unique [lmap x [$grid getGridX] { expr {abs($x - $middle) < 5 * $dbu ? $x : [continue]} }]]
    set span [expr {$top - $bottom}]
  }
  set index {}
  set i 0
  foreach position $positions { dict set index $position $i; incr i }
  set blocked [lrepeat [llength $positions] 0]
  foreach shape $supply($layer) {
    lassign $shape x0 y0 x1 y1
    lassign [expr {$horizontal ? [list $y0 $y1 $x0 $x1] : [list $x0 $x1 $y0 $y1]}] low high from to
    foreach position $positions {
      if {$position + $half > $low && $position - $half < $high} {
        set k [dict get $index $position]
        lset blocked $k [expr {[lindex $blocked $k] + $to - $from + 2 * $half}]
      }
    }
  }
  set uncut 0
  set free 0.0
  foreach amount $blocked {
    if {$amount == 0} { incr uncut }
    set free [expr {$free + max(0.0, 1.0 - double($amount) / $span)}]
  }
  set derate [expr {[dict exists $derates $layer] ? [dict get $derates $layer] : [$tech_layer getLayerAdjustment]}]
  set capacity($layer) [expr {$free * (1 - $derate)}]
  puts [format "strip: %-5s  %-9s  %6d  %5d  %10.1f%%  %6.2f  %8.0f%s" $layer [expr {$horizontal ? "across" : "per 10um"}] \
    [llength $positions] $uncut [expr {100.0 * $free / max(1, [llength $positions])}] $derate $capacity($layer) \
    [expr {$horizontal ? "" : " per 10 um"}]]
}
puts [format "strip: horizontal capacity on M2, M4 and M6 %.0f tracks, on M4 and M6 alone %.0f" \
  [expr {$capacity(M2) + $capacity(M4) + $capacity(M6)}] [expr {$capacity(M4) + $capacity(M6)}]]

# Count the nets that must cross each cut along the strip: every pin below the slices' pin row,
# with pins on both sides of the cut
set margin [expr {round(0.5 * $dbu)}]
set spans {}
set strip_nets 0
set strip_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set xs {}
  set inside 1
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box yMin] > $top + $margin} { set inside 0; break }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {!$inside} continue
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] > $top + $margin} { set inside 0; break }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {!$inside || [llength $xs] < 2} continue
  incr strip_nets
  incr strip_pins [llength $xs]
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [$net getName]]
}
puts "strip: $strip_nets nets with all $strip_pins pins in the strip"

# Cuts at every slice's middle and every channel's middle
set cuts {}
set boxes [lsort -integer -index 0 [lmap box $slices { list [$box xMin] [$box xMax] }]]
foreach box $boxes { lappend cuts [expr {([lindex $box 0] + [lindex $box 1]) / 2}] }
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lappend cuts [expr {([lindex $boxes [expr {$i - 1}] 1] + [lindex $boxes $i 0]) / 2}]
}
lappend cuts [expr {([$die xMin] + [$die xMax]) / 2}]
set worst 0
foreach cut [lsort -integer -unique $cuts] {
  set crossing 0
  set groups {}
  foreach span $spans {
    lassign $span x0 x1 name
    if {$x0 < $cut && $x1 > $cut} {
      incr crossing
      regsub {\[.*$|/.*$} $name {} group
      dict incr groups $group
    }
  }
  set top_groups [lrange [lsort -stride 2 -index 1 -integer -decreasing $groups] 0 9]
  puts [format "strip: cut at x %7.2f um: %4d nets cross; %s" [expr {double($cut) / $dbu}] $crossing $top_groups]
  set worst [expr {max($worst, $crossing)}]
}
puts [format "strip: worst cut %d nets against %.0f tracks on M2, M4 and M6 (%.0f on M4 and M6)" $worst \
  [expr {$capacity(M2) + $capacity(M4) + $capacity(M6)}] [expr {$capacity(M4) + $capacity(M6)}]]

# Count cell pins in the strip, each of which needs an access point on M1 to M3
set pins 0
set cells 0
set area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMax] > $top} continue
  incr cells
  set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { incr pins }
  }
}
set strip_area [expr {double($top - $bottom) * ([$die xMax] - [$die xMin]) / $dbu / $dbu}]
puts [format "strip: %d cells, %.0f um2 (%.1f%% of the strip), %d signal pins, %.2f a square um" $cells $area \
  [expr {100 * $area / $strip_area}] $pins [expr {$pins / $strip_area}]]

# Map the strip's horizontal demand after global routing: for each 40 um of length, the wires that
# the route guides put along each layer, against the layer's tracks at its derate
set guides 0
foreach net [$block getNets] { if {[llength [$net getGuides]]} { incr guides; break } }
if {$guides} {
  set bin [expr {40 * $dbu}]
  set bins [expr {int(ceil(double($length) / $bin))}]
  foreach layer {M2 M4 M6} { set demand($layer) [lrepeat $bins 0.0] }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![info exists demand($layer)]} continue
      set box [$guide getBox]
      if {([$box yMin] + [$box yMax]) / 2 >= $top} continue
      for {set i [expr {[$box xMin] / $bin}]} {$i <= min($bins - 1, [$box xMax] / $bin)} {incr i} {
        set overlap [expr {min([$box xMax], ($i + 1) * $bin) - max([$box xMin], $i * $bin)}]
        if {$overlap > 0} { lset demand($layer) $i [expr {[lindex $demand($layer) $i] + double($overlap) / $bin}] }
      }
    }
  }
  puts "strip: map of guide demand against tracks at the derate, in percent, 40 um a column, west to east"
  foreach layer {M2 M4 M6} {
    set row [lmap value $demand($layer) { format %3.0f [expr {100 * $value / $capacity($layer)}] }]
    puts [format "strip: %-3s %s  (peak %.0f%%)" $layer [join $row " "] [expr {100 * [tcl::mathfunc::max {*}$demand($layer)] / $capacity($layer)}]]
  }
}
