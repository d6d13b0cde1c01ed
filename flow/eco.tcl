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
# Same rules and M8/M9 resistance as the final stage, so that the ECO sees the sign-off wires.
source $set_rc
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
proc extract {} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::design_dir/5_eco.spef
  read_spef -corner slow $::design_dir/5_eco.spef
  read_spef -corner fast $::design_dir/5_eco.spef
}
extract

set before $reports_dir/5_eco_before.rpt
report_tns > $before
report_wns >> $before
report_checks -path_delay max -corner slow -format slack_only >> $before
report_checks -path_delay min -corner fast -format slack_only >> $before
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $before

set block [ord::get_db_block]
set db [ord::get_db]
set eco_start [clock seconds]
set_routing_layers -signal M2-M7 -clock M5-M7
global_route -start_incremental

# Input port buffers
# An input that meets logic straight from its pin gets a buffer at the pin, so that the SoC sees one
# known load. Inputs that meet only buffers and inverters are left alone.
proc port_logic_load {iterm} {
  expr {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]}
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    incr logic [port_logic_load $iterm]
  }
  if {$logic == 0} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set name [$bterm getName]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "port_buf_[regsub -all {\W} $name _]"
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered"

# Output drivers
# The output pins lie east of the frame memories, so each out_* driver reaches its pin over about
# 60 um of wire with no row for a repeater. Drivers over the slew limit step up in size.
set ladder(INV) {x1 x2 x3 x4 x5 x6 x8 x11 x13}
set ladder(BUF) {x2 x3 x4 x5 x6f x8 x10 x12 x16f x24}
set slew_limit 320.0
set upsized 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    while {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.9 * $slew_limit} {
      if {![regexp {^(INV|BUF)(x\d+f?)(_.*)$} [[$inst getMaster] getName] -> kind size rest]} {
        break
      }
      set step [lsearch -exact $ladder($kind) $size]
      if {$step < 0 || $step == [llength $ladder($kind)] - 1} {
        break
      }
      set next $kind[lindex $ladder($kind) [expr {$step + 1}]]$rest
      if {[$db findMaster $next] eq "NULL"} {
        break
      }
      replace_cell [$inst getName] $next
      incr upsized
    }
  }
}
puts "eco: $upsized size steps on output drivers"

# Repair
# The router's wires stay in place. Only the nets that repair touches lose their routes, and the
# incremental global route and the detailed router route those again.
repair_design -slew_margin 5
repair_timing -setup -repair_tns 100 -setup_margin 3
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {40 10}
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_eco_congestion.rpt
global_connect

set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $reports_dir/5_eco_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
puts "eco: took [expr {[clock seconds] - $eco_start}] s"
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"

extract
set summary $reports_dir/5_eco_summary.rpt
set file [open $summary w]
puts $file "router violations $violations"
close $file
report_tns >> $summary
report_wns >> $summary
report_checks -path_delay max -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner fast -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
tee -append -quiet -file $summary {report_design_area}

write_db $design_dir/5_eco.odb
