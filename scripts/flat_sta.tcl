# Flat timing of the chip, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set development [expr {[info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1"}]
set label "$mode $corner"

proc stop {reason} {
  global label
  puts "flat-sta: FAIL $label, $reason"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "$variable is not set" }
  foreach file $::env($variable) {
    if {![file readable $file]} { stop "$file is missing" }
  }
  return $::env($variable)
}

# Refuse a run without parasitics unless it is named a development run
if {$development} {
  set parasitics "no parasitics"
} else {
  set top_spef [need FLAT_TOP_SPEF]
  set slice_spef [need FLAT_SLICE_SPEF]
  set parasitics "parasitics"
}

# Read the corner's Liberty and both netlists, and link the chip flat
foreach file [need FLAT_LIBERTY] {
  puts "flat-sta: reading [file tail $file]"
  if {[catch {read_liberty $file} message]} { stop "[file tail $file] not read: $message" }
}
foreach file [list [need FLAT_SLICE_NETLIST] [need FLAT_TOP_NETLIST]] {
  puts "flat-sta: reading $file"
  if {[catch {read_verilog $file} message]} { stop "[file tail $file] not read: $message" }
}
if {[catch {link_design cfw_top} linked] || !$linked} { stop "cfw_top does not link" }

# Require the six slices as hierarchical instances, not black boxes
set slices {}
foreach inst [get_cells -quiet u_slice*] {
  if {[get_property $inst ref_name] eq "cfw_slice" && ![$inst is_leaf]} { lappend slices [get_full_name $inst] }
}
set slices [lsort -dictionary $slices]
if {$slices ne {u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5}} {
  stop "[llength $slices] slices linked from the netlist ([join $slices {, }]), not u_slice0 to u_slice5"
}
puts "flat-sta: linked cfw_top with [sta::network_leaf_instance_count] cells, slices [join $slices {, }]"

# Annotate each level's parasitics, the slice's once for each instance
if {!$development} {
  puts "flat-sta: reading [file tail $top_spef]"
  if {[catch {read_spef $top_spef} read] || !$read} { stop "$top_spef not read" }
  foreach slice $slices {
    puts "flat-sta: reading [file tail $slice_spef] for $slice"
    if {[catch {read_spef -path $slice $slice_spef} read] || !$read} { stop "$slice_spef not read for $slice" }
  }
  set ::clock_tree_built 1
}

# Read the mode's constraints, with the clocks propagated through the built trees
set sdc [need FLAT_SDC]
puts "flat-sta: reading $sdc"
if {[catch {read_sdc $sdc} message]} { stop "[file tail $sdc] not read: $message" }
if {!$development} { set_propagated_clock [all_clocks] }

# Count the drivers that no SPEF annotated, leaving out those that drive no load, such as the
# clock tree's dummy loads
set unannotated ""
if {!$development} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> missing] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "the parasitic annotation report is unreadable"
  }
  set unannotated 0
  set idle 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { stop "unannotated driver $name not found" }
    set loads 0
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      set other [$pins next]
      if {$other ne $pin && [$other is_load]} { incr loads }
    }
    $pins finish
    if {!$loads} { incr idle; continue }
    if {[incr unannotated] <= 20} { puts "flat-sta: unannotated $name" }
  }
  if {$unannotated + $idle != $missing + $partial} {
    stop "[expr {$missing + $partial}] unannotated drivers reported, [expr {$unannotated + $idle}] read"
  }
  puts "flat-sta: $missing drivers unannotated and $partial partially, $idle of them without loads"
}

# Derate the slices' SRAMs as the slice's own constraints do, since the top's have no SRAM to name
set srams [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_128x64}]
if {[llength $srams]} {
  set_timing_derate -cell_delay -early 0.90 $srams
  set_timing_derate -cell_delay -late 1.10 $srams
}

# Release the enables of clock gates that the mode holds open. OpenSTA passes no rising edge through
# an ICG whose ENA or SE is held at 1, which leaves every register behind it untimed. A rising-only
# case on the pin keeps the gate's default arc.
set opened 0
set released {}
set shut {}
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set name [get_full_name $gate]
  set values {}
  foreach enable {ENA SE} {
    set pin [sta::find_pin "$name/$enable"]
    if {$pin eq "NULL"} { stop "clock gate $name has no $enable pin" }
    lappend values [sta::pin_sim_logic_value $pin]
  }
  if {[lindex $values 0] eq "1" || [lindex $values 1] eq "1"} {
    foreach enable {ENA SE} value $values {
      if {$value eq "1"} {
        set_case_analysis rising [get_pins "$name/$enable"]
        dict set released "$name/$enable" 1
      }
    }
    incr opened
  } elseif {$values eq {0 0}} {
    dict set shut $name 1
  }
}
puts "flat-sta: [llength $gates] clock gates, $opened held open and released, [dict size $shut] held shut"

# Whether a register's clock passes a clock gate that the mode holds shut, traced through buffers and inverters
set behind {}
proc behind_shut_gate {inst} {
  global behind shut
  if {[dict exists $behind $inst]} { return [dict get $behind $inst] }
  set result 0
  set pin [sta::find_pin "$inst/CLK"]
  for {set depth 0} {$pin ne "NULL" && $depth < 100} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} break
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} break
    set cell [get_full_name [[lindex $drivers 0] instance]]
    if {[dict exists $shut $cell]} { set result 1; break }
    if {![regexp {^(BUF|INV|CKINV|HB)} [get_property [get_cells $cell] ref_name]]} break
    set pin [sta::find_pin "$cell/A"]
  }
  dict set behind $inst $result
  return $result
}

# Count the unconstrained endpoints. Registers behind a gate that the mode holds shut are not
# clocked in that mode, so their inputs and the endpoints fed only from them are counted apart, as
# are the released enables, which the mode holds.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set listed 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> listed
set unconstrained {}
set held 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S.*)$} $line -> name]} continue
  set name [string trim $name]
  set pin [sta::find_pin $name]
  set stopped [dict exists $released $name]
  if {!$stopped && $pin ne "NULL" && [dict size $shut]} {
    set stopped [behind_shut_gate [get_full_name [$pin instance]]]
    if {!$stopped} {
      # An output port is no pin: trace from the port, since get_fanin with nothing to start
      # from ends the session (a segmentation fault in func mode at scan_out[13])
      set ends [get_pins -quiet $name]
      if {$ends eq ""} { set ends [get_ports -quiet $name] }
      if {$ends eq ""} { stop "unconstrained endpoint $name is neither a pin nor a port" }
      set starts [get_fanin -to $ends -startpoints_only -flat]
      set stopped [expr {[llength $starts] > 0}]
      foreach start $starts {
        if {[$start is_top_level_port] || ![behind_shut_gate [get_full_name [$start instance]]]} { set stopped 0; break }
      }
    }
  }
  if {$stopped} { incr held } else { lappend unconstrained $name }
}
if {[llength $unconstrained] + $held != $listed} {
  stop "$listed unconstrained endpoints reported, [expr {[llength $unconstrained] + $held}] read"
}
puts "flat-sta: $listed unconstrained endpoints, $held of them held by the mode"
foreach name [lrange $unconstrained 0 19] { puts "flat-sta: unconstrained $name" }
set unconstrained [llength $unconstrained]

# Find the worst slack and the failing endpoints of each check
set failures {}
set columns {}
foreach check {setup hold} side {max min} {
  set slack [sta::worst_slack_cmd $side]
  set count [sta::endpoint_violation_count $side]
  if {abs($slack) > 1e10} {
    lappend failures "no $check paths"
    lappend columns "" $count
    set $check "no $check paths"
    continue
  }
  set slack [sta::time_sta_ui $slack]
  if {$slack < 0} { lappend failures $check }
  lappend columns [format %.1f $slack] $count
  set $check [format "%s %.1f ps, %d failing" $check $slack $count]
}
if {$unconstrained} { lappend failures "unconstrained" }
if {$unannotated ne "" && $unannotated > 0} { lappend failures "unannotated" }
if {$development} { lappend failures "no parasitics" }

# Report the worst paths to the log
if {[llength $failures]} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew capacitance fanout}
  report_checks -path_delay min -fields {slew capacitance fanout}
}

# Write the row and the summary
set status [expr {[llength $failures] ? "FAIL" : "pass"}]
set out [open $::env(FLAT_ROW) w]
puts $out [join [list $mode $corner {*}$columns $unconstrained $held $unannotated $parasitics $status] \t]
close $out
puts "flat-sta: $status $label, $setup; $hold; $unconstrained unconstrained, $held held by the mode;\
 [expr {$development ? "no parasitics" : "$unannotated drivers unannotated"}]"
exit [expr {$status eq "pass" ? 0 : 1}]
