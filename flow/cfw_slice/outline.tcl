# cfw_slice outline and bands

source $::env(FLOW_DIR)/hierarchy.tcl
source $::env(FLOW_DIR)/ports.tcl
source $::env(FLOW_DIR)/cfw_slice/sides.tcl

set utilization 0.53
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Drop dead logic first, as the floorplan does
eliminate_dead_logic

# Sum cell area, counting each plain flop as its scan twin
set keep_plain [module_paths $block cfw_reset_sync]
set cell_area 0.0
set macro_area 0.0
set cells 0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set area [master_area $master]
  set twin [scan_twin $master]
  if {$twin ne "" && ![under_paths $inst $keep_plain]} { set area [master_area $twin] }
  if {[$master isSequential]} { incr flops }
  if {[regexp {^(BUF|INV|TIE)} [$master getName]]} { incr buffers }
  set cell_area [expr {$cell_area + $area}]
  incr cells
}
puts "outline: $cells cells ($flops registers, $buffers buffers, inverters and ties), [format %.0f $cell_area] um2 with scan flops"
puts "outline: macros [format %.0f $macro_area] um2"

# Area of each unit, by the first level of instance names
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin $master]
  set path [lindex [split [$inst getName] /] 0]
  if {![info exists unit_area($path)]} { set unit_area($path) 0.0 }
  set unit_area($path) [expr {$unit_area($path) + [master_area [expr {$twin ne "" ? $twin : $master}]]}]
}
set north_area 0.0
foreach module_inst [$block getModInsts] {
  set unit [module_base $module_inst]
  set path [$module_inst getHierarchicalName]
  if {[string first / $path] >= 0} continue
  set area [expr {[info exists unit_area($path)] ? $unit_area($path) : 0.0}]
  puts [format "outline: unit %-20s %-24s %8.1f um2" $unit $path $area]
  if {$unit in $north_band_units} { set north_area [expr {$north_area + $area}] }
}

# Collect the registers at the south ports and the gates before them
proc reach {net direction depth seen_name} {
  upvar $seen_name seen
  if {$net eq "NULL" || $depth < 0} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $seen [$inst getName]]} continue
    if {$direction eq "in" && [$iterm isInputSignal] || $direction eq "out" && [$iterm isOutputSignal]} {
      dict set seen [$inst getName] $inst
      if {[$master isSequential]} continue
      foreach next [$inst getITerms] {
        if {$direction eq "in" && [$next isOutputSignal] || $direction eq "out" && [$next isInputSignal]} {
          reach [$next getNet] $direction [expr {$depth - 1}] seen
        }
      }
    }
  }
}
set seen {}
foreach name [side_ports $block $south_band_ports] {
  set bterm [$block findBTerm $name]
  reach [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}] 2 seen
}
set south_area 0.0
dict for {name inst} $seen {
  set twin [scan_twin [$inst getMaster]]
  set south_area [expr {$south_area + [master_area [expr {$twin ne "" ? $twin : [$inst getMaster]}]]}]
}
puts "outline: north band cells [format %.0f $north_area] um2, south band cells [format %.0f $south_area] um2"

# Height of the SRAM stacks: two 256x128 in one column, two more and the 128x64 in the other
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict incr masters [[$inst getMaster] getName] }
}
set column_heights {0.0 0.0}
dict for {name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  set master [[ord::get_db] findMaster $name]
  set height [expr {double([$master getHeight]) / $dbu}]
  for {set i 0} {$i < $count} {incr i} {
    set side [expr {[lindex $column_heights 0] <= [lindex $column_heights 1] ? 0 : 1}]
    lset column_heights $side [expr {[lindex $column_heights $side] + $height}]
  }
}
set stack [expr {max([lindex $column_heights 0], [lindex $column_heights 1]) + 2 * $halo_y}]

# Outline fixed at RTL freeze, rows clear of the north and south edges
set inset 1.08
set width $::env(SLICE_WIDTH)
set height $::env(SLICE_HEIGHT)
set core_height [expr {$height - 2 * $inset}]

# Bands at the target density: the MAC side's units north, the port registers south, the SRAMs and the rest between
set north [expr {ceil($north_area / ($utilization * $width) / 2.16) * 2.16}]
set south [expr {ceil(max($south_area / ($utilization * $width), 4.32) / 2.16) * 2.16}]
set column_band [expr {$core_height - $north - $south}]
if {$column_band < $stack} {
  error [format "outline: the SRAM stacks need %.2f um, the fixed outline leaves %.2f" $stack $column_band]
}
set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set area [expr {($cell_area + $macro_area) / $utilization}]
set area [expr {$area + $area / 0.27 / 25.0 * [master_area $tap]}]
puts [format "outline: %.3f by %.3f um, bands north %.2f, columns %.2f, south %.2f" $width $height $north $column_band $south]
puts [format "outline: utilization %.1f%%, taps included" [expr {100 * $area * $utilization / ($width * $core_height)}]]

# Hand the outline to the floorplan, rows clear of the north and south edges, and the bands to macro placement
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 $inset $width [expr {$height - $inset}]"
odb::dbStringProperty_create $block cfw_bands "[expr {$inset + $south}] $column_band $north"
