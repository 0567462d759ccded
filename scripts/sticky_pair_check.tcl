# Sticky-bit pair check

if { ![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq "" } {
  puts "sticky_pair_check: FAIL, CHECK_DB names no database"
  exit 1
}
set database $::env(CHECK_DB)
if { ![file readable $database] } {
  puts "sticky_pair_check: FAIL, cannot read $database"
  exit 1
}

# Read the database and the pair's procs
source [file join [file dirname [file normalize [info script]]] .. flow scan_reorder.tcl]
puts "sticky_pair_check: reading $database"
read_db $database
set block [ord::get_db_block]
if { [$block getName] ne "ifd_decision" } {
  puts "sticky_pair_check: FAIL, $database holds [$block getName], not a decision base"
  exit 1
}

# Check the pair
if { [catch { check_sticky_pair $block } message] } {
  puts "sticky_pair_check: FAIL, $message"
  exit 1
}
puts "sticky_pair_check: PASS"
exit 0
