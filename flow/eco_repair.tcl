# Timing repair on the routed database

set name $::env(ECO_NAME)
set eco_db $::env(ECO_IN)
source [file join [file dirname [info script]] eco_load.tcl]

# Read the wires extracted from the same database by a session of its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_$name.spef
}

# Note every net's pins and every cell's place and master, to find what repair touches
set block [ord::get_db_block]
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_pins [$net getName] [eco_net_pins $net]
}
set cell_state [dict create]
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [eco_cell_state $inst]
}

# Keep repair off the cells that the flow bars, as in the stages before
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup at SS within a bound on passes, since at global route repair swung on the same
# paths without converging, then hold at FF within a cap, and legalise
global_route -start_incremental
# ECO_SCOPE picks what the session may change. full (the default of this script) repairs slew,
# setup, hold and, in the shift session, hold under a setup guard, and routes every net again.
# sizing and scan change no logic path and leave every other wire where it is:
# - sizing, under the flow's constraints: setup by resizing, Vt swaps and pin swaps alone, then hold
#   by buffers where setup keeps ECO_SETUP_MARGIN. On drt-09's routed slice, with the extracted
#   wires, resizing 40 cells and swapping 23 pin pairs took the core clock's setup from -34.0 ps to
#   +0.3 ps, where the tree stage, on estimated wires, had seen +58.7 ps on the worst path.
# - scan, in the shift session: slew and load at the limits themselves, and hold at scan data
#   inputs, each by a buffer straight ahead of the pin.
# Both run one round on the extracted wires, without estimating any afterwards: estimating would
# time every net on placement estimates, and on drt-09 a second scan round then found 109 more pins
# against 18 in the first. Their changes are routed around the existing wires.
set scope [expr {[env_var_exists_and_non_empty ECO_SCOPE] ? $::env(ECO_SCOPE) : "full"}]
if {$scope ni {full sizing scan}} { error "eco $name: unknown scope $scope" }
set scan_scope [expr {$scope eq "scan"}]
if {$scan_scope} {
  source $::env(FLOW_DIR)/hold_steps.tcl
  repair_design -slew_margin 0 -cap_margin 0 -verbose
  delay_scan_inputs $::env(ECO_SCAN_HOLD_MARGIN) 1 eco_scan_hold 0
}
if {$scope eq "sizing"} {
  if {!$::env(ECO_SETUP)} { error "eco $name: the sizing scope runs under the flow's constraints" }
  # A level's own clock balance on the extracted wires, ahead of the timing repair
  if {[env_var_exists_and_non_empty ECO_CLOCK_TCL]} { source $::env(ECO_CLOCK_TCL) }
  # Useful skew at clock gates whose registers or enable miss setup, where hold and the registers'
  # own paths leave room
  source $::env(FLOW_DIR)/eco_skew.tcl
  eco_skew_gates $::env(ECO_SIZING_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SKEW_BUFFER)
  report_worst_slack -max -digits 2
  if {[catch {repair_timing -setup -setup_margin $::env(ECO_SIZING_MARGIN) -max_passes 300 \
         -skip_gate_cloning -skip_buffering -skip_buffer_removal} message]} {
    puts "eco $name: setup sizing stopped: $message"
  }
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_SCAN_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
         -max_buffer_percent $::env(ECO_HOLD_BUFFER_PERCENT) -verbose} message]} {
    puts "eco $name: hold repair stopped: $message"
  }
  report_worst_slack -min -digits 2
}
# In the shift session, guard the functional setup of every path that both modes time. Shift
# clocks run at 10 ns, so hold repair there saw room for any delay, and in eco-03 it put hold
# buffers on the port path from timebase[18], which functional setup then missed by 97.3 ps
# (signoff-08). ECO_GUARD lists each clock with its functional period and setup uncertainty; each
# clock's setup uncertainty here is raised by its shift period less its functional period, so that
# a setup check in this session has the functional window. Paths that only scan uses keep no setup
# check, since the guard would fail every one of them: into scan data and enable pins and lockup
# latches, from scan_in and scan_en, and to scan_out.
if {!$::env(ECO_SETUP) && $scope eq "full" && [env_var_exists_and_non_empty ECO_GUARD]} {
  foreach {clock_name period uncertainty} $::env(ECO_GUARD) {
    set clock [get_clocks $clock_name]
    if {[llength $clock] != 1} { error "eco $name: no clock $clock_name for the setup guard" }
    set shift_period [get_property $clock period]
    set guard [expr {$shift_period - $period + $uncertainty}]
    set_clock_uncertainty -setup $guard $clock
    puts "eco $name: setup guard on $clock_name, uncertainty $guard ps over a period of $shift_period ps"
  }
  set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI || lib_pin_name == SE"]
  lappend scan_pins {*}[get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
  lappend scan_pins {*}[get_pins -quiet -of_objects [get_cells -quiet scan_lockup_*] -filter "direction == input"]
  lappend scan_pins {*}[get_pins -quiet {u_slice*/scan_en u_slice*/scan_in*}]
  if {[llength $scan_pins] == 0} { error "eco $name: no scan pin found for the setup guard" }
  set_false_path -setup -to $scan_pins
  set_false_path -setup -from [get_ports {scan_en scan_in*}]
  set_false_path -setup -to [get_ports scan_out*]
}

# Reaching the cap stops hold repair with an error, and the misses left go on to sign-off. Repair
# keeps a setup margin, since the route that follows changes every wire: after eco-03's route
# setup read 33 ps worse than repair had left it.
if {$scope eq "full" && [catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) -max_buffer_percent 5 -verbose} message]} {
  puts "eco $name: hold repair stopped: $message"
}

# Legalise with every cell that repair left alone locked, so that only new and resized cells move
# and the routed wires of the rest stay. Unlocked, legalisation on a small routed block moved cells
# on 416 nets for 3 new buffers, and the router then left two of them open (DRT-0206).
set locked {}
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {![dict exists $cell_state $inst_name] || [dict get $cell_state $inst_name] ne [eco_cell_state $inst]} continue
  set status [$inst getPlacementStatus]
  if {$status ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized
set touched [dict create]
foreach inst [$block getInsts] {
  set inst_name [$inst getName]
  if {[dict exists $cell_state $inst_name] && [dict get $cell_state $inst_name] eq [eco_cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set net_name [$net getName]
  if {![dict exists $net_pins $net_name] || [dict get $net_pins $net_name] ne [eco_net_pins $net]} {
    dict set touched $net_name $net
  }
}
# Count the touched nets that come here without wires as well: eco-02 took off none of 761
set destroyed 0
set unrouted 0
dict for {net_name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  } else {
    incr unrouted
  }
}
puts "eco $name: [dict size $touched] nets touched, wires taken off $destroyed, $unrouted already without wires"
# Leave what overflow the incremental route finds to the detailed router: on drt-09 the sizing
# session's 335 nets stopped it with GRT-0116 where the full design had routed without overflow
global_route -end_incremental -allow_congestion

# Leave the route to the last session, which routes every session's changes at once
if {!$::env(ECO_ROUTE)} {
  global_connect
  write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
}

# Take the wires off every signal net and route them all again on their guides. Routed around the
# old wires, eco-03's 493 shift hold buffers left 1,479 shorts and spacing violations that 60
# iterations did not lower.
# The sizing and scan scopes route their few changes around the existing wires instead.
if {$scope eq "full"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco $name: wires taken off all $cleared routed signal nets"
}

# Route every signal net on its guides, then repair antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_${name}_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop where a pin next to the changes has no access point left (DRT-1231), on a
# net that repair did not touch. Take the wires off every net of the cells within 2 um of each
# such pin, and route again.
proc eco_route {route_args} {
  global block dbu name route_output
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    set route_output $output
    if {!$failed} return
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
      lappend pins $pin
    }
    if {![llength $pins]} { error $message }
    set cleared 0
    foreach pin $pins {
      set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
      if {$inst eq "NULL"} { error "eco $name: no cell $inst_name for a pin without access" }
      set box [$inst getBBox]
      set margin [expr {2 * $dbu}]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} continue
        if {[$other_box yMax] < [$box yMin] - $margin || [$other_box yMin] > [$box yMax] + $margin} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
          set wire [$net getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
          }
        }
      }
    }
    puts "eco $name: route attempt $attempt stopped at [llength $pins] pins without access, wires taken off $cleared nets around them"
  }
  error "eco $name: route did not end after $attempt attempts"
}
set dbu [$block getDbUnitsPerMicron]
# Route this session's changes and any that an earlier session left without wires
set bare 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr bare }
}
puts "eco $name: $bare signal nets without wires to route"
if {$bare > 0} {
  eco_route $route_args
  if {[repair_antennas]} {
    eco_route $route_args
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_${name}_antennas.log
if {![design_is_routed]} { error "eco $name: nets left unrouted" }

# Stop on a route that ended at its iteration bound with violations left, rather than write a
# layout that the final stage would take as clean
if {$bare > 0} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_output]
  if {![llength $counts]} { error "eco $name: no violation count in the router's output" }
  set left [lindex $counts end]
  puts "eco $name: $left routing violations left"
  if {$left > 0} { error "eco $name: the route ended with $left violations" }
}

global_connect
write_db $::env(RESULTS_DIR)/5_2_route.odb
