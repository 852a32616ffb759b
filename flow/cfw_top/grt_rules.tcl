# Clock net rules of the top before global routing

# Take the tree's spacing rules off the clock nets. With them, global routing left about 500 tiles
# one track over and then looped, taking the rule off one clock net after each round of 30 extra
# iterations.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt: spacing rules taken off $count clock nets"
