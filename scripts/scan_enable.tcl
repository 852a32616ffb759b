# Scan enable reach of one level

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set level $::env(SCAN_LEVEL)
set failures {}

proc fail {text} {
  global failures level
  lappend failures $text
  puts "scan-enable: FAIL $level $text"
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
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set flip [expr {[string match INV* [$master getName]] ? !$inverted : $inverted}]
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] $flip] }
        }
      } else {
        dict set found [$iterm getName] [list $iterm $inverted]
      }
    }
  }
  return $found
}

# Follow scan_en from its port
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "scan-enable: FAIL $level has no scan_en port"
  exit 1
}
set enable [loads [$port getNet]]
set counts {}
dict for {name item} $enable {
  lassign $item iterm inverted
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] && $pin eq "scan_en" || [regexp {^(SDF|ICG)} [$master getName]] && $pin eq "SE"} {
    if {$inverted} { fail "scan_en reaches $name inverted" }
  }
  if {[$master isBlock] && $pin eq "scan_en"} {
    dict incr counts slices
  } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SE"} {
    dict incr counts flops
  } elseif {[regexp {^ICG} [$master getName]] && $pin eq "SE"} {
    dict incr counts gates
  } else {
    dict incr counts other
  }
}

# Check that every scan flop and block takes its enable from there. Clock gates may take theirs
# elsewhere, as the SRAM bypass gates of the slice do, since they select no data.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pin [expr {[$master isBlock] ? "scan_en" : "SE"}]
  if {!([$master isBlock] || [regexp {^SDF} [$master getName]])} continue
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} continue
  if {![dict exists $enable [$iterm getName]]} { fail "[$iterm getName] is not driven from scan_en through buffers" }
}

# Follow each scan input, at the level's ports and at the slices' pins, to its loads
set starts {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend starts [$bterm getName] [$bterm getNet] }
}
set data 0
foreach {name net} $starts {
  dict for {load item} [loads $net] {
    lassign $item iterm inverted
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF} [$master getName]] && $pin eq "SI" || [$master isBlock] && [string match scan_in* $pin]} {
      incr data
    } else {
      fail "$name reaches $load, which is no scan data input"
    }
  }
}

# Check that the modes named hold scan_en at 0
foreach file [expr {[info exists ::env(SCAN_HELD_SDCS)] ? $::env(SCAN_HELD_SDCS) : {}}] {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {\nset_case_analysis 0 \[get_ports scan_en\]} $text] || [regexp {unset_case_analysis[^\n]*scan_en} $text]} {
    fail "[file tail $file] does not hold scan_en at 0"
  }
}

puts [format "scan-enable: %s %s: scan_en reaches %d scan flops, %d clock gates and %d slices through buffers, and %d other pins; the %d scan inputs reach %d scan data pins" \
  [expr {[llength $failures] ? "FAIL" : "pass"}] $level [expr {[dict exists $counts flops] ? [dict get $counts flops] : 0}] \
  [expr {[dict exists $counts gates] ? [dict get $counts gates] : 0}] [expr {[dict exists $counts slices] ? [dict get $counts slices] : 0}] \
  [expr {[dict exists $counts other] ? [dict get $counts other] : 0}] [expr {[llength $starts] / 2}] $data]
if {[llength $failures]} { exit 1 }
