# Timing on the routed database of release 2.0, ahead of the spare stage
# Release 1.2's timing ECO swapped Vt, which no step of this release may do. Here the routed database
# is judged on its extraction, and every endpoint under the hold target gets a hold buffer at its pin
# (flow/r2/fix_apply.tcl, in a session of its own, since extraction drops the router's patches from the
# database in memory). Any setup or electrical miss stops the stage.

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_route.odb

# Corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $libs($process) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]

# Extraction, as in the final stage
source $set_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/5_fix.spef
read_spef -corner slow $design_dir/5_fix.spef
read_spef -corner fast $design_dir/5_fix.spef

# Reports
set summary $reports_dir/5_fix_summary.rpt
report_tns > $summary
report_wns >> $summary
report_checks -path_delay max -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner fast -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/5_fix_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/5_fix_hold_fast.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "fix: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slews slew and $caps capacitance violations"
if {$setup < 0 || $slews > 0 || $caps > 0} {
  error "fix: the routed database misses setup or an electrical limit, see $summary"
}

# Hold endpoints
# The goal is +10 ps at FF on the sign-off extraction, and the spare stage's rerouting moved hold by
# 0.6 ps on release 1.4, so every endpoint under 15 ps gets one HB1xp67 in front of its pin. An
# endpoint whose setup slack could not take the buffer's delay stops the stage instead.
set hold_target 15.0
set setup_reserve 100.0
# The path list is read whole first, since the next path query frees it.
set hold_paths {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $hold_target -sort_by_slack] {
  lappend hold_paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set endpoints {}
foreach hold_path $hold_paths {
  lassign $hold_path name slack
  set setup_slack [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $name]] 0] slack]
  if {$setup_slack < $setup_reserve} {
    error "fix: $name has [format %.2f $slack] ps of hold but only [format %.2f $setup_slack] ps of setup"
  }
  lappend endpoints [list $name $slack $setup_slack]
  puts [format "fix: hold %.2f ps, setup %.2f ps at %s" $slack $setup_slack $name]
}
set file [open $design_dir/5_fix_hold.tcl w]
puts $file "# Hold endpoints under [format %.1f $hold_target] ps on the routed database, written by flow/r2/fix.tcl"
foreach endpoint $endpoints {
  puts $file [list fix_hold {*}$endpoint]
}
close $file
puts "fix: [llength $endpoints] endpoints under [format %.1f $hold_target] ps of hold"
