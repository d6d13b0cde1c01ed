# Timing ECO of mce on the routed database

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

set_dont_use {*x1p*_ASAP7_75t_* *xp33_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFL* DFFHQN* SDF* ICG* DHL* DLL*}

# Extraction
# Same rules and M8/M9 resistance as the final stage, so that the ECO sees the sign-off wires. ASAP7
# has one set of extraction rules, so both corners read the same SPEF.
source $set_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::design_dir/5_eco.spef
  read_spef -corner slow $::design_dir/5_eco.spef
  read_spef -corner fast $::design_dir/5_eco.spef
}
extract

proc eco_report {file} {
  report_tns > $file
  report_wns >> $file
  report_checks -path_delay max -corner slow -format slack_only >> $file
  report_checks -path_delay min -corner slow -format slack_only >> $file
  report_checks -path_delay min -corner fast -format slack_only >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
eco_report $reports_dir/5_eco_before.rpt

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: before, setup [format %.2f $setup] ps, hold [format %.2f $hold] ps, $slews slew and $caps capacitance violations"

# Repair, only where the extracted wires show a violation
# The router's wires stay in place, and the incremental global route and the detailed router route the
# touched nets again. In two trials on the first full pass the detailed router stopped with a
# segmentation fault after such changes, in this session and in a fresh one, so the flow fixes the
# known classes before routing and this stage is the last resort.
if {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0} {
  set eco_start [clock seconds]
  set_routing_layers -signal M2-M7 -clock M5-M7
  global_route -start_incremental
  repair_design -slew_margin 5
  repair_timing -setup -repair_tns 100 -setup_margin 3
  repair_timing -hold -hold_margin 3
  detailed_placement -max_displacement {40 10}
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports_dir/5_eco_congestion.rpt
  global_connect
  set_thread_count $::env(THREADS)
  detailed_route -output_drc $reports_dir/5_eco_drc.rpt -droute_end_iter 40 -verbose 1
  puts "eco: repair and routing took [expr {[clock seconds] - $eco_start}] s,\
    [detailed_route_num_drvs] router violations"
  extract
} else {
  puts "eco: no violation on the extracted wires, the database is unchanged"
}
eco_report $reports_dir/5_eco_summary.rpt
tee -append -quiet -file $reports_dir/5_eco_summary.rpt {report_design_area}

write_db $design_dir/5_eco.odb
