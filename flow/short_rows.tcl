# Taps for short rows

# tapcell leaves rows under about 14 um beside a macro without a tap, which breaks the
# well-tap distance for every cell placed there. Give each such row a tap at its middle.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} { lappend taps [$inst getBBox] }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set found 1
      break
    }
  }
  if {$found} continue

  # Put a tap on the site nearest the row's middle
  set site [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin]) / $site}]
  if {$sites * $site < [$tap_master getWidth]} continue
  set x [expr {[$box xMin] + ($sites / 2) * $site}]
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
puts "taps: $added added to rows that tapcell left without one"
