# Scan chain check

source $::env(FLOW_DIR)/hierarchy.tcl

set failures 0
proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} { puts "chains: FAIL $message" }
}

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

# Output pin of a cell with a single output
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates, with "inverted" when
# an odd number of inverters lies between
proc clock_source {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set pin [through_pin [$driver getInst]]
    if {$pin eq ""} break
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
    set net [$pin getNet]
  }
  return "unknown"
}

# Domain of a register: its clock port and the edge that it samples on
proc flop_domain {inst} {
  set source [clock_source $inst]
  set falling [expr {[string match SDFL* [[$inst getMaster] getName]] != [string match "* inverted" $source]}]
  set port [lindex $source 0]
  return [expr {$falling ? "$port falling" : $port}]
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

# Chain pins that a net reaches, through buffers and inverters: SI of a scan flop, D of a lockup
# latch, scan_in of a slice or a scan_out port
proc chain_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [dict size $seen] < 5000} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^SDF[HL]x} $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")
          || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
        lappend found $iterm
      } elseif {![string match ICG* $master] && [through_pin $inst] eq $iterm} {
        lappend queue [[output_pin $inst] getNet]
      }
    }
  }
  return $found
}

# Check one segment for a lockup at each change of domain and after the last flop, each on the clock
# of the flop ahead of it, for reset synchronizer flops, and for a synchronizer's first stage next to
# a lockup or at the segment's start
proc check_segment {label elements} {
  global first reset_paths
  set flops 0
  set lockups 0
  set domains {}
  set last ""
  set latches {}
  foreach element $elements {
    lassign $element kind inst
    if {$kind eq "latch"} {
      if {$last ne "" && [clock_source $inst] ne [clock_source $last]} {
        fail "$label: lockup [$inst getName] is not on the clock of [$last getName]"
      }
      if {$last ne "" && [llength $latches] == 0 && [dict exists $first $last]} {
        fail "$label: synchronizer first stage [$last getName] feeds lockup [$inst getName]"
      }
      lappend latches $inst
      incr lockups
      continue
    }
    incr flops
    set domain [flop_domain $inst]
    if {[string match unknown* $domain]} { fail "$label: no clock port found for [$inst getName]" }
    if {[under_paths $inst $reset_paths]} { fail "$label: reset synchronizer flop [$inst getName] on the chain" }
    if {$last ne "" && $domain ne [flop_domain $last] && [llength $latches] == 0} {
      fail "$label: [flop_domain $last] to $domain without a lockup, [$last getName] -> [$inst getName]"
    }
    if {($last eq "" || [llength $latches]) && [dict exists $first $inst]} {
      fail "$label: synchronizer first stage [$inst getName] follows [expr {$last eq "" ? "the segment's start" : "a lockup"}]"
    }
    if {$last eq "" || $domain ne [lindex $domains end]} { lappend domains $domain }
    set last $inst
    set latches {}
  }
  if {$last eq ""} {
    fail "$label: no flops"
    return [list 0 $lockups {}]
  }
  if {[llength $latches] == 0} { fail "$label: ends on [$last getName] without a lockup" }
  return [list $flops $lockups $domains]
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set reset_paths [module_paths $block cfw_reset_sync]
set first [first_stages $block]

# Find the scan flops, and the slices of a top in chain order
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice(\d+)$} [$inst getName] -> index]} {
    lappend slices [list $index $inst]
  }
}
set slices [lmap item [lsort -integer -index 0 $slices] {lindex $item 1}]
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
puts "chains: [dict size $scan_flops] scan flops, $chain_count chains[expr {[llength $slices] ? ", through [llength $slices] slices" : ""}]"
if {$chain_count == 0} { fail "no scan_in ports" }

# Walk each chain from scan_in to scan_out, one segment at this level
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set label "chain $chain"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set slice_index 0
  set reached 0
  set previous "scan_in\[$chain\]"
  while 1 {
    if {$net eq "NULL"} {
      fail "$label: does not reach scan_out\[$chain\], stops after $previous"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      if {[llength $loads] == 0} {
        fail "$label: does not reach scan_out\[$chain\], stops after $previous"
      } else {
        fail "$label: does not reach scan_out\[$chain\], forks after $previous into [llength $loads] chain pins"
      }
      break
    }
    set load [lindex $loads 0]

    # Stop at a port, which ends the chain
    if {[string match *dbBTerm* $load]} {
      if {[$load getName] ne "scan_out\[$chain\]" || $slice_index != [llength $slices]} {
        fail "$label: does not reach scan_out\[$chain\], ends at [$load getName] after $previous"
      } else {
        set reached 1
      }
      break
    }

    # Pass through a slice, which ends this level's segment
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$inst ne [lindex $slices $slice_index] || $pin ne "scan_in\[$chain\]"} {
        fail "$label: does not reach scan_out\[$chain\], enters [$inst getName]/$pin after $previous"
        break
      }
      incr slice_index
      set previous "[$inst getName]/scan_out\[$chain\]"
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }

    # Step over a register or lockup latch, all of which lie ahead of the first slice
    if {$slice_index > 0} {
      fail "$label: [$inst getName] between the slices"
      break
    }
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend elements [list latch $inst]
      set net [[$inst findITerm Q] getNet]
    } else {
      if {[dict get $scan_flops $inst]} {
        fail "$label: does not reach scan_out\[$chain\], loops back to [$inst getName]"
        break
      }
      dict set scan_flops $inst 1
      lappend elements [list flop $inst]
      set net [[$inst findITerm QN] getNet]
    }
    set previous [$inst getName]
  }
  if {!$reached} continue

  lassign [check_segment $label $elements] flops lockups domains
  lappend lengths $flops
  set through [expr {[llength $slices] ? ", then [join [lmap slice $slices {$slice getName}] {, }]" : ""}]
  puts [format "chains: chain %2d, %5d flops, lockups %d, %s%s" $chain $flops $lockups [join $domains " -> "] $through]
}

# Require every scan flop on a chain, and segments within one flop of each other
set missing {}
dict for {inst visited} $scan_flops {
  if {!$visited} { lappend missing [$inst getName] }
}
if {[llength $missing]} { fail "[llength $missing] scan flops on no chain, first [lindex $missing 0]" }
set sorted [lsort -integer $lengths]
if {[llength $sorted] && [lindex $sorted end] - [lindex $sorted 0] > 1} {
  fail "segments of [lindex $sorted 0] to [lindex $sorted end] flops differ by more than one"
}

if {$failures} {
  puts "chains: FAIL $failures problems"
  exit 1
}
puts "chains: pass, [llength $lengths] chains, segments of [lindex $sorted 0] to [lindex $sorted end] flops"
