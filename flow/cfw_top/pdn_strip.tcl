# cfw_top straps of the south strip

# Keep one M5 strap pair in STRIP_STRAP_STEP under the slices, and take out the others with their
# via stacks, since each stack lands on M3 and M4 beside every rail, right where the buses cross the
# strip. The kept straps are widened and reach the strip's top rail, as below.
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

# Reach the strip's top rail and widen the kept straps
# pdngen stops each strap at its last stack below the slices' halo, which leaves the VSS rail on the
# strip's top edge without a stack under the slices, fed only from the channels 117 um apart. Copy
# each kept strap's top stack up to the rails above it. The straps then carry the strip's current
# to the M8 mesh at 0.312 um, a width of the M5 width table, which costs M5 tracks only; the stacks
# keep their 0.12 um arrays.
set wide [expr {round(0.312 * $dbu)}]
set reach_limit [expr {$top + $offset}]
set straps {}
set rails {}
set stacks {}
set fills {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box yMin] > $reach_limit} continue
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] in {M2 M3 M4}} { lappend stacks [list $net $box $via] }
        continue
      }
      set layer [[$box getTechLayer] getName]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "M2" && $middle <= $top} {
        lappend rails [list $net [$box xMin] [$box xMax] $middle]
      } elseif {$layer eq "M3"} {
        lappend fills [list $net $box]
      } elseif {$layer eq "M5" && [$box yMax] <= $top} {
        lappend straps [list $net $swire $box [$box xMin] [$box xMax]]
      }
    }
  }
}

set slack [expr {$pitch / 20}]
set added 0
set widened 0
foreach item $straps {
  lassign $item net swire strap x0 x1

  # The strap's stacks to the rails, and the last of them
  set last ""
  set mine {}
  foreach stack $stacks {
    lassign $stack stack_net box via
    if {$stack_net ne $net || [$box xMin] < $x0 - $slack || [$box xMax] > $x1 + $slack} continue
    if {[$box yMax] > [$strap yMax]} continue
    lappend mine [list $box $via]
    set y [lindex [$box getViaXY] 1]
    if {$last eq "" || $y > $last} { set last $y }
  }
  if {$last eq ""} {
    puts "strip: no stack on the M5 strap at x [expr {double($x0) / $dbu}] um, left as it is"
    continue
  }

  # Copy the last stack to each rail above it
  set reach [$strap yMax]
  foreach rail $rails {
    lassign $rail rail_net left right y
    if {$rail_net ne $net || $y <= $last || $left > $x0 || $right < $x1} continue
    set shift [expr {$y - $last}]
    foreach pair $mine {
      lassign $pair box via
      lassign [$box getViaXY] via_x via_y
      if {$via_y != $last} continue
      odb::dbSBox_create $swire $via $via_x [expr {$via_y + $shift}] STRIPE
      set reach [expr {max($reach, [$box yMax] + $shift)}]
    }
    foreach fill $fills {
      lassign $fill fill_net box
      if {$fill_net ne $net || [$box xMin] < $x0 - $slack || [$box xMax] > $x1 + $slack} continue
      if {[$box yMin] > $last || [$box yMax] < $last} continue
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] \
        [expr {[$box yMax] + $shift}] DRCFILL
    }
    incr added
  }

  # Widen the strap away from its partner of the other net
  set grow_left 1
  foreach other $straps {
    lassign $other other_net other_wire other_box other_x0 other_x1
    if {$other_net ne $net && $other_x1 < $x0 && $x0 - $other_x1 < $slack} { set grow_left 0 }
  }
  set layer [$strap getTechLayer]
  set bottom [$strap yMin]
  odb::dbSBox_destroy $strap
  if {$grow_left} {
    odb::dbSBox_create $swire $layer [expr {$x1 - $wide}] $bottom $x1 $reach STRIPE
  } else {
    odb::dbSBox_create $swire $layer $x0 $bottom [expr {$x0 + $wide}] $reach STRIPE
  }
  incr widened
}
puts "strip: widened $widened M5 straps, added $added stacks up to the rails at the strip's top"
