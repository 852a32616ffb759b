# Static IR drop in scan shift

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
set limit $::env(IR_LIMIT)

proc stop {reason} {
  global level
  puts "ir-shift: FAIL $level, $reason"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "$variable is not set" }
  foreach file $::env($variable) {
    if {![file readable $file]} { stop "$file is missing" }
  }
  return $::env($variable)
}

# Read the typical corner's Liberty and the database
foreach file [need IR_LIBERTY] { read_liberty $file }
read_db [need IR_ODB]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [need PLATFORM_DIR]/setRC.tcl
# Give M8 and M9 the extraction rules' resistance, which the platform leaves out and without
# which the solver stops (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Read the routed design's SPEF, or estimate parasitics from placement
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
  if {[catch {read_spef [need IR_SPEF]} read] || !$read} { stop "$::env(IR_SPEF) not read" }
  set database "routed, [file tail $::env(IR_SPEF)]"
} elseif {$routed} {
  stop "the routed database needs its SPEF (IR_SPEF)"
} else {
  estimate_parasitics -placement
  set database "placed, wire loads estimated from placement"
}
read_sdc [need IR_SDC]

# Set the shift activity: scan data toggles half the shift clocks, scan_en and test_mode are held
# high, and the functional inputs and resets stand still
set scan_flops [get_cells -quiet -filter "ref_name =~ SDF*"]
set lockups [get_cells -quiet -filter "ref_name =~ DLL*"]
if {![llength $scan_flops]} { stop "no scan flops" }
set_power_activity -input -activity 0 -duty 0.5
set_power_activity -input_ports [get_ports {scan_en test_mode *rst_n}] -activity 0 -duty 1
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
set_power_activity -pins [get_pins -of_objects [concat $scan_flops $lockups] -filter "direction == output"] -activity 0.5 -duty 0.5

# Open every clock gate, since scan_en enables them all while shifting
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_power_activity -pins [get_pins -of_objects $gates -filter "direction == output"] -activity 2 -duty 0.5
}
puts [format "ir-shift: %s in shift at %.0f ps, %d scan flops and %d lockups toggling at 0.5, %d clock gates open" $level \
  [get_property [lindex [all_clocks] 0] period] [llength $scan_flops] [llength $lockups] [llength $gates]]

# Give each macro its fixed power
set macro_power {}
if {[info exists ::env(IR_MACRO_MW)]} { set macro_power $::env(IR_MACRO_MW) }
set macros 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {![dict exists $macro_power $master]} { stop "no power given for macro [$inst getName] ($master)" }
  set watts [expr {[dict get $macro_power $master] * 1e-3}]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  set macros [expr {$macros + $watts}]
}

# Report the power of the cells
report_power > $out/$level.power.rpt
set cells 0.0
foreach inst [sta::network_leaf_instances] {
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set cells [expr {$cells + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set total [expr {($cells + $macros) * 1e3}]
set stream [open $out/$level.power w]
puts $stream [format %.4f $total]
close $stream
puts [format "ir-shift: %s shift power %.3f mW, cells %.3f mW, macros %.3f mW" $level $total [expr {$cells * 1e3}] [expr {$macros * 1e3}]]

# Feed the top at its bumps, one source a bump on its rail's strap. The solver moves a source that
# misses the grid to the nearest node without a word, so every bump is checked against the straps
# first. The slice is fed over its supply pins.
proc bump_sources {net layer supply file} {
  global block dbu
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} { lappend straps $box }
    }
  }
  set size $::env(IR_BUMP_SIZE)
  set stream [open $::env(IR_BUMPS)]
  set points {}
  while {[gets $stream line] >= 0} {
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
      close $stream
      stop "unparsed bump line '$line'"
    }
    lassign $line rail rail_layer x y
    if {$rail ne $net} continue
    if {$rail_layer ne $layer} { close $stream; stop "$net bump at ($x, $y) on $rail_layer, not $layer" }
    set on 0
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach box $straps {
      if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} { set on 1; break }
    }
    if {!$on} { close $stream; stop "$net bump at ($x, $y) lies on no $net strap on $layer" }
    lappend points [list $x $y]
  }
  close $stream
  if {![llength $points]} { stop "no $net bumps in $::env(IR_BUMPS)" }
  set stream [open $file w]
  foreach point $points { puts $stream [format "%.3f,%.3f,%.3f,%s" {*}$point $size $supply] }
  close $stream
  return "[llength $points] bumps on $layer"
}

# Solve each rail and find its worst drop at a cell
set vdd [[sta::default_operating_conditions] voltage]
set failures {}
set bumped [expr {[info exists ::env(IR_BUMPS)] && $::env(IR_BUMPS) ne ""}]
foreach net {VDD VSS} supply [list $vdd 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $supply
  set options {}
  if {$bumped} {
    set sources [bump_sources $net M9 $supply $out/$level.$net.vsrc]
    lappend options -vsrc $out/$level.$net.vsrc
  } else {
    set sources "supply pins"
  }
  if {[catch {analyze_power_grid -net $net -voltage_file $out/$level.$net.voltage.csv {*}$options} message]} {
    stop "$net: analyze_power_grid: $message"
  }

  # Read the voltage of every cell's supply pin
  set stream [open $out/$level.$net.voltage.csv]
  set header [gets $stream]
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} { stop "$net: unknown voltage file header '$header'" }
  set worst -1.0
  set where ""
  set rows 0
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} { close $stream; stop "$net: unparsed voltage line '$line'" }
    lassign $fields inst terminal layer x y voltage
    set drop [expr {abs($voltage - $supply)}]
    incr rows
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $stream
  if {!$rows} { stop "$net: the solver gave no voltages" }
  set share [expr {100.0 * $worst / $vdd}]
  set ok [expr {$share <= $limit}]
  if {!$ok} { lappend failures $net }
  puts [format "ir-shift: %s %s %s worst drop %.2f mV, %.3f%% of %.2f V, at most %.1f%%, at %s; fed at %s; %s" \
    [expr {$ok ? "pass" : "FAIL"}] $level $net [expr {$worst * 1e3}] $share $vdd $limit $where $sources $database]
}

# Judge only the final, routed database
if {!$routed} {
  puts "ir-shift: FAIL $level database is placed, not routed: switching is estimated from placement"
  lappend failures database
}
if {[llength $failures]} { exit 1 }
