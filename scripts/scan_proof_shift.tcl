# Setup checks on the scan inputs of one level in scan shift

proc stop {reason} {
  puts "scan-proof-shift: FAIL $reason"
  exit 1
}

# Read the slow Liberty, the database and the shift constraints
foreach file $::env(SCAN_LIBERTY) {
  if {[catch {read_liberty $file} message]} { stop "[file tail $file] not read: $message" }
}
if {[catch {read_db $::env(SCAN_ODB)} message]} { stop "$::env(SCAN_ODB) not read: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(SCAN_ODB) holds no design" }
if {[catch {read_sdc $::env(SCAN_SDC)} message]} { stop "[file tail $::env(SCAN_SDC)] not read: $message" }
puts "scan-proof-shift: read [file tail $::env(SCAN_ODB)] and [file tail $::env(SCAN_SDC)]"

# Collect the shift data and enable pins of the scan flops and the clock gates' test enables
set pins {}
set flops 0
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    lappend pins [$inst getName]/SI [$inst getName]/SE
    incr flops
  } elseif {[string match ICG* $name]} {
    lappend pins [$inst getName]/SE
    incr gates
  }
}
if {$flops == 0} { stop "no scan flop found" }
puts "scan-proof-shift: [llength $pins] pins of $flops scan flops and $gates clock gates"

# Find the pins with a setup check: a pin that no timed path reaches, or that has no required time,
# has no slack
set timed {}
foreach pin $pins {
  set slack [get_property [get_pins $pin] slack_max]
  if {[string is double -strict $slack] && abs($slack) < 1e20} { dict set timed $pin 1 }
}

# Sort the untimed pins: pins of registers below an SRAM bypass gate, which OpenSTA passes no rising
# edge through while test_mode holds it open, the test enables of those gates, scan data pins that
# such a register launches, and the rest
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return $cell }
    set net NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} { set net [$input getNet] }
    }
  }
  return none
}

proc from_test_mode {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "test_mode"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} { set net [$input getNet] }
    }
  }
  return 0
}

proc below_bypass {inst} {
  set driver [clock_driver $inst]
  return [expr {$driver ne "none" && ![string match "port *" $driver] && [string match ICG* [[$driver getMaster] getName]] &&
                [from_test_mode [$driver findITerm ENA]]}]
}

# Flop that drives a scan data pin through buffers, or an empty string
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} { return $cell }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} { return "" }
    set net NULL
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} { set net [$input getNet] }
    }
  }
  return ""
}

set classes {bypass 0 held 0 hop 0 other 0}
foreach pin $pins {
  if {[dict exists $timed $pin]} continue
  set inst [$block findInst [file dirname $pin]]
  set iterm [$inst findITerm [file tail $pin]]
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master] && [below_bypass $inst]} {
    set class bypass
  } elseif {[string match ICG* $master] && [from_test_mode $iterm]} {
    set class held
  } elseif {[file tail $pin] eq "SI" && [set launch [scan_source $iterm]] ne "" && [below_bypass $launch]} {
    set class hop
  } else {
    set class other
  }
  dict incr classes $class
  if {$class ne "bypass"} { puts "scan-proof-shift: untimed $pin ($master), $class" }
}
set untimed [expr {[llength $pins] - [dict size $timed]}]
puts "scan-proof-shift: [dict size $timed] of [llength $pins] pins timed for setup; $untimed untimed:\
 [dict get $classes bypass] of registers below the SRAM bypass gates that test_mode holds open,\
 [dict get $classes held] test enables of those gates, which test_mode holds at 1,\
 [dict get $classes hop] scan data pins that a bypass register launches, [dict get $classes other] others"
if {$untimed} { stop "$untimed of [llength $pins] scan data and enable pins have no setup check in shift" }
puts "scan-proof-shift: pass, every one of [llength $pins] scan data and enable pins has a setup check in shift"
