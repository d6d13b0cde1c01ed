# Timing ECO of mce on the routed database: the swaps are chosen here, on the extraction
# Extraction drops the router's patches from the database in memory, so this session writes only the list
# of swaps, and flow/eco_apply.tcl applies it to the routed database in a session of its own.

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

# Repair by Vt swap
# The kit's RVT and LVT cells share one footprint and pin shapes, so swapping a cell's Vt changes no
# placement and no wire, and the routed database stays routed. Incremental routing after repair is not
# used: after a few inserted buffers the detailed router stopped with a segmentation fault in two
# trials, and in a third it reported 880,085 markers within its first pass.
# Hold: on each path under the margin, LVT cells on the data side become RVT, latest first, until the
# path meets the margin. Setup: on each failing path, RVT cells become LVT, worst stage first.
set hold_margin 2.0
set setup_margin 2.0
set swaps 0
set swap_list {}
proc vt_twin {inst to} {
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $master "_ASAP7_75t_$to" twin] || $twin eq $master} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set cell [get_cells -of_objects [get_property $point pin]]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [lsearch -exact -index 1 $cells $inst] >= 0} {
      continue
    }
    if {[regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      continue
    }
    lappend cells [list $cell $inst]
  }
  return $cells
}

if {$hold < $hold_margin} {
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $hold_margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    foreach pair [lreverse [path_cells $path]] {
      lassign $pair cell inst
      set slack [get_property [lindex [find_timing_paths -path_delay min -to $endpoint] 0] slack]
      if {$slack >= $hold_margin} {
        break
      }
      set twin [vt_twin $inst R]
      if {$twin ne ""} {
        replace_cell [get_full_name $cell] $twin
        lappend swap_list [list [$inst getName] $twin]
        incr swaps
      }
    }
  }
}
if {$setup < $setup_margin} {
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin -sort_by_slack] {
    set endpoint [get_property $path endpoint]
    foreach pair [path_cells $path] {
      lassign $pair cell inst
      set slack [get_property [lindex [find_timing_paths -path_delay max -to $endpoint] 0] slack]
      if {$slack >= $setup_margin} {
        break
      }
      set twin [vt_twin $inst L]
      if {$twin ne ""} {
        replace_cell [get_full_name $cell] $twin
        lappend swap_list [list [$inst getName] $twin]
        incr swaps
      }
    }
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts "eco: $swaps Vt swaps; after, setup [format %.2f $setup] ps, hold [format %.2f $hold] ps"
if {$slews > 0 || $caps > 0} {
  puts "eco: $slews slew and $caps capacitance violations are left to the sign-off report, since they need new cells"
}
eco_report $reports_dir/5_eco_summary.rpt
tee -append -quiet -file $reports_dir/5_eco_summary.rpt {report_design_area}

set file [open $design_dir/5_eco_swaps.tcl w]
puts $file "# Vt swaps of the timing ECO, written by flow/eco.tcl"
foreach swap $swap_list {
  lassign $swap name master
  puts $file [list eco_swap $name $master]
}
close $file
