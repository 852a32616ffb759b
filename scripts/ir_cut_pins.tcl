# Block supply pins cut for the IR run

# The solver joins a block's supply pin to each of its shapes at the shape's middle. An uncut slice
# therefore drew its whole current into its M5 straps at mid-height, and the top's run counted the
# straps' resistance from there to the nearest mesh strap as the top's drop. Cut into pieces, the
# current enters along the straps, which the slice's own run takes as ideal. This runs in a session
# of its own without Liberty, since the timer cannot take a new master once it has linked.
read_db $::env(CUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set piece [expr {round($::env(CUT_PIECE) * $dbu)}]

set copies {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(CUT_MASTERS) || [[$master getLib] getName] eq "[$master getName]_cut"} continue

  # Copy the master once into a library of its own, supply pins cut
  if {![dict exists $copies [$master getName]]} {
    set library [odb::dbLib_create [ord::get_db] "[$master getName]_cut" [ord::get_db_tech]]
    set copy [odb::dbMaster_create $library [$master getName]]
    $copy setType BLOCK
    $copy setWidth [$master getWidth]
    $copy setHeight [$master getHeight]
    set pieces 0
    foreach mterm [$master getMTerms] {
      set term [odb::dbMTerm_create $copy [$mterm getName] [$mterm getIoType] [$mterm getSigType]]
      set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
      foreach mpin [$mterm getMPins] {
        set pin [odb::dbMPin_create $term]
        foreach box [$mpin getGeometry] {
          lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
          if {!$supply || $y1 - $y0 <= $piece} {
            odb::dbBox_create $pin [$box getTechLayer] $x0 $y0 $x1 $y1
            continue
          }
          for {set y $y0} {$y < $y1} {incr y $piece} {
            odb::dbBox_create $pin [$box getTechLayer] $x0 $y $x1 [expr {min($y + $piece, $y1)}]
            incr pieces
          }
        }
      }
    }
    $copy setFrozen
    dict set copies [$master getName] $copy
    puts "ir-shift: [$master getName] supply pins cut into $pieces pieces of $::env(CUT_PIECE) um"
  }

  # Put the copy in the instance's place, on the same nets
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [dict get $copies [$master getName]] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus FIRM
  dict for {terminal net} $nets { [$inst findITerm $terminal] connect $net }
}
if {![dict size $copies]} {
  puts "ir-shift: FAIL no instance of $::env(CUT_MASTERS) to cut"
  exit 1
}
write_db $::env(CUT_OUT)
