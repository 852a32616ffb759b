# Clock sink re-homing

proc clock_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Root net and buffer depth of a clock net, following buffers up to a port or a gate
proc clock_root {net} {
  set depth 0
  while {$depth < 100} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    incr depth
  }
  return [list [$net getName] $depth]
}

# Move each clock sink that lies far from its leaf buffer to the nearest leaf of the same root at
# the same depth, whose latency matches. The tree builder leaves such outliers: on the slice, a
# ring_clk leaf drove sinks 118 and 125 um away, and their clock slew read 114 ps at TT on
# placement parasitics against the 60 ps limit.
proc rehome_clock_sinks {far near} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![clock_is_buffer [$driver getInst]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [clock_is_buffer [$iterm getInst]]} continue
      # SRAM clock pins stay on the delay branches that the tree built for their 25 fF loads
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend sinks $iterm
    }
    if {[llength $sinks]} {
      lappend leaves [list $net [clock_center [$driver getInst]] [clock_root $net] $sinks]
    }
  }
  set moved 0
  set left 0
  foreach leaf $leaves {
    lassign $leaf net center root sinks
    lassign $center driver_x driver_y
    foreach iterm $sinks {
      lassign [clock_center [$iterm getInst]] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      if {$distance <= $far} continue
      set best [expr {min($near, $distance / 2.0)}]
      set target NULL
      foreach other $leaves {
        lassign $other other_net other_center other_root
        if {$other_root ne $root || $other_net eq $net} continue
        lassign $other_center other_x other_y
        set other_distance [expr {(abs($x - $other_x) + abs($y - $other_y)) / $dbu}]
        if {$other_distance < $best} {
          set best $other_distance
          set target $other_net
        }
      }
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$target eq "NULL"} {
        puts [format "clock sinks: %s stays on %s, %.1f um from its buffer, no leaf within %.1f um" $pin [$net getName] $distance [expr {min($near, $distance / 2.0)}]]
        incr left
        continue
      }
      $iterm disconnect
      $iterm connect $target
      puts [format "clock sinks: %s moved from %s (%.1f um) to %s (%.1f um)" $pin [$net getName] $distance [$target getName] $best]
      incr moved
    }
  }
  puts "clock sinks: $moved moved, $left left over $far um from their buffers"
}
