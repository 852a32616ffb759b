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
  read_liberty $file
}
read_verilog [need FLAT_SLICE_NETLIST]
read_verilog [need FLAT_TOP_NETLIST]
if {![link_design cfw_top]} { stop "cfw_top does not link" }

# Require the six slices as hierarchical instances, not black boxes
set slices {}
foreach inst [get_cells u_slice*] {
  if {[get_property $inst ref_name] eq "cfw_slice" && ![$inst is_leaf]} { lappend slices [get_full_name $inst] }
}
if {[llength $slices] != 6} { stop "[llength $slices] slices linked from the netlist, not 6" }
puts "flat-sta: linked cfw_top with [llength [get_cells -hierarchical *]] instances, slices [join [lsort $slices] {, }]"

# Annotate each level's parasitics, the slice's once for each instance
proc annotate {} {
  global top_spef slice_spef slices
  puts "flat-sta: reading [file tail $top_spef]"
  if {![read_spef $top_spef]} { stop "$top_spef not read" }
  foreach slice [lsort $slices] {
    puts "flat-sta: reading [file tail $slice_spef] for $slice"
    if {![read_spef -path $slice $slice_spef]} { stop "$slice_spef not read for $slice" }
  }
}
if {!$development} {
  annotate
  set ::clock_tree_built 1
}

# Read the mode's constraints, then the top's parasitics again, since a load set after them is
# timed wrongly until they are read once more
set sdc [need FLAT_SDC]
puts "flat-sta: reading $sdc"
read_sdc $sdc
if {!$development} {
  set_propagated_clock [all_clocks]
  puts "flat-sta: reading [file tail $top_spef] again"
  if {![read_spef $top_spef]} { stop "$top_spef not read" }
}

# Count the unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoint} $text -> unconstrained

# Worst slack and failing endpoints of each check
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
  if {$slack < 0} { lappend failures "$check" }
  lappend columns [format %.1f $slack] $count
  set $check [format "%s %.1f ps, %d failing" $check $slack $count]
}
if {$unconstrained} { lappend failures "unconstrained" }
if {$development} { lappend failures "no parasitics" }

# Worst paths for the log
if {[llength $failures]} {
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}

# Write the row and the summary
set status [expr {[llength $failures] ? "FAIL" : "pass"}]
if {[info exists ::env(FLAT_ROW)]} {
  set out [open $::env(FLAT_ROW) w]
  puts $out [join [list $mode $corner {*}$columns $unconstrained $parasitics $status] \t]
  close $out
}
puts "flat-sta: $status $label, $setup; $hold; $unconstrained unconstrained; $parasitics"
exit [expr {$status eq "pass" ? 0 : 1}]
