# Faulty database for the scan proof

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Put an inverter ahead of the first scan flop's SE pin
set flop ""
set gate ""
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$flop eq "" && [string match SDF* $name]} { set flop $inst }
  if {$gate eq "" && [string match ICG* $name] && [[[$inst findITerm SE] getNet] getName] ne [[[$inst findITerm ENA] getNet] getName]} {
    set gate $inst
  }
}
if {$flop eq "" || $gate eq ""} { error "scan_proof_fault: no scan flop or functional clock gate" }
set enable [$flop findITerm SE]
set net [$enable getNet]
$enable disconnect
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_proof_fault_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $net
set inverted [odb::dbNet_create $block scan_proof_fault_net]
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
puts "scan_proof_fault: [$flop getName]/SE takes scan_en inverted"

# Give a functional clock gate test_mode as its test enable
set test [$gate findITerm SE]
$test disconnect
$test connect [[$block findBTerm test_mode] getNet]
puts "scan_proof_fault: [$gate getName]/SE takes test_mode"

write_db $::env(FAULT_OUT)
puts "scan_proof_fault: $::env(FAULT_OUT)"
