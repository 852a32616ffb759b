# cfw_top clock trees

# Estimate clock wires on M5, where the trees are routed
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the sample stage columns off the port net, to be clocked once the trees stand from a tap at
# each column's middle, fed through repeaters up the column. On a tap of the builder's tree, a
# column reached its registers over long wires, whose delay stays at FF while the cells speed up,
# so the columns stood 13 ps early at SS and 47 ps late at FF (run top-12).
set clock_net [[$block findBTerm core_clk] getNet]
set ::sample_columns {}
foreach stage {u_sample_in u_sample_mid1 u_sample_mid2 u_sample_out} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![string match $stage/* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $clock_net} { error "cts: [$inst getName] is not clocked from the core_clk port" }
    lappend pins [$iterm getName]
    $iterm disconnect
  }
  if {![llength $pins]} { error "cts: no registers in $stage" }
  dict set ::sample_columns $stage $pins
  puts "cts: [llength $pins] registers of $stage off the trees"
}

# Take the slices' clock pins off the trees, to be joined again on a branch of their own once the
# trees stand
set ::slice_clock_pins {}
foreach clock {core_clk ring_clk} {
  foreach pin [get_pins u_slice*/$clock] {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    dict set ::slice_clock_pins [$iterm getName] [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "cts: [dict size $::slice_clock_pins] slice clock pins off the trees"
