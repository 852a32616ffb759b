# cfw_top outline from the slice abstract

set master [[ord::get_db] findMaster cfw_slice]
if {$master eq "NULL"} { error "no cfw_slice abstract is loaded" }
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# Six slices in a row, west to east, between the sample stage margins, over the south strip
set width [expr {2 * $::env(TOP_MARGIN) + 6 * $slice_width + 5 * $::env(TOP_CHANNEL)}]
set height [expr {$::env(TOP_SOUTH) + $slice_height + $::env(TOP_NORTH)}]
puts [format "outline: slice %.3f by %.3f um, die %.3f by %.3f um, aspect %.2f" \
  $slice_width $slice_height $width $height [expr {$width / $height}]]

# Rows stop at the slices' north edge: the MAC pins above need none
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "1.08 1.08 [expr {$width - 1.08}] [expr {$::env(TOP_SOUTH) + $slice_height}]"
