# Global route of mce, with repair on its wires

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_leaves.odb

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
source $set_rc

set_dont_use {*x1p*_ASAP7_75t_* *xp33_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFL* DFFHQN* SDF* ICG* DHL* DLL*}

set block [ord::get_db_block]

# Clock wire rules, assigned by the clock leaf stage
set ruled_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled_nets
  }
}
puts "groute: $ruled_nets clock nets with a non-default rule"

source flow/route_common.tcl

# Global route
set groute_start [clock seconds]
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $reports_dir/5_groute_congestion.rpt
puts "groute: global route took [expr {[clock seconds] - $groute_start}] s"

estimate_parasitics -global_routing

report_tns > $reports_dir/5_groute_before_repair.rpt
report_wns >> $reports_dir/5_groute_before_repair.rpt
report_checks -path_delay min -corner fast -format slack_only >> $reports_dir/5_groute_before_repair.rpt

# Repair on global route wires
set repair_start [clock seconds]

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 5
# The hold margin covers the gap between this estimate and extraction: with 10 ps here, every
# endpoint stood at 10.2 ps or more at FF on the estimate, and one came out at -0.33 ps at FF after
# extraction. 20 ps leaves room for that gap and for the few ps that a flat timing run of the SoC
# reads worse than the block alone.
repair_timing -hold -hold_margin 20
global_route -start_incremental
detailed_placement -max_displacement {80 20}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_groute_congestion_repair.rpt
global_connect
puts "groute: repair at global route took [expr {[clock seconds] - $repair_start}] s"

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/5_groute_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/5_groute_hold_fast.rpt
set summary $reports_dir/5_groute_summary.rpt
report_tns > $summary
report_wns >> $summary
report_checks -path_delay max -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner fast -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
set worst 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name] ||
      ([string match *_tap*_* $name] && [string match ICG* [[$inst getMaster] getName]])} {
    set worst [expr {max($worst, [leaf_worst_slew $inst])}]
  }
}
set handle [open $summary a]
puts $handle "worst flop clock pin slew at SS on global route wires: [format %.1f $worst] ps"
close $handle
tee -append -quiet -file $summary {report_design_area}

write_db $design_dir/5_groute.odb

