# Scan chain stitching

source $::env(FLOW_DIR)/hierarchy.tcl

# Input pin that a buffer, inverter or clock gate passes on, or an empty string
proc through_pin {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} { return [$inst findITerm CLK] }
  if {[$master isSequential] || [$master isBlock]} { return "" }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  if {[llength $inputs] != 1 || $outputs != 1} { return "" }
  return [lindex $inputs 0]
}

# Clock domain of a register: the clock port, and the edge once inversions are counted
proc clock_domain {inst} {
  set falling [string match SDFL* [[$inst getMaster] getName]]
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$falling ? "[$bterm getName] falling" : [$bterm getName]}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set pin [through_pin [$driver getInst]]
    if {$pin eq ""} break
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} { set falling [expr {!$falling}] }
    set net [$pin getNet]
  }
  error "scan: no clock port found for [$inst getName]"
}

# Clock branch of a register: the clock gate that it hangs below, or the free tree
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
    set pin [through_pin $source]
    if {$pin eq ""} break
    set net [$pin getNet]
  }
  return free
}

# Order a domain's registers branch by branch, each branch as a serpentine, the branches by a
# serpentine of their centres. The tree clocks branches tens of ps apart, so a hop between two of
# them needs hold buffers, while a hop within one needs few.
proc branch_order {items} {
  set branches {}
  foreach item $items { dict lappend branches [lindex $item 4] $item }
  set centres {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach item $members {
      set x [expr {$x + [lindex $item 1]}]
      set y [expr {$y + [lindex $item 2]}]
    }
    set count [llength $members]
    lappend centres [list $branch [expr {$x / $count}] [expr {$y / $count}]]
  }
  set order {}
  foreach centre [serpentine $centres] {
    lappend order {*}[serpentine [dict get $branches [lindex $centre 0]]]
  }
  return $order
}

# First stages of the synchronizers, which are the registers whose D does not come from a register of
# their own synchronizer
proc first_stages {block} {
  set paths [module_paths $block cfw_sync]
  set members {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    foreach path $paths {
      if {[string first "$path/" [$inst getName]] == 0} { dict set members $inst $path }
    }
  }
  set stages {}
  dict for {inst path} $members {
    set nets [list [[$inst findITerm D] getNet]]
    set inner 0
    for {set level 0} {$level < 6 && !$inner && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[[$source getMaster] isSequential]} {
          if {[dict exists $members $source] && [dict get $members $source] eq $path} { set inner 1 }
          continue
        }
        foreach iterm [$source getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} { lappend next [$iterm getNet] }
        }
      }
      set nets $next
    }
    if {!$inner} { dict set stages $inst 1 }
  }
  return $stages
}

# Order a group as a serpentine through an even number of columns, so that it starts and ends in
# the south. The column count balances the step along a column against the sideways step within it.
proc serpentine {items} {
  if {[llength $items] < 2} { return $items }
  set items [lsort -real -index 1 $items]
  set width [expr {[lindex $items end 1] - [lindex $items 0 1]}]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
  set columns [expr {2 * max(1, round(sqrt([llength $items] * $width / (3.0 * $height)) / 2.0))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * [llength $items] / $columns}]
    set last [expr {($column + 1) * [llength $items] / $columns - 1}]
    set part [lsort -real -index 2 [lrange $items $first $last]]
    if {$column % 2} { set part [lreverse $part] }
    lappend order {*}$part
  }
  return $order
}

# Keep synchronizer first stages off both ends of a domain's run, where the chain meets a lockup
# latch, another clock or a port, since the crossing check fails a first stage there. The nearest
# other register of the run takes the end's place.
proc clear_ends {run first} {
  if {[llength $run] < 3} {
    foreach item $run {
      if {[dict exists $first [lindex $item 0]]} { error "scan: synchronizer first stage [[lindex $item 0] getName] in a run of [llength $run]" }
    }
    return $run
  }
  foreach end {0 1} {
    set run [lreverse $run]
    if {![dict exists $first [lindex $run end 0]]} continue
    set index [expr {[llength $run] - 2}]
    while {$index > 0 && [dict exists $first [lindex $run $index 0]]} { incr index -1 }
    if {$index == 0} { error "scan: a run of [llength $run] registers holds only synchronizer first stages" }
    set item [lindex $run $index]
    set run [lreplace $run $index $index]
    lappend run $item
  }
  return $run
}

# Remove the tie and buffers that drove a net which now drives nothing
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads} return
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    set pin [through_pin $inst]
    if {$pin eq "" && ![string match TIE* $name]} return
    set next [expr {$pin eq "" ? "NULL" : [$pin getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Lockup latch behind a register, on the register's own clock net
proc add_lockup {block flop name} {
  regexp {_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> vt
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$vt]
  set latch [odb::dbInst_create $block $master $name]
  if {$latch eq "NULL"} { error "scan: cannot create $name" }
  set box [$flop getBBox]
  set x [$box xMax]
  if {$x + [$master getWidth] > [[$block getCoreArea] xMax]} { set x [expr {[$box xMin] - [$master getWidth]}] }
  $latch setLocation $x [$box yMin]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [[$flop findITerm QN] getNet]
  [$latch findITerm CLK] connect [[$flop findITerm CLK] getNet]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  return $net
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the cells without pins when the flow has skipped that step.
# ORFS skips it once every pin is placed, as both levels' pins are, and the chains need locations.
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { incr unplaced }
}
if {$unplaced} {
  puts "scan: $unplaced cells unplaced, placing them without pins first"
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# Count the chains and find the slices of this level
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
puts "scan: $chain_count chains[expr {[llength $slices] ? ", through [llength $slices] slices" : ""}]"

# Collect the scan flops with their domains and centres
set reset_paths [module_paths $block cfw_reset_sync]
set first [first_stages $block]
set items {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  if {[under_paths $inst $reset_paths]} { error "scan: reset synchronizer flop [$inst getName] is a scan flop" }
  set box [$inst getBBox]
  lappend items [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_domain $inst] [clock_branch $inst]]
}
set total [llength $items]
if {$total < $chain_count} { error "scan: $total scan flops for $chain_count chains" }

# Cut the flops into equal groups by x, west to east, one a chain
set items [lsort -real -index 1 $items]
set groups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend groups [lrange $items [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
}

# Move a domain's synchronizer first stages to the nearest chain whose run of that domain has other
# registers for both ends, when their own run has too few, and take back as many registers of the
# receiving chain's largest domain, the nearest to the giving chain, so that the lengths stay equal
proc domain_counts {group first} {
  set counts {}
  foreach item $group {
    dict incr counts [lindex $item 3]
    if {![dict exists $first [lindex $item 0]]} { dict incr counts "[lindex $item 3] others" }
  }
  return $counts
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set counts [domain_counts [lindex $groups $chain] $first]
  foreach domain [dict keys $counts] {
    if {[string match "* others" $domain]} continue
    set size [dict get $counts $domain]
    set others [expr {[dict exists $counts "$domain others"] ? [dict get $counts "$domain others"] : 0}]
    if {$others == $size || ($others >= 2 && $size >= 3)} continue
    set stages [lmap item [lindex $groups $chain] {
      expr {[lindex $item 3] eq $domain && [dict exists $first [lindex $item 0]] ? $item : [continue]}
    }]
    set target -1
    for {set step 1} {$step < $chain_count && $target < 0} {incr step} {
      foreach candidate [list [expr {$chain - $step}] [expr {$chain + $step}]] {
        if {$candidate < 0 || $candidate >= $chain_count || $target >= 0} continue
        set other [domain_counts [lindex $groups $candidate] $first]
        if {[dict exists $other "$domain others"] && [dict get $other "$domain others"] >= 2} { set target $candidate }
      }
    }
    if {$target < 0} { error "scan: no chain takes the synchronizer first stages of $domain from chain $chain" }
    set receiving [lindex $groups $target]
    set largest ""
    dict for {key count} [domain_counts $receiving $first] {
      if {![string match "* others" $key] && ($largest eq "" || $count > [dict get [domain_counts $receiving $first] $largest])} { set largest $key }
    }
    set centre [expr {[tcl::mathop::+ {*}[lmap item [lindex $groups $chain] {lindex $item 1}]] / [llength [lindex $groups $chain]]}]
    set movable [lmap item $receiving {
      expr {[lindex $item 3] eq $largest && ![dict exists $first [lindex $item 0]] ? [list [expr {abs([lindex $item 1] - $centre)}] $item] : [continue]}
    }]
    set returned [lmap pair [lrange [lsort -real -index 0 $movable] 0 [expr {[llength $stages] - 1}]] {lindex $pair 1}]
    if {[llength $returned] < [llength $stages]} { error "scan: chain $target cannot give back [llength $stages] registers" }
    lset groups $chain [concat [lmap item [lindex $groups $chain] {expr {$item in $stages ? [continue] : $item}}] $returned]
    lset groups $target [concat [lmap item $receiving {expr {$item in $returned ? [continue] : $item}}] $stages]
    puts "scan: [llength $stages] first stages of $domain moved from chain $chain to chain $target, [llength $returned] registers of $largest back"
  }
}

set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set group [lindex $groups $chain]

  # Keep each domain together, falling edges first and the largest domain last
  set domains {}
  foreach item $group { dict lappend domains [lindex $item 3] $item }
  set ranks {}
  dict for {domain members} $domains {
    lappend ranks [list [expr {![string match "* falling" $domain]}] [llength $members] $domain]
  }
  set order {}
  foreach rank [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $ranks]]] {
    lappend order {*}[clear_ends [branch_order [dict get $domains [lindex $rank 2]]] $first]
  }
  lappend orders $order
}

# Free the scan ports from the RTL's ties and the slices' shared inputs
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  foreach iterm [$in_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { $iterm disconnect }
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dead_drivers $old
  }
}

# Stitch each chain, SI to the QN before it, with a lockup latch at each change of domain and at the end
set lockups 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set domains {}
  set count 0
  foreach item [lindex $orders $chain] {
    lassign $item flop x y domain branch
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      set net [add_lockup $block [lindex $previous 0] "scan_lockup_${chain}_$count"]
      incr lockups
    }
    if {$previous eq "" || $domain ne [lindex $previous 3]} { lappend domains $domain }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $item
    incr count
  }
  set net [add_lockup $block [lindex $previous 0] "scan_lockup_${chain}_end"]
  incr lockups
  lappend lengths $count

  # Close the chain at the port, or through the slices in order
  foreach slice $slices {
    [$slice findITerm "scan_in\[$chain\]"] connect $net
    set pin [$slice findITerm "scan_out\[$chain\]"]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$slice getName]_out_$chain"]
      $pin connect $net
    }
  }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts [format "scan: chain %2d, %5d flops, lockups %d, %s" $chain $count [llength $domains] [join $domains " -> "]]
}

# Join the latches to the supplies
global_connect

# Stop on a register left off the chains or an imbalance
set open {}
foreach item $items {
  set flop [lindex $item 0]
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} { lappend open [$flop getName] }
}
if {[llength $open]} { error "scan: [llength $open] flops left unstitched, first [lindex $open 0]" }
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  error "scan: chains of [lindex $lengths 0] to [lindex $lengths end] flops"
}
puts "scan: $total flops stitched into $chain_count chains of [lindex $lengths 0] to [lindex $lengths end], $lockups lockup latches"
