# Clock leaf drive of release 2.0 on global route wires, ahead of the global route stage: the leaf slew pass
# with the memory clock pins, then the balancing pass, last
# This runs in a session of its own: once a cell is resized on global route parasitics, the next
# estimate or repair in the same session stops with EST-0104 (inconsistent parasitics state).

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_ports.odb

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

# Clock wire rules
# The width tables allow 0.024, then 0.12 um on M5 and 0.032, then 0.16 um on M6 and M7, so the
# trunk and the upper H levels take the second width there, five times less resistance. Taps and
# leaves keep the minimum width and double the spacing on M5 to M7. A double width of 0.064 um is
# not in the table and left markers in a trial. The wide rule keeps the default spacing, which the
# width-based spacing table widens for these wires anyway. With an extra 0.072 um of spacing, the
# global router stops with GRT-0228 (edge usage 65445 against 3300).
create_ndr -name clock_wide -width {M1:M4 *1 M5 0.12 M6:M7 0.16} -spacing {M1:M9 *1}
create_ndr -name clock_spacing -width {M1:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
# Frame memory A's gate stands west of frame memory B, about 30 um from A's clock pin, and that wire
# alone gave A's pin 94 ps of slew at SS on global route wires in a trial. A memory clock net longer
# than 20 um therefore takes the wide rule too.
proc long_memory_net {net} {
  set driver ""
  set pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      set pin $iterm
    }
  }
  if {$driver eq "" || $pin eq ""} {
    return 0
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  expr {$distance > 20 * [$::block getDefUnits]}
}
# Long memory clock nets
# The gate alone left frame memory A's pin at 68.8 ps at SS and 60.8 ps at TT on the first layout's
# extraction, over the 60 ps limit, because the wire is long and the strongest ICG's own edge is slow.
# A memory gate whose pin is over 20 um away therefore drives a BUFx12f beside it, which drives the
# wire. The buffer adds about 19 ps to that memory's clock at SS, which the hold repair below sees.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [long_memory_net $net]} {
    lappend long_nets $net
  }
}
foreach net $long_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set box [$gate getBBox]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] -buffer_name memory_clock_buf
}
foreach inst [$block getInsts] {
  if {[string match memory_clock_buf* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    puts "clock_leaves: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
detailed_placement -max_displacement {80 20}
check_placement -verbose

set wide_nets 0
set spaced_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set name [$net getName]
  if {$name eq "pix_clk_trunk" || [regexp {^clkbuf_h[0-2](_\d+)?_net$} $name] || [long_memory_net $net]} {
    assign_ndr -ndr clock_wide -net $name
    incr wide_nets
  } else {
    assign_ndr -ndr clock_spacing -net $name
    incr spaced_nets
  }
}
puts "clock_leaves: $wide_nets clock nets at 0.16 um on M6 and M7 (memory nets over 20 um among them), $spaced_nets at double spacing"

source flow/route_common.tcl

# Global route
# Its routes serve only this estimate: the global route stage routes again from the written database.
set groute_start [clock seconds]
global_route -congestion_iterations 100
puts "clock_leaves: global route took [expr {[clock seconds] - $groute_start}] s"

estimate_parasitics -global_routing

# Clock leaf slew
# The same bound as release 1.2's pass (68 ps at SS on global route wires keeps the pins under 56 ps at
# TT once extracted), now on the memory clock pins too, which each hang alone on their own gate.
proc leaf_worst_slew_all {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

set clock_leaf_slew_limit 68.0
set leaf_ladder(ICG) {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set leaf_ladder(MEMORY) [concat $leaf_ladder(ICG) {ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}]
set leaf_ladder(BUF) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
set leaf_count 0
set leaf_steps 0
set leaf_worst_before 0.0
set leaf_worst_after 0.0
set macro_worst_after 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match clkbuf_leaf_* $name]} {
    set kind BUF
  } elseif {[string match *_tap*_* $name] && [string match ICG* $master]} {
    set kind ICG
    set loads [[[$inst findITerm GCLK] getNet] getITerms]
    if {[llength $loads] == 2 && [lsearch -exact [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1] >= 0} {
      set kind MEMORY
    }
  } else {
    continue
  }
  incr leaf_count
  set slew [leaf_worst_slew_all $inst]
  set leaf_worst_before [expr {max($leaf_worst_before, $slew)}]
  set step [lsearch -exact $leaf_ladder($kind) $master]
  while {$slew > $clock_leaf_slew_limit && $step >= 0 && $step < [llength $leaf_ladder($kind)] - 1} {
    incr step
    replace_cell $name [lindex $leaf_ladder($kind) $step]
    incr leaf_steps
    set slew [leaf_worst_slew_all $inst]
  }
  set leaf_worst_after [expr {max($leaf_worst_after, $slew)}]
}
puts "clock_leaves: leaf slew at SS on global route wires, worst [format %.1f $leaf_worst_before] ps before and\
  [format %.1f $leaf_worst_after] ps after $leaf_steps steps up over $leaf_count leaf drivers\
  (bound [format %.1f $clock_leaf_slew_limit] ps, memory clock pins included)"

# Balancing, last
# Sizes are chosen again on these wires, within the same slew bound, and no clock cell changes after
# this pass: the balance is what holds the fast corner's clone spread.
set balance_slew_limit $clock_leaf_slew_limit
source flow/r2/clock_balance.tcl

# Register gates over the bound at ICGx5
# The register gates' ladder ends at ICGx5, and on the second layout one ICGx5 clone of u_lane1's pipe gate
# with 20 flops read 82.7 ps here (64.9 ps at TT once extracted, over the 60 ps limit). A register gate
# still over the bound after balancing steps on into the kit's DC gates, which only that gate's tap net
# sees. On that clone ICGx8DC read 67.1 ps, and the gate's clock pin arrival moved by 1.1 ps.
set register_dc_ladder {ICGx5_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set register_dc_steps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_tap*_* $name] || [[$inst getMaster] getName] ne "ICGx5_ASAP7_75t_L"} {
    continue
  }
  set loads [[[$inst findITerm GCLK] getNet] getITerms]
  if {[lsearch -exact [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1] >= 0} {
    continue
  }
  set slew [leaf_worst_slew_all $inst]
  set step 0
  while {$slew > $clock_leaf_slew_limit && $step < [llength $register_dc_ladder] - 1} {
    incr step
    replace_cell $name [lindex $register_dc_ladder $step]
    incr register_dc_steps
    set slew [leaf_worst_slew_all $inst]
  }
  if {$step > 0} {
    puts [format "clock_leaves: %s steps to %s, %.1f ps" $name [lindex $register_dc_ladder $step] $slew]
  }
}
puts "clock_leaves: $register_dc_steps steps into DC gates on register gates"

proc macro_clock_report {} {
  global block
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    puts [format "clock_leaves: %s clk slew %.1f ps, arrival %.1f ps at SS" [$inst getName] \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
      [get_property $pin arrival_max_rise]]
  }
}
macro_clock_report
set worst 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_leaf_* $name] ||
      ([string match *_tap*_* $name] && [string match ICG* [[$inst getMaster] getName]])} {
    set worst [expr {max($worst, [leaf_worst_slew_all $inst])}]
  }
}
puts "clock_leaves: after balancing, worst clock pin slew at SS on global route wires [format %.1f $worst] ps"

write_db $design_dir/5_leaves.odb
