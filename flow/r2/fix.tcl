# Timing on the routed database of release 2.0, ahead of the spare stage
# Release 1.2's timing ECO swapped Vt, which no step of this release may do. Extraction drops the
# router's patches from the database in memory, so the routed database is copied on as it stands, and
# this session only judges it on the extraction. Any miss left here is reported and stops the stage.

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_route.odb
file copy -force $design_dir/5_route.odb $design_dir/5_fix.odb.new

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
if {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0} {
  error "fix: the routed database misses timing or an electrical limit, see $summary"
}
file rename -force $design_dir/5_fix.odb.new $design_dir/5_fix.odb
