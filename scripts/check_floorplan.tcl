# Slice floorplan and scan check

# Targets of the plan
set utilization_start {52.0 54.0}
set utilization_placed {50.0 60.0}
set slvt_share_max 28.0
set top_layer M5
set halo_min 1.0
set south_west_end 0.35

# Misses that stand open in the pending list under flow:KEY, as sign-off treats its own rows
set pending {}
set pending_file [open $::env(PROJECT_DIR)/signoff/pending]
foreach line [split [read $pending_file] "\n"] {
  if {[regexp {^flow:(\S+)} $line -> key]} { lappend pending $key }
}
close $pending_file

set failures {}
set opens {}
proc check {ok message {key ""}} {
  global failures opens pending
  set listed [expr {$key ne "" && $key in $pending}]
  if {$ok && $listed} {
    puts "floorplan-check: FAIL $message, and flow:$key still stands in the pending list"
    lappend failures $message
  } elseif {$ok} {
    puts "floorplan-check: pass $message"
  } elseif {$listed} {
    puts "floorplan-check: OPEN $message (flow:$key in the pending list)"
    lappend opens $message
  } else {
    puts "floorplan-check: FAIL $message"
    lappend failures $message
  }
}

# Utilization of the floorplan as started, cells and macros over the core
proc utilization {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  set result [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
  odb::dbDatabase_destroy $db
  return $result
}
set start [utilization $::env(CHECK_FLOORPLAN_ODB)]
check [expr {$start >= [lindex $utilization_start 0] && $start <= [lindex $utilization_start 1]}] \
  [format "utilization %.1f%% at the floorplan, target 53%%" $start] floorplan_utilization

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed [utilization $::env(CHECK_ODB)]
check [expr {$placed >= [lindex $utilization_placed 0] && $placed <= [lindex $utilization_placed 1]}] \
  [format "utilization %.1f%% after placement, at most %.0f%%" $placed [lindex $utilization_placed 1]]

# Flow settings
check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), top $top_layer"
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$net getName] }
    }
  }
}
check [expr {[llength $high] == 0}] "pins and supply wires on $top_layer or below ([llength [lsort -unique $high]] above)"

# SRAMs flush with the west and east edges, signal pins towards the centre, with their keep-outs
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  set flush [expr {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]}]
  check $flush "$name flush with the [expr {[$box xMin] == [$die xMin] ? "west" : "east"}] edge"
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] ok x y
    set sum [expr {$sum + $x}]
    incr count
  }
  set pins [expr {$sum / $count}]
  set mid [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set inward [expr {($pins - $mid) * ($centre - $mid) > 0}]
  check $inward "$name, [$inst getOrient], has its pins towards the centre"
}
set intruders 0
set halo [expr {int($halo_min * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within $halo_min um of an SRAM ($intruders found)"

# Pin sides: MAC north; the rest south, with ring and scan at the west end
set width [expr {double([$die xMax] - [$die xMin])}]
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
  set want [expr {[string match mac_* $name] ? "north" : "south"}]
  if {$side ne $want} { lappend wrong $name }
  if {[regexp {^(ring_in|ring_out|scan_in|scan_out)} $name] && ([$box xMax] - [$die xMin]) / $width > $south_west_end} {
    lappend wrong $name
  }
}
check [expr {[llength $wrong] == 0}] "pin sides, ring and scan at the west end ([llength $wrong] misplaced[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}])"

# SLVT share of the logic cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
check [expr {$share <= $slvt_share_max}] [format "SLVT %.1f%% of %d cells, at most %.0f%%" $share $cells $slvt_share_max]

# Scan flops, each with SE on scan_en through buffers only
source $::env(FLOW_DIR)/hierarchy.tcl
set keep_plain [module_paths $block cfw_reset_sync]
set plain 0
set scan 0
set off_enable 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_twin $master] ne "" && ![under_paths $inst $keep_plain]} { incr plain }
  if {![string match SDF* [$master getName]]} continue
  incr scan
  set net [[$inst findITerm SE] getNet]
  while {$net ne $scan_enable && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} { incr off_enable }
}
check [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain plain flops left outside the reset synchronizers"
check [expr {$off_enable == 0}] "SE of every scan flop on scan_en ($off_enable off it)"
foreach port {scan_in scan_out scan_en test_mode} {
  set found 0
  foreach bterm [$block getBTerms] { if {[string match "$port*" [$bterm getName]]} { set found 1 } }
  check $found "port $port kept"
}

if {[llength $failures]} {
  error "floorplan check failed: [llength $failures] targets missed"
}
puts "floorplan-check: all targets met[expr {[llength $opens] ? " but [llength $opens] listed as open" : ""}]"
