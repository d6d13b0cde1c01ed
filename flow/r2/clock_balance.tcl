# Drive strengths of the designed pix_clk tree, sourced by the clock tree stage once the tree is legalized
# and again, last, by the clock leaf stage on global route wires
#
# Taps and leaf drivers carry unequal loads (one to eight leaf drivers on a tap buffer, one to 20 flops
# on a leaf), so each of them is resized in turn to the master that brings the middle of its sinks'
# arrivals nearest the median over all taps or leaves. Tap buffers go first, the buffers of one tap
# together and alike, then leaf drivers.

proc balance_sinks {inst_name} {
  global block
  set inst [$block findInst $inst_name]
  set pins {}
  set frontier [list $inst]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_inst [$load getInst]
          set master_name [[$load_inst getMaster] getName]
          if {[regexp {^(BUF|ICG)} $master_name]} {
            lappend next $load_inst
          } else {
            lappend pins "[$load_inst getName]/[[$load getMTerm] getName]"
          }
        }
      }
    }
    set frontier $next
  }
  return $pins
}

# Clock pins must keep a sharp edge, so a master that leaves any of them slower than balance_slew_limit
# on either edge is not taken. The limit is read at SS on the placement estimate, which misjudges the
# leaf nets (the extracted slew at TT ran 0.48 to 1.03 times it, pin by pin), so this is only a first
# cut: the global route stage checks every leaf again on its own wires and steps up those that are
# still too slow there.
if {![info exists balance_slew_limit]} {
  set balance_slew_limit 68.0
}

proc balance_slew_ok {pins} {
  global balance_slew_limit
  foreach pin $pins {
    set pin [get_pins $pin]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $balance_slew_limit} {
      return 0
    }
  }
  return 1
}

proc balance_middle {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property [get_pins $pin] arrival_max_rise]
  }
  expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}
}

# Each entry of groups is a list of drivers that take the same master: the buffers of one tap, which
# must hand the clock to their drivers together, or a single leaf driver.
proc balance_level {groups ladders label} {
  global block
  set sinks {}
  set middles {}
  foreach group $groups {
    set pins {}
    foreach name $group {
      set pins [concat $pins [balance_sinks $name]]
    }
    if {[llength $pins] == 0} {
      continue
    }
    dict set sinks $group $pins
    lappend middles [balance_middle $pins]
  }
  set middles [lsort -real $middles]
  set target [lindex $middles [expr {[llength $middles] / 2}]]
  set before [expr {[lindex $middles end] - [lindex $middles 0]}]
  set changed 0
  dict for {group pins} $sinks {
    set original [[[$block findInst [lindex $group 0]] getMaster] getName]
    set kind buffer
    if {[string match ICG* $original]} {
      set kind [expr {[llength $pins] == 1 && [string match */clk [lindex $pins 0]] ? "memory_gate" : "gate"}]
    }
    set ladder [dict get $ladders $kind]
    # The strongest master stands in when none meets the slew limit.
    set best [lindex $ladder end]
    set best_error Inf
    foreach master $ladder {
      foreach name $group {
        replace_cell $name $master
      }
      set error [expr {abs([balance_middle $pins] - $target)}]
      if {$error < $best_error && [balance_slew_ok $pins]} {
        set best $master
        set best_error $error
      }
    }
    foreach name $group {
      replace_cell $name $best
    }
    if {$best ne $original} {
      incr changed
    }
  }
  set middles {}
  set offsets {}
  dict for {group pins} $sinks {
    set middle [balance_middle $pins]
    lappend middles $middle
    lappend offsets [list [expr {abs($middle - $target)}] [expr {$middle - $target}] [lindex $group 0] \
      [[[$block findInst [lindex $group 0]] getMaster] getName] [llength $pins]]
  }
  set middles [lsort -real $middles]
  foreach item [lrange [lsort -real -decreasing -index 0 $offsets] 0 4] {
    lassign $item distance offset name master count
    puts [format "clock_balance: %s %s %+.1f ps from the target, %s with %d sinks" $label $name $offset $master $count]
  }
  puts "clock_balance: $label [dict size $sinks] groups, $changed resized, spread of their sink middles\
    [format %.1f $before] ps before and [format %.1f [expr {[lindex $middles end] - [lindex $middles 0]}]] ps after,\
    target [format %.1f $target] ps"
}

set tap_groups [dict create]
set gate_names {}
set buffer_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(clkbuf_h3_\d+)(_\d+)?$} $name -> tap]} {
    dict lappend tap_groups $tap $name
  } elseif {[string match clkbuf_leaf_* $name]} {
    lappend buffer_names $name
  } elseif {[string match *_tap*_* $name] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_names $name
  }
}

set tap_ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
# A memory clock pin is 25 fF, where ICGx5 leaves 67 to 80 ps of slew at SS, so the two strongest gates of
# the kit close the memory gates' ladder. Their clock pin is 5.75 fF, against 2.13 fF for ICGx5, and on
# register groups a trial had them load the tap nets until the leaves' spread grew from 68 to 78 ps.
set memory_gate_ladder [concat $gate_ladder {ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}]
set buffer_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}

balance_level [dict values $tap_groups] [dict create buffer $tap_ladder] taps
balance_level [lmap name [concat $gate_names $buffer_names] {list $name}] \
  [dict create gate $gate_ladder memory_gate $memory_gate_ladder buffer $buffer_ladder] leaves
