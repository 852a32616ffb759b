# Supply bumps of the top as sign-off's feed points

# VDD and VSS bumps alternate on a 50 um grid over the die, as in the plan's section on supply and IR
# drop. Each bump feeds the nearest M9 strap of its rail, at the bump's own height.
set pitch 50.0
read_db $::env(BUMP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Collect the M9 straps of each rail as x ranges
foreach rail {VDD VSS} {
  set straps($rail) {}
  set net [$block findNet $rail]
  if {$net eq "NULL"} { error "bumps: no net $rail" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($rail) [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  if {[llength $straps($rail)] == 0} { error "bumps: no M9 strap on $rail" }
}

# Put each bump on the nearest strap of its rail
set out [open $::env(BUMP_TOML) w]
puts $out "# Supply bumps of the top as sign-off's feed points, written by scripts/bump_sources.tcl (make bumps)"
puts $out "\[power\]"
foreach rail {VDD VSS} { set points($rail) {} }
for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
  for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set rail [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set best ""
    foreach strap $straps($rail) {
      lassign $strap x0 x1 y0 y1
      if {$y < $y0 || $y > $y1} continue
      set centre [expr {($x0 + $x1) / 2.0}]
      if {$best eq "" || abs($centre - $x) < abs($best - $x)} { set best $centre }
    }
    if {$best eq ""} { error "bumps: no $rail strap at y $y" }
    lappend points($rail) [format {["M9", %.3f, %.3f]} $best $y]
  }
}
foreach rail {VDD VSS} {
  puts $out "sources.$rail = \[[join $points($rail) {, }]\]"
  puts "bumps: $rail [llength $points($rail)] feed points"
}
close $out
