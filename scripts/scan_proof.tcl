# Scan structure of a placed or routed level

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan-proof: FAIL $::env(SCAN_ODB) holds no design"
  exit 1
}
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 40} { puts "scan-proof: FAIL $message" }
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc inverting {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Sort an instance: scan flop, clock gate, latch, a block with scan ports (the slices at the top) or other
proc kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return [expr {[$master findMTerm scan_en] ne "NULL" ? "block" : "other"}] }
  regexp {^[A-Z]+} [$master getName] prefix
  switch -- $prefix {
    SDFH - SDFL { return flop }
    ICG { return gate }
    DLL { return latch }
  }
  return other
}

# Collect the loads of a net through buffers and inverters, each with its polarity
proc loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { dict set found "port [$bterm getName]" [list $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set flip [expr {[inverting $inst] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $flip] }
        }
      } else {
        dict set found [$iterm getName] [list $iterm $inverted]
      }
    }
  }
  return $found
}

# Find the source of a net back through buffers and inverters: a port name or an output pin, with
# its polarity
proc source {net} {
  set inverted 0
  for {set depth 0} {$depth < 200} {incr depth} {
    if {$net eq "NULL"} { return [list none $inverted] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list "port [$bterm getName]" $inverted] }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return [list none $inverted] }
    set inst [$driver getInst]
    if {![repeater $inst]} { return [list $driver $inverted] }
    if {[inverting $inst]} { set inverted [expr {!$inverted}] }
    set net ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} { set net [$input getNet] }
    }
  }
  return [list none $inverted]
}

proc describe {item} {
  lassign $item driver inverted
  set text [expr {[string match "port *" $driver] || $driver eq "none" ? $driver : [$driver getName]}]
  return [expr {$inverted ? "$text inverted" : $text}]
}

# Report the scan cells in use, whose Liberty functions the caller checks
set masters {}
set counts {flop 0 gate 0 latch 0 block 0}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq "other"} continue
  dict incr counts $kind
  if {$kind ne "block"} { dict set masters [[$inst getMaster] getName] $kind }
}
dict for {name kind} $masters { puts "scan-proof: master $name $kind" }

# Follow scan_en from its port: every load must be a shift enable, taken without inversion
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "scan-proof: FAIL no scan_en port"
  exit 1
}
set enable [loads [$port getNet]]
dict for {name item} $enable {
  lassign $item iterm inverted
  if {[string match "port *" $name]} {
    fail "scan_en reaches the output $name"
    continue
  }
  set pin [[$iterm getMTerm] getName]
  set kind [kind [$iterm getInst]]
  if {!($kind in {flop gate} && $pin eq "SE" || $kind eq "block" && $pin eq "scan_en")} {
    fail "scan_en reaches $name, which is no shift enable"
  } elseif {$inverted} {
    fail "scan_en reaches $name inverted"
  }
}

# Check every scan flop's SE and SI, and every clock gate's test enable
set gates {functional 0 bypass 0}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq "flop"} {
    set se [$inst findITerm SE]
    if {![dict exists $enable [$se getName]]} { fail "[$se getName] comes from [describe [source [$se getNet]]], not scan_en" }
    set item [source [[$inst findITerm SI] getNet]]
    set driver [lindex $item 0]
    if {[string match "port scan_in*" $driver]} continue
    if {$driver eq "none" || [string match "port *" $driver]} {
      fail "[$inst getName]/SI comes from [describe $item]"
    } elseif {!([kind [$driver getInst]] eq "flop" && [[$driver getMTerm] getName] eq "QN" ||
                [kind [$driver getInst]] eq "latch" && [string match scan_lockup_* [[$driver getInst] getName]] ||
                [kind [$driver getInst]] eq "block" && [string match scan_out* [[$driver getMTerm] getName]])} {
      fail "[$inst getName]/SI comes from [describe $item], which is no scan output"
    }
  } elseif {$kind eq "gate"} {
    # A gate's test enable is scan_en, or test_mode on a gate that test_mode also enables
    set se [$inst findITerm SE]
    if {[dict exists $enable [$se getName]]} {
      dict incr gates functional
      continue
    }
    set test [source [$se getNet]]
    set functional [source [[$inst findITerm ENA] getNet]]
    if {[lindex $test 0] eq "port test_mode" && ![lindex $test 1] &&
        [lindex $functional 0] eq "port test_mode" && ![lindex $functional 1]} {
      dict incr gates bypass
    } else {
      fail "[$inst getName] takes SE from [describe $test] and ENA from [describe $functional]"
    }
  }
}

# Follow each scan input port and lockup latch to its loads: scan data inputs and scan outputs only
set starts {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend starts [$bterm getName] [$bterm getNet] }
}
set lockups 0
foreach inst [$block getInsts] {
  if {[kind $inst] ne "latch"} continue
  if {![string match scan_lockup_* [$inst getName]]} {
    fail "latch [$inst getName] is no lockup"
    continue
  }
  incr lockups
  lappend starts [$inst getName] [[$inst findITerm Q] getNet]
  set item [source [[$inst findITerm D] getNet]]
  set driver [lindex $item 0]
  if {$driver eq "none" || [string match "port *" $driver] || [kind [$driver getInst]] ne "flop"} {
    fail "lockup [$inst getName] takes D from [describe $item], not a scan flop"
  }
}
set scan_loads 0
foreach {name net} $starts {
  if {$net eq "NULL"} {
    fail "$name drives no net"
    continue
  }
  dict for {load item} [loads $net] {
    lassign $item iterm inverted
    if {[string match "port scan_out*" $load]} {
      if {![string match scan_lockup_* $name]} { fail "$name reaches $load directly" }
      continue
    }
    if {[string match "port *" $load]} {
      fail "$name reaches the output $load"
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set kind [kind [$iterm getInst]]
    if {$kind eq "flop" && $pin eq "SI" || $kind eq "block" && [string match scan_in* $pin]} {
      incr scan_loads
    } else {
      fail "$name reaches $load, which is no scan data input"
    }
  }
}

# Trace each scan output port back to its driver: a lockup latch or a scan flop
set outputs 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  incr outputs
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    fail "[$bterm getName] has no net"
    continue
  }
  set item [source $net]
  set driver [lindex $item 0]
  if {$driver eq "none" || [string match "port *" $driver]} {
    fail "[$bterm getName] comes from [describe $item]"
    continue
  }
  set inst [$driver getInst]
  set kind [kind $inst]
  if {!($kind eq "latch" && [string match scan_lockup_* [$inst getName]] || $kind eq "flop" && [[$driver getMTerm] getName] eq "QN" ||
        $kind eq "block" && [string match scan_out* [[$driver getMTerm] getName]])} {
    fail "[$bterm getName] is driven by [$driver getName], which ends no chain"
  }
}

puts [format "scan-proof: %s: %d scan flops with SE from scan_en, %d clock gates with the test enable from scan_en and %d from test_mode with ENA, %d lockup latches, %d scan data loads of %d scan inputs and lockups, %d scan outputs, %d blocks, %d failures" \
  [expr {$failures ? "FAIL" : "pass"}] [dict get $counts flop] [dict get $gates functional] [dict get $gates bypass] $lockups \
  $scan_loads [expr {[llength $starts] / 2}] $outputs [dict get $counts block] $failures]
if {$failures} { exit 1 }
