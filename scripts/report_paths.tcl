# Worst setup paths by unit

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "paths: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "paths: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] ps"

# Group the violating paths by the units at their two ends
set worst {}
set count {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set key "[lindex [split $start /] 0] -> [lindex [split $end /] 0]"
  dict incr count $key
  if {![dict exists $worst $key]} { dict set worst $key [list [get_property $path slack] $start $end] }
}
dict for {key value} $worst {
  lassign $value slack start end
  puts [format "paths: %8.1f ps %5d endpoints  %-36s %s -> %s" $slack [dict get $count $key] $key $start $end]
}

# Full reports of the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -corner slow
