# cfw_top sample bus stages

# Fix every sample bus register in its strip, level with its bit's pins, before the first global
# placement. That placement sees no pins, so free stages gather in the south strip, the chains are
# stitched through them there, and the scan nets then hold them far from the edge pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Find the slices, west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices [list [[$inst getBBox] xMin] [$inst getBBox]] }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
if {[llength $slices] != 6} { error "sample: expected six slices, found [llength $slices]" }

# Take the strips west to east: the west margin, the channels after slices 1 and 3, the east margin
set strips [list \
  [list [$core xMin] [[lindex $slices 0] xMin]] \
  [list [[lindex $slices 1] xMax] [[lindex $slices 2] xMin]] \
  [list [[lindex $slices 3] xMax] [[lindex $slices 4] xMin]] \
  [list [[lindex $slices 5] xMax] [$core xMax]]]

# Trace each bit from sample_in through the four stages to sample_out
set bits {}
for {set bit 0} {[set port [$block findBTerm "sample_in\[$bit\]"]] ne "NULL"} {incr bit} {
  set net [$port getNet]
  set flops {}
  foreach strip $strips {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] isSequential]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} { error "sample: bit $bit reaches [llength $loads] registers after [llength $flops] stages" }
    lappend flops [lindex $loads 0]
    set net [[[lindex $loads 0] findITerm QN] getNet]
  }
  set out [$block findBTerm "sample_out\[$bit\]"]
  if {$out eq "NULL" || [$out getNet] ne $net} { error "sample: bit $bit does not end at sample_out\[$bit\]" }
  set in_y [expr {([[$port getBBox] yMin] + [[$port getBBox] yMax]) / 2}]
  set out_y [expr {([[$out getBBox] yMin] + [[$out getBBox] yMax]) / 2}]
  lappend bits [list $flops $in_y $out_y]
}
puts "sample: $bit bits, [llength $strips] stages"

# Note what already stands in the rows: taps, and the slices' halos cut the rows
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set stage 0
foreach strip $strips {
  lassign $strip west east
  set middle [expr {($west + $east) / 2}]

  # Rows that cross the middle of the strip, south to north
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $middle && [$box xMax] >= $middle} { lappend rows [list [$box yMin] $row] }
  }
  set rows [lsort -integer -index 0 $rows]
  if {[llength $rows] == 0} { error "sample: no row crosses the strip from $west to $east" }

  set xs {}
  set worst 0
  foreach item $bits {
    lassign $item flops in_y out_y
    set flop [lindex $flops $stage]
    set master [$flop getMaster]
    set target [expr {$stage == 0 ? $in_y : ($stage == [llength $strips] - 1 ? $out_y : ($in_y + $out_y) / 2)}]

    # Pick the row nearest the pins
    set best ""
    foreach entry $rows {
      set distance [expr {abs([lindex $entry 0] + [$master getHeight] / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$entry] }
    }
    lassign $best distance row_y row
    set box [$row getBBox]
    set site [[$row getSite] getWidth]

    # Centre the register in the row, stepping aside from any cell already there
    set centre [expr {[$box xMin] + (($middle - [$master getWidth] / 2 - [$box xMin]) / $site) * $site}]
    set x ""
    for {set step 0} {$step < 200 && $x eq ""} {incr step} {
      foreach candidate [list [expr {$centre + $step * $site}] [expr {$centre - $step * $site}]] {
        set right [expr {$candidate + [$master getWidth]}]
        if {$candidate < [$box xMin] || $right > [$box xMax]} continue
        set clear 1
        foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
          if {$candidate < [lindex $span 1] && [lindex $span 0] < $right} { set clear 0 }
        }
        if {$clear} {
          set x $candidate
          break
        }
      }
    }
    if {$x eq ""} { error "sample: no room for [$flop getName] in row [$row getName]" }

    $flop setOrient [$row getOrient]
    $flop setLocation $x $row_y
    $flop setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + [$master getWidth]}]]
    lappend xs $x
    set worst [expr {max($worst, $distance)}]
  }
  set xs [lsort -integer $xs]
  set name [lindex [split [[lindex $bits 0 0 $stage] getName] /] 0]
  puts [format "sample: %s fixed at x %.3f to %.3f um, at most %.3f um off its pins' height" $name \
    [expr {double([lindex $xs 0]) / $dbu}] [expr {double([lindex $xs end]) / $dbu}] [expr {double($worst) / $dbu}]]
  incr stage
}
