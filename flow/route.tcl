# Detailed route of mce

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_groute.odb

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

# The guides of the global route are kept in the database.
if {![grt::have_routes]} {
  error "route: 5_groute.odb holds no global route"
}
set_routing_layers -signal M2-M7 -clock M5-M7

# Antennas
# The ASAP7 technology LEF has no antenna rules, so this check finds nothing and no diodes go in.
check_antennas -report_file $reports_dir/5_groute_antennas.rpt

# Detailed route
set_thread_count $::env(THREADS)
set droute_start [clock seconds]
detailed_route \
  -output_drc $reports_dir/5_route_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
puts "route: detailed route took [expr {[clock seconds] - $droute_start}] s"

check_antennas -report_file $reports_dir/5_route_antennas.rpt
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
set summary $reports_dir/5_route_summary.rpt
set file [open $summary w]
puts $file "router violations $violations"
close $file

write_db $design_dir/5_route.odb
