# cfw_top straps of the south strip

# Keep one M5 strap pair in STRIP_STRAP_STEP under the slices, and take out the others with their
# via stacks. Each stack lands on M3 and M4 beside every rail, right where the buses cross the
# strip, and the strip's cells draw so little that rails fed every 21.6 um drop under 0.1 mV.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set step $::env(STRIP_STRAP_STEP)
set pitch [expr {round(5.4 * $dbu)}]
set offset [expr {round(2.7 * $dbu)}]

# Find the strip's top: the lowest slice halo
set top ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set edge [expr {[[$inst getBBox] yMin] - round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
  set top [expr {$top eq "" ? $edge : min($top, $edge)}]
}
if {$top eq ""} { error "strip: no slice placed" }

# Collect the M5 straps that end at the strip's top, and drop all but every step-th pair
set dropped {}
set kept 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box yMax] > $top} continue
      set slot [expr {round(double([$box xMin] - $offset) / $pitch)}]
      if {$slot % $step == 0} {
        incr kept
      } else {
        lappend dropped [list $swire $box [$box xMin] [$box xMax]]
      }
    }
  }
}

# Remove each dropped strap and its stacks, vias and their landing shapes, from the rails up to the mesh
set shapes 0
foreach item $dropped {
  lassign $item swire strap x0 x1
  foreach box [$swire getWires] {
    if {$box eq $strap || [$box yMax] > $top || [$box xMin] < $x0 || [$box xMax] > $x1} continue
    odb::dbSBox_destroy $box
    incr shapes
  }
  odb::dbSBox_destroy $strap
}
puts "strip: kept $kept M5 straps under the slices, removed [llength $dropped] with $shapes stack shapes"
