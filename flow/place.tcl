# Placement, scan chains and repair of mce

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/3_scan.odb

# Corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $libs($process) {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(SDC_FILE)

# The functional SDC holds scan_en at 0, which hides the shift paths (QN to SI) from hold repair.
# scan_en is left free in the flow.
unset_case_analysis [get_ports scan_en]

# Wire estimates
# The platform figure for clock wires is the M1-M4 average, far above M5, where the tree is routed.
source $set_rc
set_wire_rc -clock -layer M5

# Cell choice, as in synthesis, and no new flops
set_dont_use {*x1p*_ASAP7_75t_* *xp33_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFL* DFFHQN* SDF* ICG* DHL* DLL*}

# One tie cell for every load, since repair leaves constant nets alone
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# Global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

# Scan chains
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock root of a clock pin, traced back through buffers, inverters and clock gates
proc clock_root {net} {
  global clock_root_of
  set key [$net getName]
  if {[info exists clock_root_of($key)]} {
    return $clock_root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      set input ""
      if {[string match ICG* $master_name]} {
        set input CLK
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set input A
      }
      if {$input ne ""} {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net ne "NULL"} {
          set root [clock_root $input_net]
        }
      }
    }
  }
  set clock_root_of($key) $root
  return $root
}

# A synchronizer's first stage, by instance name or by the name of its output net
proc is_meta {inst} {
  if {[string match *meta_q* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[string match *meta_q* [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [string match *meta_q* [[$output getNet] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set hclk_flops {}
set pixel_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  lassign [$inst getLocation] x y
  switch -- $root {
    hclk {lappend hclk_flops [list $inst $x $y]}
    pix_clk {lappend pixel_flops [list $inst $x $y]}
    default {error "scan: [$inst getName] is clocked from '$root'"}
  }
}

# Chain order is a U through the stripe: up its west half in serpentine bands,
# then down its east half, so both chain ends lie near the south edge.
proc serpentine {flops ascending} {
  set band [expr {10 * 270}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    if {!$ascending} {
      set row [expr {-$row}]
    }
    set along [expr {$row % 2 == 0 ? $x : -$x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

proc chain_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order [concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $by_x $half end] 0]]
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_meta [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

set chains [list [chain_order $hclk_flops]]
set pixel_by_x [lsort -integer -index 1 $pixel_flops]
set pixel_count [llength $pixel_by_x]
set start 0
for {set stripe 0} {$stripe < 7} {incr stripe} {
  set end [expr {($stripe + 1) * $pixel_count / 7}]
  lappend chains [chain_order [lrange $pixel_by_x $start [expr {$end - 1}]]]
  set start $end
}

# Bus bits may be stored with escaped brackets
proc find_port {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan: no port $name"
}

proc port_net {name} {
  global block
  set bterm [find_port $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set chain 0} {$chain < 8} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop [lindex $chains $chain] {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties scan_out low, so the tie is dropped and the port gets its own buffer.
  set bterm [find_port "scan_out\[$chain\]"]
  set tie_net [$bterm getNet]
  if {$tie_net ne "NULL"} {
    $bterm disconnect
    $tie_net rename [$block makeNewNetName]
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $out_net
  set last [lindex $chains $chain end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: chain $chain [llength [lindex $chains $chain]] flops, last [$last getName]"
}
global_connect

# Repair
# test_mode is freed for repair_design alone, so that its nets (macro enables, reset bypass) get
# buffered too. Timing repair needs it at 0 again, where the reset bypass is out of circuit.
# Repair buffers on the output nets land over the memory wall, up to 50 um from the nearest free row.
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement -max_displacement {80 20}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Timing repair can leave a few slews just over the limit. A plain repair_design passes over
# output ports that miss by a few ps, so this pass aims 10% under the limit.
repair_design -slew_margin 10
detailed_placement -max_displacement {80 20}
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports_dir/4_place_setup_slow.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/4_place_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
  > $reports_dir/4_place_hold_fast.rpt
set summary $reports_dir/4_place_summary.rpt
report_tns > $summary
report_wns >> $summary
report_checks -path_delay max -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner slow -format slack_only >> $summary
report_checks -path_delay min -corner fast -format slack_only >> $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
tee -append -quiet -file $summary {report_design_area}

write_db $design_dir/4_place.odb
write_def $design_dir/4_place.def
