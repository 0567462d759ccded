# Bad input for the utilization target

# Widen the die and the core of a floorplan by a tenth to the east, snapped to the site grid, then
# write a copy
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [expr { round(0.054 * [$block getDbUnitsPerMicron]) }]
set growth [expr { round(0.1 * [$core dx] / $site) * $site }]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr { [$core xMax] + $growth }] [$core yMax]]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMax] + $growth }] [$die yMax]]
puts [format "Grew the core of [$block getName] from %.2f to %.2f um wide" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [[$block getCoreArea] dx]]]
file mkdir [file dirname $::env(CHECK_TARGET)]
write_db $::env(CHECK_TARGET)
