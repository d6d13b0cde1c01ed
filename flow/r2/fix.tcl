# Timing on the routed database of release 2.0, ahead of the spare stage
# Release 1.2's timing ECO swapped Vt, which no step of this release may do. Here the routed database
# is judged on its extraction, cells on paths under the setup target step up in drive, and every endpoint
# under the hold target gets a hold buffer at its pin (flow/r2/fix_apply.tcl applies both, in a session
# of its own, since extraction drops the router's patches from the database in memory). Any setup or
# electrical miss left stops the stage.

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
puts "fix: setup [format %.2f $setup] ps, hold [format %.2f $hold] ps on the routed database"

# Setup sizing
# The goal is +20 ps at SS on the sign-off extraction. On the paths under 25 ps, each logic cell in turn
# takes the next drive of its own function and Vt, and keeps it only where its endpoint gains and the
# worst slack does not drop. Nothing is downsized or swapped in Vt. The wires stay as routed here, so
# the extraction that judges each step is the routed one, and fix_apply.tcl reroutes the cells' nets.
set setup_target 25.0
set db [ord::get_db]
set block [ord::get_db_block]
proc drive_value {size} {
  regsub {f$} $size {} size
  regsub {^p} $size {0.} size
  regsub {p} $size {.} size
  return $size
}
proc larger_masters {master_name} {
  global db
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[LR])$} $master_name -> function size vt]} {
    return {}
  }
  set candidates {}
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?f?)(_ASAP7_75t_[LR])$} $name -> other_function other_size other_vt]
          && $other_function eq $function && $other_vt eq $vt
          && [drive_value $other_size] > [drive_value $size]
          && ![string match *x1p* $name] && ![string match *xp33* $name]} {
        lappend candidates [list [drive_value $other_size] $name]
      }
    }
  }
  return [lmap candidate [lsort -real -index 0 $candidates] {lindex $candidate 1}]
}
proc endpoint_slack {endpoint} {
  get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack
}

set sizes {}
for {set pass 1} {$pass <= 3} {incr pass} {
  # The path list is read whole first, since the next path query frees it.
  set setup_paths {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 \
      -slack_max $setup_target -sort_by_slack] {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    lappend setup_paths [list [get_full_name [get_property $path endpoint]] $cells]
  }
  if {[llength $setup_paths] == 0} {
    break
  }
  set steps 0
  foreach setup_path $setup_paths {
    lassign $setup_path endpoint cells
    foreach cell_name $cells {
      set inst [$block findInst $cell_name]
      if {$inst eq "NULL" || [$inst isFixed] || [$inst getMaster] eq "NULL"} {
        continue
      }
      set original [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF|ICG|BUF|HB|TIE|fakeram)} $original]} {
        continue
      }
      set before [endpoint_slack $endpoint]
      set worst_before [sta::worst_slack_cmd max]
      foreach master [larger_masters $original] {
        if {[catch {replace_cell $cell_name $master}]} {
          break
        }
        if {[endpoint_slack $endpoint] > $before + 0.5 && [sta::worst_slack_cmd max] >= $worst_before - 0.1e-12} {
          dict set sizes $cell_name $master
          incr steps
          break
        }
        replace_cell $cell_name $original
      }
    }
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts "fix: sizing pass $pass, $steps cells stepped up over [llength $setup_paths] paths under\
    [format %.1f $setup_target] ps, worst setup now [format %.2f $setup] ps"
  if {$steps == 0} {
    break
  }
}
puts "fix: [dict size $sizes] cells stepped up in drive for setup"

# Slew sizing
# On the third layout the routed extraction left u_regs.g_template[0]'s gate enable net 0.4 to 0.7 ps over
# the 320 ps limit at SS, at its driver and two gate clones, after the global route stage's repair had
# met it on its own estimate. The driver of a net over the limit takes the next drive of its own function
# and Vt, up to three steps, and keeps the step only if the worst setup slack does not drop.
proc slew_violation_pins {} {
  tee -quiet -variable report {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
for {set pass 1} {$pass <= 3 && [sta::max_slew_violation_count] > 0} {incr pass} {
  set pins [slew_violation_pins]
  if {[llength $pins] == 0} {
    error "fix: [sta::max_slew_violation_count] slew violations, but none read from the report"
  }
  set drivers {}
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] == 0} {
      set pin [get_pins -quiet [regsub -all {([][])} $pin_name {\\\1}]]
    }
    if {[llength $pin] == 0} {
      error "fix: no pin $pin_name"
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set steps 0
  foreach cell_name [lsort -unique $drivers] {
    set inst [$block findInst $cell_name]
    set original [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|TIE|fakeram)} $original]} {
      continue
    }
    set larger [larger_masters $original]
    if {[llength $larger] == 0} {
      continue
    }
    set worst_before [sta::worst_slack_cmd max]
    replace_cell $cell_name [lindex $larger 0]
    if {[sta::worst_slack_cmd max] < $worst_before - 0.1e-12} {
      replace_cell $cell_name $original
      continue
    }
    dict set sizes $cell_name [lindex $larger 0]
    puts "fix: $cell_name $original to [lindex $larger 0] for slew"
    incr steps
  }
  puts "fix: slew pass $pass, $steps drivers stepped up, [sta::max_slew_violation_count] slew violations left"
  if {$steps == 0} {
    break
  }
}
set file [open $design_dir/5_fix_sizes.tcl w]
puts $file "# Cells stepped up in drive for setup and slew on the routed database, written by flow/r2/fix.tcl"
dict for {cell_name master} $sizes {
  puts $file [list fix_size $cell_name $master]
}
close $file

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
