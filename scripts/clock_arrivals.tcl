# Register clock arrivals by branch

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# Name the branch of a clock pin: the clock gate that it hangs below, or the free tree
proc branch {inst} {
  for {set depth 0} {$depth < 60} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A} && [$iterm isInputSignal]} { set net [$iterm getNet] }
    }
    if {$net eq "NULL"} { return free }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return free }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [expr {[string match *bypass* [$inst getName]] ? "bypass" : "gated"}]
    }
  }
  error "clocks: no clock source within 60 cells of [$inst getName]"
}

# Collect each register's arrival at the corner loaded
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells [string range $name 0 [expr {[string last / $name] - 1}]]]]
  if {[[$inst getMaster] isBlock]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "-inf" || $arrival eq "inf"} {
    dict lappend arrivals unclocked 0
    continue
  }
  dict lappend arrivals [branch $inst] $arrival
}
if {[dict size $arrivals] == 0} { error "clocks: no register clock pins found" }

# Report each branch kind
dict for {kind values} $arrivals {
  set values [lsort -real $values]
  set count [llength $values]
  if {$kind eq "unclocked"} {
    puts "clocks: $count registers take no clock"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  puts [format "clocks: %-8s %6d registers, %.0f to %.0f ps, mean %.0f ps, 5%% to 95%% %.0f to %.0f ps" $kind $count \
    [lindex $values 0] [lindex $values end] $mean [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count - 1 - $count / 20}]]]
}
