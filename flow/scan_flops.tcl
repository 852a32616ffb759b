# Scan flop replacement

source $::env(FLOW_DIR)/hierarchy.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Reset synchronizers stay plain, off the chains
set keep_plain [module_paths $block cfw_reset_sync]

set replaced 0
set kept 0
set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set twin [scan_twin $master]
  if {$twin eq ""} {
    incr others
    continue
  }
  if {[under_paths $inst $keep_plain]} {
    incr kept
    continue
  }

  # Note the flop's nets, then put its scan twin in its place under the same name
  set name [$inst getName]
  set module [$inst getModule]
  set nets {}
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name 0 $module]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_$pin"]
    }
    [$scan findITerm $pin] connect $net
  }

  # Hold SE on scan_en, and let SI take the flop's own output until the chains are stitched
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [[$scan findITerm QN] getNet]
  incr replaced
}
puts "scan: $replaced flops replaced by scan flops, $kept reset synchronizer flops and $others other registers kept"
if {$replaced == 0} { error "no flop was replaced" }
