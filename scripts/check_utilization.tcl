# Starting utilization of mce after the scan swap, before any repair (run with openroad -exit)

set design_dir $::env(DESIGN_DIR)
set target [expr {[info exists ::env(TARGET_PCT)] ? $::env(TARGET_PCT) : 53.0}]
set tolerance 2.0

if {![file exists $design_dir/3_scan.odb]} {
  puts "MISS no $design_dir/3_scan.odb"
  exit 1
}
read_db $design_dir/3_scan.odb
set block [ord::get_db_block]

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set dbu [$block getDefUnits]
puts "utilization after scan [format %.1f $utilization]% of a\
  [format %.3f [expr {[$core dx] / double($dbu)}]] x [format %.3f [expr {[$core dy] / double($dbu)}]] um core,\
  die area [format %.1f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]] um2"
if {abs($utilization - $target) > $tolerance} {
  puts "MISS utilization [format %.1f $utilization]% is not within $tolerance points of $target%"
  exit 1
}
puts "check_utilization: pass"
exit 0
