# Earliest and latest flops of the top's clock groups

source [file dirname [info script]]/load_tree.tcl
source $::env(FLOW_DIR)/cfw_top/cts_report.tcl

# Chain of cells from a clock pin back to the port: each cell's master, and the leaf's fanout
proc clock_chain {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set chain {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master {} master
    set loads 0
    foreach other [$net getITerms] { if {[$other isInputSignal]} { incr loads } }
    set box [$inst getBBox]
    lappend chain [format "%s(%d @%.0f,%.0f)" $master $loads [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set net NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} { set net [$input getNet] }
    }
  }
  return [join [lreverse $chain] " > "]
}

# Print the tails of each group at the slow corner, with the fast corner's arrival beside
foreach {label pins} [list slice-facing [port_clock_pins slices] ports [port_clock_pins ports]] {
  set latency [dict get [clock_latency_at $pins] core_clk]
  set slow [dict get $latency slow]
  set order [lsort -real -stride 2 -index 1 $slow]
  set count [expr {[llength $order] / 2}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $slow]] / $count}]
  puts [format "tails: %s, %d flops, mean %.1f ps at slow" $label $count $mean]
  set picks [concat [lrange $order 0 9] [lrange $order end-29 end]]
  foreach {name value} $picks {
    set box [[sta::sta_to_db_pin [sta::find_pin $name]] getBBox]
    puts [format "tails: %-12s %7.1f slow %7.1f fast  at %6.1f %6.1f  %s  %s" $label $value \
      [dict get $latency fast $name] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] $name [clock_chain [sta::find_pin $name]]]
  }
}
