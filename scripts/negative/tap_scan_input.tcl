# Bad input for the scan hop check

# Connect a spare NAND2 input to scan input 0, then write the netlist
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set scan_net [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
  if { [string match spare_*_nand2* [$inst getName]] } {
    $inst setDoNotTouch 0
    set input [$inst findITerm A]
    $input disconnect
    $input connect $scan_net
    puts "Connected [$inst getName]/A to [$scan_net getName]"
    break
  }
}
write_verilog $::env(CHECK_TARGET)
