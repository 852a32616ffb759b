# Faulty database for the scan enable check

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Put an inverter ahead of the first scan flop's SE pin
set flop ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { set flop $inst; break }
}
if {$flop eq ""} { error "scan_enable_fault: no scan flop" }
set enable [$flop findITerm SE]
set net [$enable getNet]
$enable disconnect
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] scan_enable_fault_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
[$inverter findITerm A] connect $net
set inverted [odb::dbNet_create $block scan_enable_fault_net]
[$inverter findITerm Y] connect $inverted
$enable connect $inverted
puts "scan_enable_fault: [$flop getName]/SE takes scan_en inverted"

write_db $::env(FAULT_OUT)
puts "scan_enable_fault: $::env(FAULT_OUT)"
