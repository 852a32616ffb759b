# cfw_slice SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [[odb::dbStringProperty_find $block cfw_bands] getValue] south column_band north
set halo_y $::env(MACRO_ROWS_HALO_Y)

# Find the SRAMs by master, banks in name order
set banks {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "fakeram_256x128"} { lappend banks $inst }
  if {[$master getName] eq "fakeram7_128x64"} { lappend descriptors $inst }
}
set names {}
foreach inst $banks { dict set names [$inst getName] $inst }
set banks {}
foreach name [lsort -dictionary [dict keys $names]] { lappend banks [dict get $names $name] }
if {[llength $banks] != 4 || [llength $descriptors] != 1} {
  error "expected four fakeram_256x128 and one fakeram7_128x64, found [llength $banks] and [llength $descriptors]"
}

# Orientation that turns a master's signal pins to the given side
proc facing {master side} {
  set sum 0.0
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set pins_west [expr {$sum / $count < [$master getWidth] / 2.0}]
  return [expr {($side eq "west") == $pins_west ? "R0" : "MY"}]
}

# Stack one column from the top of the south band, on the M4 track and row grid, a halo apart
proc stack {insts x side} {
  global dbu south halo_y
  set y [expr {$south + $halo_y}]
  foreach inst $insts {
    set master [$inst getMaster]
    set y [expr {ceil($y / 2.16) * 2.16}]
    set orient [facing $master $side]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] ([$master getName]) at $x $y, $orient, pins facing $side"
    # Keep the halo between stacked SRAMs as well: abutted, the descriptor SRAM's M4 obstruction
    # faced bank 2's rd_out[0] pin 0.048 um above its edge, and that spacing violation stood after
    # every detailed route (runs drt-06 and drt-07)
    set y [expr {$y + double([$master getHeight]) / $dbu + $halo_y}]
  }
}

# West column with pins east, east column with pins west, the descriptor SRAM at the south end
set west [expr {double([$core xMin]) / $dbu}]
set east_master [[lindex $banks 2] getMaster]
set east [expr {double([$core xMax] - [$east_master getWidth]) / $dbu}]
stack [lrange $banks 0 1] $west east
stack [concat $descriptors [lrange $banks 2 3]] $east west
