# Global routing settings of the top

# Keep the platform's 25% layer derate, which the floorplan stored. With the 32.4 um south strip
# the top routes at 25% without overflow (run top-08); the 15% and 5% derates that the 25.9 um
# strip needed left 4,128 router violations in the strip (run drt-top-02).

# Take the tree's spacing rules off the clock nets. With them, global routing looped, taking the
# rule off one clock net after each round of extra iterations.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt: spacing rules taken off $count clock nets"
