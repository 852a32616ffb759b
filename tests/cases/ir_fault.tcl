# Faulty slice database for the shift IR check

read_db $::env(FAULT_SLICE_ODB)
set block [ord::get_db_block]

# Keep only the westmost M5 strap of VDD as its supply pin
set bterm [$block findBTerm VDD]
set west ""
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    if {$west eq "" || [$box xMin] < [lindex $west 1]} {
      set west [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$west
$bpin setPlacementStatus FIRM
puts "ir_fault: VDD fed at one strap, x [expr {double([lindex $west 1]) / [$block getDbUnitsPerMicron]}] um"

write_db $::env(FAULT_OUT)
puts "ir_fault: $::env(FAULT_OUT)"
