# Slice supply pins

# Make the whole M5 straps the supply pins, so that the top can drop via stacks onto them anywhere.
# pdngen pins only the straps' ends, and the M1 and M2 rails where the rows reach the west and
# east edges, which the top would take for places to join.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
  set bpin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::env(PIN_LAYER)} continue
      odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
      incr straps
    }
  }
  $bpin setPlacementStatus FIRM
  puts "pins: $net on $straps straps"
}
