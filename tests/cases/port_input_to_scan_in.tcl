# Bad netlist for the partition's input proof: a functional input also drives
# the scan input of the first scan flop, which shift samples.
set block [ord::get_db_block]
set flop "NULL"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] != "NULL" } {
    set flop $inst
    break
  }
}
if { $flop == "NULL" } {
  error "port_input_to_scan_in: no scan flop"
}
set si [$flop findITerm SI]
$si disconnect
$si connect [[$block findBTerm {fab_tx_data[0]}] getNet]
puts "port_input_to_scan_in: [string map {\\ {}} [$flop getName]]/SI now on fab_tx_data\[0\]"
