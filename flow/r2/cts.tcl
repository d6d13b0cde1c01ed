# Clock tree of release 2.0 with the memory clock gates, chain reorder by clock tap, and post-tree repair

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/4_place.odb

# Corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $libs($process) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC_FILE)

# scan_en stays free in the flow, so that the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

# Wire estimates
source $set_rc
set_wire_rc -clock -layer M5

set_dont_use {*x1p*_ASAP7_75t_* *xp33_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFL* DFFHQN* SDF* ICG* DHL* DLL*}

set block [ord::get_db_block]
set db [ord::get_db]

# pix_clk tree, designed (see flow/clock_tree.tcl)
set tree_start [clock seconds]
source flow/clock_tree.tcl
detailed_placement -max_displacement {80 20}
# The estimate leaves out the nets of an ideal clock, so the clock is propagated first.
set_propagated_clock [get_clocks pix_clk]
estimate_parasitics -placement
source flow/r2/clock_balance.tcl
detailed_placement -max_displacement {80 20}

# hclk serves the bus side alone and gets the tool's tree. Its gated nets must be listed too, or
# they get no tree of their own.
set hclk_net [[$block findBTerm hclk] getNet]
set hclk_nets [list [$hclk_net getName]]
foreach iterm [$hclk_net getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net ne "NULL"} {
      lappend hclk_nets [$gated_net getName]
    }
  }
}
clock_tree_synthesis \
  -clk_nets $hclk_nets \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -apply_ndr none
detailed_placement -max_displacement {80 20}
puts "cts: trees built in [expr {[clock seconds] - $tree_start}] s"

# Scan chains by clock tap
# The shift step between two flops on different leaves carries the skew between them, which hold
# repair pays for in buffers, so each chain's flops are reordered here, ahead of repair.
source flow/r2/scan_reorder.tcl
detailed_placement -max_displacement {80 20}

# Propagated clocks
# The port budgets follow the tree, so the SDC is read again now that the latencies are real.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_skew > $reports_dir/5_cts_skew_before_repair.rpt
report_clock_latency >> $reports_dir/5_cts_skew_before_repair.rpt
report_tns >> $reports_dir/5_cts_skew_before_repair.rpt
report_wns >> $reports_dir/5_cts_skew_before_repair.rpt
report_checks -path_delay min -corner fast -format slack_only >> $reports_dir/5_cts_skew_before_repair.rpt

# Design repair
# Every gate clone copies its gate's enable and scan enable, so those nets now reach up to 64 taps
# across the core and need buffer trees. Clock nets are left alone by repair_design.
set repair_start [clock seconds]
repair_design
detailed_placement -max_displacement {80 20}
estimate_parasitics -placement

# Timing repair
# The 15 ps of hold margin covers the drop from placement estimates to extracted wires. Hold buffers
# pile up at the fakeram inputs, which need about 50 ps of hold at every corner.
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement -max_displacement {80 20}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_design -slew_margin 10
detailed_placement -max_displacement {80 20}
check_placement -verbose
puts "cts: repair took [expr {[clock seconds] - $repair_start}] s"

# Reports
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/5_cts_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/5_cts_hold_fast.rpt
set summary $reports_dir/5_cts_summary.rpt
report_tns > $summary
report_wns >> $summary
report_checks -path_delay max -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner fast -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_clock_skew >> $summary
report_clock_latency >> $summary
tee -append -quiet -file $summary {report_design_area}

write_db $design_dir/5_cts.odb
