# Hand-off views of mce: LEF abstract, SDC and one Liberty model per session

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set views_dir $design_dir/views
file mkdir $views_dir
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$design_dir/6_final.odb"}]
set corner $::env(CORNER)

read_db $database

# One corner loaded
# With several corners in one session the fast model takes the slow clock-to-output and hides hold
# misses at the SoC, so each Liberty view is written in a session of its own.
foreach lib $libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set spef $design_dir/6_final.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $set_rc
  estimate_parasitics -placement
}

write_timing_model -library_name mce_$corner $views_dir/mce_$corner.lib

# Corner-free views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/mce.lef
  write_sdc -no_timestamp $views_dir/mce.sdc
}
