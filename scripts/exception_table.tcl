# Timing exceptions of one level and mode

set level $::env(EXCEPTION_LEVEL)
set mode $::env(EXCEPTION_MODE)
set label "$level $mode"

proc stop {reason} {
  global label
  puts "exceptions: FAIL $label, $reason"
  exit 1
}

proc need {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { stop "$variable is not set" }
  foreach file $::env($variable) {
    if {![file readable $file]} { stop "$file is missing" }
  }
  return $::env($variable)
}

# Read the corner's Liberty and the database
foreach file [need EXCEPTION_LIBERTY] {
  if {[catch {read_liberty $file} message]} { stop "[file tail $file] not read: $message" }
}
set database [need EXCEPTION_ODB]
puts "exceptions: reading $database"
if {[catch {read_db $database} message]} { stop "$database not read: $message" }
if {[ord::get_db_block] eq "NULL"} { stop "$database holds no design" }

# Record every command that removes or changes a check, with the file and line that gave it
set exceptions {}
set commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups set_case_analysis
  set_disable_timing unset_case_analysis unset_path_exceptions unset_clock_groups}
foreach command $commands {
  rename $command original_$command
  proc $command {args} "record $command \$args"
}

proc record {command arguments} {
  global exceptions origin
  if {[info exists origin]} {
    lassign $origin file line
  } else {
    set file [file normalize [sta::sdc_filename]]
    set line [sta::sdc_file_line]
  }
  if {$command in {unset_path_exceptions unset_clock_groups}} {
    stop "$command at [file tail $file]:$line is not handled"
  }
  set call [linsert $arguments 0 original_$command]

  # Take a case analysis off the record when all its pins are unset, as the flow's constraints unset
  # scan_en and test_mode in one command
  if {$command eq "unset_case_analysis"} {
    set pins [lsort [lmap pin [lindex $arguments end] {get_full_name $pin}]]
    set kept {}
    foreach exception $exceptions {
      set left 0
      if {[dict get $exception command] eq "set_case_analysis"} {
        foreach pin [dict get $exception pins] { if {$pin ni $pins} { incr left } }
      }
      if {[dict get $exception command] ne "set_case_analysis" || $left} { lappend kept $exception }
    }
    if {[llength $kept] == [llength $exceptions]} { stop "unset_case_analysis at [file tail $file]:$line unsets nothing recorded" }
    set exceptions $kept
    return [eval $call]
  }

  # Name clock groups, so that each can be taken off alone
  if {$command eq "set_clock_groups" && "-name" ni $arguments} {
    set arguments [linsert $arguments 0 -name exception_group_[llength $exceptions]]
    set call [linsert $arguments 0 original_$command]
  }
  set entry [dict create command $command arguments $arguments file $file line $line]
  if {$command eq "set_case_analysis"} {
    dict set entry pins [lsort [lmap pin [lindex $arguments end] {get_full_name $pin}]]
  }
  lappend exceptions $entry
  return [eval $call]
}

# Read the mode's constraints
set sdc [need EXCEPTION_SDC]
puts "exceptions: reading $sdc"
if {[catch {read_sdc $sdc} message]} { stop "[file tail $sdc] not read: $message" }

# Add the setup false path that the flow sets on scan inputs before its repair after the clock tree.
# Evaluate the file's own lines, so that the table follows the file.
if {[info exists ::env(EXCEPTION_REPAIR)] && $::env(EXCEPTION_REPAIR) ne ""} {
  set repair [need EXCEPTION_REPAIR]
  set stream [open $repair]
  set lines [split [read $stream] \n]
  close $stream
  set first [lsearch -regexp $lines {^set scan_inputs }]
  set last [lsearch -regexp $lines {^set_false_path }]
  if {$first < 0 || $last < $first} { stop "no scan input false path found in $repair" }
  set origin [list [file normalize $repair] [expr {$last + 1}]]
  if {[catch {eval [join [lrange $lines $first $last] \n]} message]} { stop "scan input false path of $repair failed: $message" }
  unset origin
  lset exceptions end [dict replace [lindex $exceptions end] comment_line [expr {$first + 1}]]
}
if {[llength $exceptions] == 0} { stop "no exception recorded" }
puts "exceptions: [llength $exceptions] exceptions recorded"

# Split an exception's arguments into its path filter, its flags and its values
proc parse {arguments} {
  set filter {}
  set flags {}
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
      lappend filter $word [lindex $arguments [incr index]]
    } elseif {$word in {-comment -name -group}} {
      lappend values $word [lindex $arguments [incr index]]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } else {
      lappend values $word
    }
  }
  return [list $filter $flags $values]
}

# Find the worst timed path to each endpoint, of one delay type, among the paths that a filter selects
proc endpoints {type filter} {
  set result {}
  if {[catch {find_timing_paths {*}$filter -path_delay $type -group_path_count 100000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint} ends]} {
    stop "paths not found: $ends"
  }
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set clock [$end target_clk]
    set start [[[$end path] start_path] pin]
    dict set result [get_full_name [$end pin]] \
      [list [$end slack] [get_full_name $start] [expr {$clock eq "NULL" ? "" : [get_name $clock]}]]
  }
  return $result
}

# Sort out the endpoints whose check the exception removes, adds or retimes, each with its path
proc differ {with without} {
  set changed {}
  dict for {pin entry} $without {
    if {![dict exists $with $pin]} {
      dict set changed $pin [linsert $entry end removed]
    } elseif {abs([lindex $entry 0] - [lindex [dict get $with $pin] 0]) > 1e-15} {
      dict set changed $pin [linsert $entry end retimed]
    }
  }
  dict for {pin entry} $with {
    if {![dict exists $without $pin]} { dict set changed $pin [linsert $entry end added] }
  }
  return $changed
}

# Name the clock at a path's start, empty for an input without a clock
proc start_clock {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} { stop "start $name not found" }
  set clocks [lmap clock [get_property $pin clock_domains] {get_name $clock}]
  return [join [lsort -unique $clocks] +]
}

# Find the synchronizer instance, of those in the RTL, that holds an endpoint
set synchronizers [expr {[info exists ::env(EXCEPTION_SYNCHRONIZERS)] ? $::env(EXCEPTION_SYNCHRONIZERS) : {}}]
proc synchronizer {pin} {
  global synchronizers
  set parts [split [regsub {/[^/]+$} $pin {}] /]
  for {set index [expr {[llength $parts] - 2}]} {$index >= 0} {incr index -1} {
    if {[lindex $parts $index] in $synchronizers} { return [join [lrange $parts 0 $index] /] }
  }
  return ""
}

# Time once with every exception in place
puts "exceptions: timing with every exception"
set every(max) [endpoints max {}]
set every(min) [endpoints min {}]
if {[dict size $every(max)] == 0} { stop "no endpoint is timed" }
puts "exceptions: [dict size $every(max)] endpoints timed for setup, [dict size $every(min)] for hold"

if {![info exists ::env(EXCEPTION_OUT)]} { stop "EXCEPTION_OUT is not set" }
set out [open $::env(EXCEPTION_OUT) w]
set details [open $::env(EXCEPTION_OUT).endpoints w]
set index -1
foreach exception $exceptions {
  incr index
  set command [dict get $exception command]
  set arguments [dict get $exception arguments]
  set file [dict get $exception file]
  set line [dict get $exception line]
  lassign [parse $arguments] filter flags values
  set where "[file tail $file]:$line"

  # Find the checks that it touches and the call that takes it off
  switch $command {
    set_false_path - set_multicycle_path {
      set types {max min}
      if {"-setup" in $flags && "-hold" ni $flags} { set types max }
      if {"-hold" in $flags && "-setup" ni $flags} { set types min }
      set remove [concat unset_path_exceptions [lsearch -all -inline -regexp $flags {^-(setup|hold)$}] $filter]
    }
    set_max_delay {
      set types max
      set remove [concat unset_path_exceptions -setup $filter]
    }
    set_min_delay {
      set types min
      set remove [concat unset_path_exceptions -hold $filter]
    }
    set_case_analysis {
      set types {max min}
      set remove [list unset_case_analysis [lindex $arguments end]]
    }
    set_clock_groups {
      set types {max min}
      set remove [list unset_clock_groups {*}[lsearch -all -inline -regexp $flags {^-(asynchronous|logically_exclusive|physically_exclusive)$}] \
                    -name [dict get $values -name]]
    }
    default { stop "$command at $where is not handled" }
  }
  if {[llength $filter] == 0 && $command in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
    stop "$command at $where has no -from, -through or -to"
  }

  # Time the paths that it selects, with it and without it
  set filters [list $filter]
  if {$command eq "set_clock_groups"} {
    set groups {}
    foreach {key value} $values {
      if {$key ne "-group"} continue
      lappend groups [lmap clock $value {expr {[sta::is_object $clock] ? [get_name $clock] : $clock}}]
    }
    set filters {}
    foreach from $groups {
      foreach to $groups {
        if {$from ne $to} { lappend filters [list -from [get_clocks $from] -to [get_clocks $to]] }
      }
    }
  }
  foreach type {max min} {
    set with($type) {}
    if {$command eq "set_case_analysis"} {
      set with($type) $every($type)
    } else {
      foreach selection $filters { set with($type) [dict merge $with($type) [endpoints $type $selection]] }
    }
  }
  if {[catch {eval [linsert [lrange $remove 1 end] 0 original_[lindex $remove 0]]} message]} {
    stop "$command at $where cannot be taken off: $message"
  }
  foreach type {max min} {
    set without($type) {}
    if {$command eq "set_case_analysis"} {
      set without($type) [endpoints $type {}]
      set fanout [lmap pin [get_fanout -from [lindex $arguments end] -endpoints_only -flat] {get_full_name $pin}]
    } else {
      foreach selection $filters { set without($type) [dict merge $without($type) [endpoints $type $selection]] }
    }
  }
  if {[catch {eval [linsert $arguments 0 original_$command]} message]} {
    stop "$command at $where cannot be put back: $message"
  }

  # Count the endpoints that it selects and those whose check it removes or changes
  set matched {}
  foreach type {max min} {
    set matched [dict merge $matched $with($type) $without($type)]
  }
  set changed {}
  foreach type $types {
    set changed [dict merge $changed [differ $with($type) $without($type)]]
  }
  if {$command eq "set_case_analysis"} {
    set matched $changed
    foreach pin $fanout { dict set matched $pin {} }
  }
  if {[dict size $matched] == 0} { puts "exceptions: $where $command matches nothing in $mode" }

  # Sort the changed paths by their clocks and by the synchronizer, scan input or register they end at
  set kinds {}
  set pairs {}
  set ends {}
  dict for {pin entry} $changed {
    lassign $entry slack start clock kind
    dict incr kinds $kind
    set pair "[expr {[set from [start_clock $start]] eq {} ? {none} : $from}] to [expr {$clock eq {} ? {none} : $clock}]"
    dict incr pairs $pair
    set cell [synchronizer $pin]
    if {[regexp {(^|/)(SI|SE|scan_\w+(\[\d+\])?)$} $pin]} {
      set group "scan"
    } elseif {$cell ne ""} {
      set group "synchronizer $cell"
    } else {
      set group [regsub -all {\[\d+\]} [regsub {(\$[^/]*)?/[^/]+$} $pin {}] {}]
    }
    dict incr ends $group
    puts $details [join [list $index $pin $start $pair $kind $group] \t]
  }
  set summary [join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }]
  set clocks [join [lmap {pair count} $pairs {string cat "$pair ($count)"}] {, }]
  set ends [lsort -stride 2 -index 1 -integer -decreasing $ends]
  set groups [join [lmap {group count} $ends {string cat "$group ($count)"}] {, }]

  # Take the line as written and the comment above it, or after it on the same line
  set stream [open $file]
  set text [split [read $stream] \n]
  close $stream
  set written [string trim [lindex $text [expr {$line - 1}]]]
  set above [expr {[dict exists $exception comment_line] ? [dict get $exception comment_line] - 1 : $line - 1}]
  while {$above > 0 && ![string match #* [string trim [lindex $text [expr {$above - 1}]]]] &&
         [string trim [lindex $text [expr {$above - 1}]]] ne ""} {
    incr above -1
  }
  set reason {}
  while {$above > 0 && [string match #* [string trim [lindex $text [expr {$above - 1}]]]]} {
    set reason [linsert $reason 0 [string trim [string range [string trim [lindex $text [expr {$above - 1}]]] 1 end]]]
    incr above -1
  }
  set reason [join $reason " "]
  if {$reason eq "" && [regexp {;\s*#\s*(.*)$} $written -> after]} { set reason $after }
  if {$reason eq ""} { stop "$command at $where has no comment" }

  puts $out [join [list $level $mode $file $line $command [join $types +] [dict size $matched] [dict size $changed] \
                     $summary $clocks $groups $written $reason] \t]
  flush $out
  puts "exceptions: $where $command [join $types +], [dict size $matched] endpoints selected, [dict size $changed] changed ($summary); $clocks"
}
close $details
close $out
puts "exceptions: pass $label, [llength $exceptions] exceptions"
