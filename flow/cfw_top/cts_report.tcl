# cfw_top clock arrival report

# Latency of the rising edge at each pin, midway between early and late, in ps, by corner. The
# corners are told apart by size, the slow one's arrivals being the larger, since a path's tag, which
# names its corner, also writes out every exception that the path carries and takes minutes to read.
proc clock_latency_at {pins} {
  sta::worst_slack_cmd max
  set latency {}
  foreach pin $pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} { error "cts: [get_full_name $pin] takes [llength $clocks] clocks" }
    set values {}
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} { lappend values [sta::time_sta_ui [[$paths next] arrival]] }
      $paths finish
    }
    set values [lsort -real $values]
    set split 0
    for {set index 1} {$index < [llength $values]} {incr index} {
      if {[lindex $values $index] - [lindex $values [expr {$index - 1}]] > \
          [lindex $values $split] - [lindex $values [expr {max($split - 1, 0)}]]} { set split $index }
    }
    if {$split == 0} { error "cts: no fast and slow arrivals at [get_full_name $pin]" }
    set fast [lrange $values 0 [expr {$split - 1}]]
    set slow [lrange $values $split end]
    set clock [get_full_name [lindex $clocks 0]]
    dict set latency $clock fast [get_full_name $pin] [expr {([lindex $fast 0] + [lindex $fast end]) / 2}]
    dict set latency $clock slow [get_full_name $pin] [expr {([lindex $slow 0] + [lindex $slow end]) / 2}]
  }
  return $latency
}

# Clock pins of the top's flops, by name pattern
proc flop_clock_pins {pattern} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [regexp {^(DLL|ICG)} [$master getName]] || ![string match $pattern [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend pins [sta::find_pin [$iterm getName]] }
    }
  }
  return $pins
}

# Clock pins of the flops that start or end a path at the top's ports or at the slices' pins;
# scan and test pins aside
proc port_clock_pins {side} {
  if {$side eq "ports"} {
    set inputs [get_ports {local_ul_* local_dl_tready sample_in* ring_p* tms tdi}]
    set outputs [get_ports {local_ul_tready local_dl_t* sample_out* ring_prdata* ring_pready ring_pslverr tdo}]
  } else {
    set inputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == output && name !~ scan_out*"]
    set outputs [get_pins -of_objects [get_cells u_slice*] -filter "direction == input && name !~ scan_* && name != test_mode"]
  }
  set flops {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [$inst getMaster]
    if {![$master isSequential] || [regexp {^(DLL|ICG)} [$master getName]] || [$inst findITerm CLK] eq "NULL"} continue
    dict set flops [$inst getName] $inst
  }
  set pins {}
  dict for {name inst} $flops { lappend pins [sta::find_pin [[$inst findITerm CLK] getName]] }
  return $pins
}

# Print each group's spread about its mean, by clock and corner
proc report_latency_groups {label pins} {
  dict for {clock corners} [clock_latency_at $pins] {
    dict for {corner latencies} $corners {
      set values [dict values $latencies]
      set total 0.0
      foreach value $values { set total [expr {$total + $value}] }
      set mean [expr {$total / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts [format "cts: %-8s %-6s %-14s %5d pins %7.1f to %7.1f ps, mean %7.1f, skew %6.1f, at most %6.1f from the mean" \
        $clock $corner $label [llength $values] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
    }
  }
}

proc report_clock_groups {} {
  report_latency_groups "slice pins" [get_pins {u_slice*/core_clk u_slice*/ring_clk}]
  report_latency_groups "sample stages" [flop_clock_pins u_sample_*]
  report_latency_groups "port flops" [port_clock_pins ports]
  report_latency_groups "slice-facing" [port_clock_pins slices]
  report_latency_groups "all flops" [flop_clock_pins *]
}
