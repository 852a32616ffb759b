# Global routing settings of the top

# Derate the layers by 15%, and M6 and M7 by 5%, not the platform's 25%, which the floorplan
# stored. At 25% about 3,500 tiles stayed over after the extra iterations, 3,116 of them on M6
# over the slices, where the top's horizontal wires cross.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M5 0.15
set_global_routing_layer_adjustment M6-$::env(MAX_ROUTING_LAYER) 0.05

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
