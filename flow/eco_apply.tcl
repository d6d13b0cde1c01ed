# Vt swaps of the timing ECO applied to the routed database of mce

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)

read_db $design_dir/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

# The swapped masters share footprint and pins, so the wires and the router's patches stay as they are.
set swaps 0
proc eco_swap {name master} {
  global block db swaps
  set inst [$block findInst $name]
  set twin [$db findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco_apply: cannot swap $name to $master"
  }
  $inst swapMaster $twin
  incr swaps
}
source $design_dir/5_eco_swaps.tcl
puts "eco_apply: $swaps Vt swaps applied"

write_db $design_dir/5_eco.odb
