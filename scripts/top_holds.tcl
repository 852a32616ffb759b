# Worst hold paths of the top by kind

source [file dirname [info script]]/load_tree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

puts [format "holds: worst hold slack %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Name a path end by its unit and pin: sample stage, slice pin or other unit
proc end_kind {name} {
  set parts [split $name /]
  set unit [lindex $parts 0]
  if {[llength $parts] == 1} { return "port" }
  if {[string match u_slice* $unit]} { return "slice [regsub {\[\d+\]$} [lindex $parts end] {}]" }
  return "$unit [lindex $parts end]"
}

# Group the endpoints under 10 ps by the kind of their two ends
set count {}
set worst {}
set total 0
foreach path [find_timing_paths -path_delay min -group_path_count 30000 -endpoint_path_count 1 -slack_max 10 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[end_kind $start] -> [end_kind $end]"
  dict incr count $key
  incr total
  if {![dict exists $worst $key]} { dict set worst $key [list [get_property $path slack] $start $end] }
}
puts "holds: $total endpoints under 10 ps"
set lines {}
dict for {key value} $worst { lappend lines [list [lindex $value 0] [dict get $count $key] $key {*}[lrange $value 1 2]] }
foreach line [lrange [lsort -real -index 0 $lines] 0 39] {
  lassign $line slack number key start end
  puts [format "holds: %8.1f ps %5d endpoints  %-44s %s -> %s" $slack $number $key $start $end]
}

# Cells that repair added, by where they stand: over a slice, in a sample stage strip, or elsewhere
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices [$inst getBBox] }
}
set places {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set where elsewhere
  foreach slice $slices {
    if {$x > [$slice xMin] && $x < [$slice xMax] && $y > [$slice yMin] && $y < [$slice yMax]} { set where "over a slice" }
  }
  if {$where eq "elsewhere" && $y > [[lindex $slices 0] yMin]} { set where "in a channel or margin" }
  dict incr places $where
}
dict for {where number} $places { puts "holds: $number hold buffers $where" }

# Row use in each sample stage strip beside the slices, in bands of 20 um, with the fullest band
set slices [lsort -integer -index 0 [lmap box $slices { list [$box xMin] $box }]]
set slices [lmap item $slices { lindex $item 1 }]
set core [$block getCoreArea]
set strips [list \
  [list west [$core xMin] [[lindex $slices 0] xMin]] \
  [list channel2 [[lindex $slices 1] xMax] [[lindex $slices 2] xMin]] \
  [list channel4 [[lindex $slices 3] xMax] [[lindex $slices 4] xMin]] \
  [list east [[lindex $slices 5] xMax] [$core xMax]]]
set band [expr {20 * $dbu}]
set bottom [[lindex $slices 0] yMin]
foreach strip $strips {
  lassign $strip name west east
  set rows {}
  set used {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east || [$box xMax] <= $west || [$box yMin] < $bottom} continue
    set index [expr {([$box yMin] - $bottom) / $band}]
    dict incr rows $index [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMin] >= $east || [$box xMax] <= $west || [$box yMin] < $bottom} continue
    set index [expr {([$box yMin] - $bottom) / $band}]
    dict incr used $index [expr {[$box xMax] - [$box xMin]}]
  }
  set total_rows 0
  set total_used 0
  set fullest 0.0
  set fullest_band 0
  dict for {index width} $rows {
    set taken [expr {[dict exists $used $index] ? [dict get $used $index] : 0}]
    incr total_rows $width
    incr total_used $taken
    if {double($taken) / $width > $fullest} {
      set fullest [expr {double($taken) / $width}]
      set fullest_band $index
    }
  }
  if {$total_rows == 0} {
    puts "holds: $name strip has no rows beside the slices"
    continue
  }
  puts [format "holds: %-8s strip rows %.0f%% used beside the slices, fullest band %.0f%% at %.0f to %.0f um" $name \
    [expr {100.0 * $total_used / $total_rows}] [expr {100 * $fullest}] \
    [expr {double($bottom + $fullest_band * $band) / $dbu}] [expr {double($bottom + ($fullest_band + 1) * $band) / $dbu}]]
}

# Full reports of the worst paths at the fast corner
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {fanout cap slew} -corner fast
