# cfw_top scan enable and test mode trees

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sinks on a leaf buffer, the span of a net and the distance between repeaters, in um
set ::tree_leaf 32
set ::tree_span 60.0
set ::tree_hop 80.0

# Merge the rows into boxes of equal x extent, so that buffers can be put where a row lies
set extents {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [list [$box xMin] [$box xMax]]
  if {[dict exists $extents $key]} {
    lassign [dict get $extents $key] low high
    dict set extents $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    dict set extents $key [list [$box yMin] [$box yMax]]
  }
}
set ::row_boxes {}
dict for {key span} $extents {
  lappend ::row_boxes [list {*}[lmap value $key { expr {double($value) / $dbu} }] {*}[lmap value $span { expr {double($value) / $dbu} }]]
}
puts "tree: [llength $::row_boxes] row boxes"

# Nearest point on a row to a location, in um
proc on_rows {x y} {
  set best ""
  foreach box $::row_boxes {
    lassign $box west east south north
    set px [expr {min(max($x, $west + 1.0), $east - 1.0)}]
    set py [expr {min(max($y, $south + 0.3), $north - 0.3)}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $px $py] }
  }
  return [lrange $best 1 2]
}

# Buffer a set of load pins at a location, with repeaters every tree_hop um on the way from the
# driver, and return the new buffer's output net
proc buffer_loads {net loads from to cell} {
  lassign $from x0 y0
  lassign [on_rows {*}$to] x1 y1
  set name ${::tree_port}_tree_$::tree_count
  incr ::tree_count
  set net_option [expr {[llength $loads] > 1 ? [list -net [$net getName]] : {}}]
  set buffer [insert_buffer {*}$net_option -load_pins [lmap iterm $loads { sta::find_pin [$iterm getName] }] \
    -buffer_cell $cell -location [list $x1 $y1] -buffer_name $name -net_name $name]
  set buffer [sta::sta_to_db_inst $buffer]
  set input [$buffer findITerm A]
  set hops [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::tree_hop))}]
  for {set hop 1} {$hop < $hops} {incr hop} {
    lassign [on_rows [expr {$x0 + ($x1 - $x0) * $hop / $hops}] [expr {$y0 + ($y1 - $y0) * $hop / $hops}]] x y
    set name ${::tree_port}_tree_$::tree_count
    incr ::tree_count
    insert_buffer -load_pins [list [sta::find_pin [$input getName]]] \
      -buffer_cell BUFx12f_ASAP7_75t_L -location [list $x $y] -buffer_name $name -net_name $name
    lappend ::tree_nets [$input getNet]
    incr ::tree_repeaters
  }
  return [[$buffer findITerm Y] getNet]
}

# Halve a group of sinks across its wider side until each part is small and close, and give each
# part a buffer at its centre. Sinks are {iterm x y}.
proc build_branch {net sinks from} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $::tree_leaf && $width + $height <= $::tree_span} return
  if {[llength $sinks] < 2} return
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  foreach part [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / [llength $part]}]
    set cell [expr {[llength $part] <= $::tree_leaf ? "BUFx4f_ASAP7_75t_L" : "BUFx12f_ASAP7_75t_L"}]
    set location [on_rows $x $y]
    set branch [buffer_loads $net [lmap sink $part { lindex $sink 0 }] $from $location $cell]
    lappend ::tree_nets $branch
    build_branch $branch $part $location
  }
}

# Net of a port, past its port buffer
proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

foreach port {scan_en test_mode} {
  set ::tree_port $port
  set ::tree_count 0
  set ::tree_repeaters 0

  # Take out the buffers that timing-driven placement gave the net. Give remove_buffers objects,
  # since it misses names with escaped brackets, and never an empty list, which strips every buffer.
  set buffers {}
  set nets [list [port_net $port]]
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      foreach iterm [$item getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        lappend buffers [sta::find_instance [[$iterm getInst] getName]]
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    set nets $next
  }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  puts "tree: $port had [llength $buffers] buffers from placement"

  # Find where the tree starts
  set net [port_net $port]
  set driver [$net getFirstOutput]
  set box [expr {$driver eq "NULL" ? [[$block findBTerm $port] getBBox] : [[$driver getInst] getBBox]}]
  set from [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]

  # Collect the sinks, which now stand on one net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} { error "tree: $port still passes [[$iterm getInst] getName]" }
    set box [$iterm getBBox]
    lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $sinks] == 0} { error "tree: $port reaches no sink" }

  # Build the tree and keep repair off its nets. Repair buffered scan_en as a chain of 20 buffers,
  # 2.46 ns at SS, since the flow's constraints leave its setup out (run top-15).
  set ::tree_nets [list $net]
  build_branch $net $sinks $from
  foreach item $::tree_nets { $item setDoNotTouch 1 }
  puts "tree: $port reaches [llength $sinks] sinks through $::tree_count buffers, $::tree_repeaters of them repeaters, on [llength $::tree_nets] nets kept from repair"
}
