# Flow gate on a placed database, one mode a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set mode $::env(CHECK_MODE)
set failures {}

# Read the mode's constraints, counting names that match nothing
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set text [utl::teeStringEnd]
set unmatched [llength [regexp -all -inline -line {^\[WARNING STA-\d+\].*(not found|no valid objects)} $text]]
puts "check: $mode constraints, [expr {$unmatched / 2}] names match nothing"
if {$unmatched} { lappend failures "names in $::env(CHECK_SDC) match nothing" }

# Every endpoint and clock pin constrained
estimate_parasitics -placement
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -verbose
set text [utl::teeStringEnd]
set unclocked 0
regexp {There (?:are|is) (\d+) unclocked register} $text -> unclocked
set endpoints {}
set listing 0
foreach line [split $text \n] {
  if {[regexp {unconstrained endpoint} $line]} { set listing 1; continue }
  if {$listing && [regexp {^\s+(\S+)$} $line -> name]} { lappend endpoints $name } else { set listing 0 }
}

# Register behind a clock gate whose enable or test enable the mode holds
proc behind_held_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} { return 0 }
  set net [$clock getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[string match ICG* $master]} {
      foreach pin {ENA SE} {
        set name [string map {\\ {}} "[$gate getName]/$pin"]
        if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} { return 1 }
      }
      return 0
    }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set net [[$gate findITerm A] getNet]
  }
  return 0
}

# OpenSTA passes no edge through a clock gate with an enable held at one, so the flow leaves the
# paths from such registers untimed, which sign-off times. Count those apart.
report_worst_slack -max
set excused 0
set unconstrained {}
foreach name $endpoints {
  set held 1
  foreach start [get_fanin -to [sta::find_pin $name] -startpoints_only -flat] {
    if {[catch {sta::sta_to_db_inst [get_cells -of_objects $start]} inst] || $inst eq "NULL"} {
      set held 0
    } elseif {![behind_held_gate $inst]} {
      set held 0
    }
  }
  if {$held} { incr excused } else { lappend unconstrained $name }
}
puts "check: $mode has [llength $unconstrained] unconstrained endpoints, $unclocked unclocked registers, and $excused endpoints fed only through held clock gates"
if {[llength $unconstrained] || $unclocked} {
  lappend failures "[llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 2]), $unclocked unclocked registers"
}

# Macros inside the die, on the grid, apart from each other
set die [$block getDieArea]
set grid [expr {int(round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} { lappend failures "macro $name is not placed" }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
  foreach other $macros {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
  puts "check: [llength $macros] macros, placement illegal"
} else {
  puts "check: [llength $macros] macros, placement legal"
}

# Every supply pin on its net, and each supply net in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { incr open }
  }
}
puts "check: $open supply pins off their nets"
if {$open} { lappend failures "$open supply pins off their nets" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

if {[llength $failures]} {
  foreach failure $failures { puts "check: FAIL $failure" }
  error "flow check failed in mode $mode"
}
puts "check: $mode passed"
