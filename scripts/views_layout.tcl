# Routed netlists and LEF abstract of mce

source $::env(TECH_TCL)
set views_dir $::env(VIEWS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $views_dir $reports_dir

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Physical-only cells
# Fill, decap, taps and endcaps are the masters without a signal pin. They stay out of the netlist
# for simulation and STA and stay in the one for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        set signals 1
        break
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
set counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr counts $name
  }
}
puts "views: [llength [$block getInsts]] instances, physical-only: $counts"

write_verilog -remove_cells $physical $views_dir/mce.v
write_verilog -include_pwr_gnd $views_dir/mce_lvs.v

# LEF abstract, before its pins are cut out of the obstructions
write_abstract_lef -bloat_occupied_layers $reports_dir/views_abstract.lef
