# Bad input for the spare coverage target

# Remove every spare group within 30 um of the first group's centre (by name), the first included,
# which leaves a hole in the coverage while the spare share stays near its value; then write a copy
read_db $::env(CHECK_SOURCE)
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(spare_.*)_([a-z0-9]+)$} [$inst getName] -> group kind] } {
    dict lappend groups $group $inst
  }
}
proc centre_of { insts } {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2.0 }]
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { $x / [llength $insts] / $units }] [expr { $y / [llength $insts] / $units }]]
}
set names [lsort [dict keys $groups]]
if { [llength $names] < 2 } {
  error "drop_spares: [llength $names] spare groups, so none can be removed"
}
lassign [centre_of [dict get $groups [lindex $names 0]]] x0 y0
set removed_groups 0
set removed 0
foreach group $names {
  lassign [centre_of [dict get $groups $group]] x y
  if { hypot($x - $x0, $y - $y0) <= 30.0 } {
    incr removed_groups
    foreach inst [dict get $groups $group] {
      $inst setDoNotTouch false
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts [format "Removed %d spare instances of %d of %d groups, within 30 um of (%.1f, %.1f)" \
  $removed $removed_groups [llength $names] $x0 $y0]
file mkdir [file dirname $::env(CHECK_TARGET)]
write_db $::env(CHECK_TARGET)
