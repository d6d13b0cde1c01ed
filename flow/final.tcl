# Fill, extraction, final timing and views of mce

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_eco.odb

# Corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $libs($process) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill
# The placer fills each gap with cells of its neighbours' implant, so LVT fillers must be offered
# too (DPL-0050 without them). RVT rows get RVT fill and decap as planned.
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog $design_dir/6_final.v

# Extraction
# The platform gives M8 and M9 no resistance, which stops the analysis, so they get the values of
# the extraction rules.
source $set_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $design_dir/6_final.spef

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
read_spef -corner slow $design_dir/6_final.spef
read_spef -corner fast $design_dir/6_final.spef

# Reports
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/6_final_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/6_final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/6_final_hold_fast.rpt
set summary $reports_dir/6_final_summary.rpt
report_tns > $summary
report_wns >> $summary
report_checks -path_delay max -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner slow -format slack_only >> $summary
report_checks -path_delay max -corner fast -format slack_only >> $summary
report_checks -path_delay min -corner fast -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
report_clock_skew >> $summary
tee -append -quiet -file $summary {report_design_area}
