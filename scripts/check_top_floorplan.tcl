# Top floorplan, chip scan and routing layer check

# Targets of the plan. The plan sets no utilization for the top, which takes the slice's placed ceiling.
set utilization_max 60.0
set slvt_share_max 28.0
set chain_spread_max 5.0
set chain_count 16
set channel_width 8.2
set margin_width 12.1
set south_strip 30.2
set north_strip 4.3
set size_tolerance 0.05
set halo_min 1.0
set centre_span 0.10
set top_layer M7
set over_slice_layers {M6 M7}
set slice_top_layer M5

set failures {}
proc check {ok message} {
  global failures
  puts "top-floorplan-check: [expr {$ok ? "pass" : "FAIL"}] $message"
  if {!$ok} { lappend failures $message }
}

foreach variable {CHECK_ODB CHECK_SLICE_ODB CHECK_TOP_CHAINS CHECK_SLICE_CHAINS} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    check 0 "$variable: [expr {[info exists ::env($variable)] ? $::env($variable) : "not set"}] cannot be read"
  }
}
if {[llength $failures]} { error "top floorplan check cannot run" }

# Hand each signal wire shape of a block to a command, with its routing level, box and net, once for
# each layer that a via joins, and count the shapes
proc wire_shapes {block visit} {
  set count 0
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
          set layers [list [$via getBottomLayer] [$via getTopLayer]]
        } else {
          set layers [list [$shape getTechLayer]]
        }
        foreach layer $layers { {*}$visit [$layer getRoutingLevel] $box [$net getName] }
        incr count
      }
    }
  }
  return $count
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "cfw_top"} { check 0 "$::env(CHECK_ODB) holds [$block getName], not cfw_top" }
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {double([$die xMax] - [$die xMin])}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
puts "top-floorplan-check: top $::env(CHECK_ODB), [format "%.3f by %.3f um" [expr {$width / $dbu}] [expr {double([$die dy]) / $dbu}]]"

# Read the slice's database beside the top's
set slice_db [odb::dbDatabase_create]
odb::read_db $slice_db $::env(CHECK_SLICE_ODB)
set slice_block [[$slice_db getChip] getBlock]
set slice_die [$slice_block getDieArea]
puts "top-floorplan-check: slice $::env(CHECK_SLICE_ODB)"

# Find the slices, west to east in name order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cfw_slice"} { lappend slices [list [$inst getName] $inst] }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
set names [lmap slice $slices {$slice getName}]
check [expr {$names eq {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}}] "slices [join $names {, }]"

# Check the utilization of the core outside the slices, without the fill and decaps of a routed database
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]] && [string match CORE* [$master getType]]} {
    set cells [expr {$cells + $area}]
  }
}
set free [expr {double([$core dx]) * [$core dy] - $macros}]
set utilization [expr {100.0 * $cells / $free}]
check [expr {$utilization <= $utilization_max}] \
  [format "utilization %.1f%% of the core outside the slices, at most %.0f%%" $utilization $utilization_max]

# Check the SLVT share of the top's cells and of the chip's
proc slvt_count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}
lassign [slvt_count $block] top_slvt top_cells
lassign [slvt_count $slice_block] slice_slvt slice_cells
set top_share [expr {100.0 * $top_slvt / max(1, $top_cells)}]
check [expr {$top_share <= $slvt_share_max}] [format "SLVT %.1f%% of the top's %d cells, at most %.0f%%" $top_share $top_cells $slvt_share_max]
set chip_cells [expr {$top_cells + [llength $slices] * $slice_cells}]
set chip_share [expr {100.0 * ($top_slvt + [llength $slices] * $slice_slvt) / max(1, $chip_cells)}]
check [expr {$chip_share <= $slvt_share_max}] [format "SLVT %.1f%% of the chip's %d cells, at most %.0f%%" $chip_share $chip_cells $slvt_share_max]

# Segment lengths from a chain check log, which must have passed and hold no line it does not know
proc chain_lengths {file level} {
  global chain_count
  set stream [open $file]
  set text [read $stream]
  close $stream
  set lengths {}
  set through ""
  set passed 0
  set unknown {}
  foreach line [split $text \n] {
    if {![string match "chains:*" $line]} continue
    if {[regexp {^chains: \d+ scan flops, \d+ chains(?:, through (\d+) slices)?$} $line -> through]} continue
    if {[regexp {^chains: chain\s+(\d+),\s+(\d+) flops, lockups \d+, (.*)$} $line -> chain flops domains]} {
      set via [expr {[regexp {, then (.*)$} $domains -> order] ? $order : ""}]
      set wanted [expr {$level eq "top" ? "u_slice0, u_slice1, u_slice2, u_slice3, u_slice4, u_slice5" : ""}]
      if {[dict exists $lengths $chain] || $via ne $wanted} { lappend unknown $line; continue }
      dict set lengths $chain $flops
      continue
    }
    if {[regexp {^chains: pass, \d+ chains, segments of \d+ to \d+ flops$} $line]} { set passed 1; continue }
    lappend unknown $line
  }
  check [expr {$passed && ![llength $unknown]}] [expr {[llength $unknown] ? "$level chain log: [lindex $unknown 0]" :
    $passed ? "$level chain log $file passed" : "$level chain log $file has no pass line"}]
  if {$level eq "top"} { check [expr {$through eq "6"}] "top chains pass through [expr {$through eq "" ? "no" : $through}] slices" }
  set found [lsort -integer [dict keys $lengths]]
  set wanted {}
  for {set chain 0} {$chain < $chain_count} {incr chain} { lappend wanted $chain }
  check [expr {$found eq $wanted}] "$level chain log gives the segments of [llength $found] chains, wants $chain_count"
  return $lengths
}
set top_lengths [chain_lengths $::env(CHECK_TOP_CHAINS) top]
set slice_lengths [chain_lengths $::env(CHECK_SLICE_CHAINS) slice]
set chip {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {[dict exists $top_lengths $chain] && [dict exists $slice_lengths $chain]} {
    lappend chip [expr {[dict get $top_lengths $chain] + 6 * [dict get $slice_lengths $chain]}]
  }
}
if {[llength $chip] == $chain_count} {
  set shortest [tcl::mathfunc::min {*}$chip]
  set longest [tcl::mathfunc::max {*}$chip]
  set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
  check [expr {$spread <= $chain_spread_max}] [format "chip chains of %d to %d flops, %.2f%% apart, at most %.0f%%" \
    $shortest $longest $spread $chain_spread_max]
} else {
  check 0 "chip chains: segment lengths of [llength $chip] chains known, not $chain_count"
}

# Check the slices upright in one row, and the channels and margins
foreach slice $slices {
  check [expr {[$slice getOrient] eq "R0"}] "[$slice getName] orientation [$slice getOrient], wants R0"
}
foreach previous [lrange $slices 0 end-1] slice [lrange $slices 1 end] {
  set box [$slice getBBox]
  set before [$previous getBBox]
  set channel [expr {double([$box xMin] - [$before xMax]) / $dbu}]
  set row [expr {[$box yMin] == [$before yMin] ? "in one row" : "not in one row"}]
  check [expr {abs($channel - $channel_width) <= $size_tolerance && [$box yMin] == [$before yMin]}] \
    [format "channel %s to %s %.3f um, plan %.1f um, %s" [$previous getName] [$slice getName] $channel $channel_width $row]
}
if {[llength $slices]} {
  set first [[lindex $slices 0] getBBox]
  set last [[lindex $slices end] getBBox]
  foreach {name measured planned} [list \
      "west margin" [expr {double([$first xMin] - [$die xMin]) / $dbu}] $margin_width \
      "east margin" [expr {double([$die xMax] - [$last xMax]) / $dbu}] $margin_width \
      "south strip" [expr {double([$first yMin] - [$die yMin]) / $dbu}] $south_strip \
      "north strip" [expr {double([$die yMax] - [$first yMax]) / $dbu}] $north_strip] {
    check [expr {abs($measured - $planned) <= $size_tolerance}] [format "%s %.3f um, plan %.1f um" $name $measured $planned]
  }
}

# Check the keep-outs beside the slices
set intruders 0
set halo [expr {int($halo_min * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach slice $slices {
    set sbox [$slice getBBox]
    if {[$box xMin] < [$sbox xMax] + $halo && [$sbox xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$sbox yMax] + $halo && [$sbox yMin] - $halo < [$box yMax]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell within $halo_min um of a slice ($intruders found)"

# Check the pin sides: MAC north above the slices, sample bus in on the west and out on the east,
# local traffic at the south centre, and the rest south, west of centre
set groups {
  mac "MAC ports north, above the slices"
  sample_in "sample_in west"
  sample_out "sample_out east"
  local "local traffic at the south centre"
  south "clocks, resets, JTAG, register port and scan south, west of centre"
}
dict for {group title} $groups { dict set wrong $group {} ; dict set counted $group 0 }
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
    [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside"}]
  switch -regexp -- $name {
    {^mac_} {
      set group mac
      set above 0
      foreach slice $slices {
        set sbox [$slice getBBox]
        if {$middle >= [$sbox xMin] && $middle <= [$sbox xMax]} { set above 1 }
      }
      set ok [expr {$side eq "north" && $above}]
    }
    {^sample_in} { set group sample_in; set ok [expr {$side eq "west"}] }
    {^sample_out} { set group sample_out; set ok [expr {$side eq "east"}] }
    {^local_(ul|dl)_} { set group local; set ok [expr {$side eq "south" && abs($middle - $centre) <= $centre_span * $width}] }
    default { set group south; set ok [expr {$side eq "south" && $middle < $centre}] }
  }
  dict incr counted $group
  if {!$ok} { dict lappend wrong $group $name }
}
dict for {group title} $groups {
  set misplaced [dict get $wrong $group]
  check [expr {[dict get $counted $group] > 0 && [llength $misplaced] == 0}] \
    "pin sides, $title: [dict get $counted $group] ports, [llength $misplaced] misplaced[expr {[llength $misplaced] ? " ([lrange $misplaced 0 4])" : ""}]"
}

# Check the slice's SRAMs, the west column mirrored with its pins east and the east column upright
# with its pins west, each flush with its edge
set slice_middle [expr {([$slice_die xMin] + [$slice_die xMax]) / 2.0}]
foreach inst [$slice_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set column [expr {([$box xMin] + [$box xMax]) / 2.0 < $slice_middle ? "west" : "east"}]
  set wanted [dict get {west MY east R0} $column]
  set flush [expr {$column eq "west" ? [$box xMin] == [$slice_die xMin] : [$box xMax] == [$slice_die xMax]}]
  check [expr {[$inst getOrient] eq $wanted && $flush}] [format "slice %s (%s) in the %s column, %s, wants %s, %s" \
    [$inst getName] [[$inst getMaster] getName] $column [$inst getOrient] $wanted [expr {$flush ? "flush" : "not flush"}]]
}

# Check the flow's routing layer setting, then the top's routing layers, M1 to M7, and only M6 and M7
# over the slices. A strip along each slice's edges is left out, since the top reaches the slice's
# pins there on M5.
check [expr {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "flow's top routing layer [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "not set"}], wants $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set lowest_over [tcl::mathfunc::min {*}[lmap layer $over_slice_layers {[$tech findLayer $layer] getRoutingLevel}]]
set access [expr {int(0.5 * $dbu)}]
set high {}
set low {}
proc top_shape {level box net} {
  global top_level lowest_over access slices high low
  if {$level > $top_level} {
    dict set high $net 1
    return
  }
  if {$level >= $lowest_over} return
  lassign $box x0 y0 x1 y1
  foreach slice $slices {
    set sbox [$slice getBBox]
    if {$x0 < [$sbox xMax] - $access && [$sbox xMin] + $access < $x1 && $y0 < [$sbox yMax] - $access && [$sbox yMin] + $access < $y1} {
      dict set low $net 1
      return
    }
  }
}
set count [wire_shapes $block top_shape]
if {!$count} {
  check 0 "top routing layers: no wires to check, the database is not routed"
} else {
  set high [dict keys $high]
  set low [dict keys $low]
  check [expr {![llength $high]}] "top signal wires on $top_layer or below, $count shapes ([llength $high] nets above[expr {[llength $high] ? ": [lrange $high 0 2]" : ""}])"
  check [expr {![llength $low]}] "top signal wires over the slices on [join $over_slice_layers { and }] only ([llength $low] nets below[expr {[llength $low] ? ": [lrange $low 0 2]" : ""}])"
}

# Check the slice's routing layers, M1 to M5
set slice_level [[[$slice_db getTech] findLayer $slice_top_layer] getRoutingLevel]
set slice_high {}
proc slice_shape {level box net} {
  global slice_level slice_high
  if {$level > $slice_level} { dict set slice_high $net 1 }
}
set count [wire_shapes $slice_block slice_shape]
if {!$count} {
  check 0 "slice routing layers: no wires to check, the database is not routed"
} else {
  set high [dict keys $slice_high]
  check [expr {![llength $high]}] "slice signal wires on $slice_top_layer or below, $count shapes ([llength $high] nets above[expr {[llength $high] ? ": [lrange $high 0 2]" : ""}])"
}

if {[llength $failures]} {
  error "top floorplan check failed: [llength $failures] targets missed"
}
puts "top-floorplan-check: all targets met"
