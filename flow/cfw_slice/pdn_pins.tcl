# Slice supply pins

# Keep the supply pins on the M5 straps alone. pdngen also makes pins of the M1 and M2 rails where
# the rows reach the west and east edges, which the top would take for places to join.
foreach net {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $::env(PIN_LAYER)} { odb::dbBox_destroy $box }
    }
  }
}
