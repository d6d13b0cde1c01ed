# Clock tree and post-tree repair of mce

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

# SRAM clock pins
# The tree builder puts the macros on a tree of their own, which it does not balance against the
# flops. Their clock pins are taken off pix_clk here and hung on the register tree below.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "pix_clk"} {
    error "cts: [$inst getName] clk is not on pix_clk"
  }
  $iterm disconnect
  lappend macro_clock_pins $iterm
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off pix_clk"

# Clock gates
# The RTL instantiates ICGx1, which drives the root wire of a gated branch with over 250 ps of slew
# and then sets the depth of the whole tree. Every gate is swapped for the LVT ICGx4 of the same
# function before the tree is built.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "cts: $gate_count clock gates now [$gate_master getName]"

# Port buffer
# The pin sits at the southwest corner, far from the tree's root, and the port's driver would see the
# whole trunk wire. A BUFx16f right at the pin takes that load off the port.
set port_net [[$block findBTerm pix_clk] getNet]
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] clkbuf_port_pix_clk]
set trunk_net [odb::dbNet_create $block pix_clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk_net
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
$port_buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [$core yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement

# Clock gate clones
# The pipeline gates each drive about a thousand flops, which needs four buffer levels below the
# gate, and the tree then pads every other sink to that depth. Clones beside their flop groups
# keep each gated branch to two levels.
source flow/clone_gates.tcl

# Tree
# The stock rule on the root nets is left off, and our own clock rule is set once the tree is done.
# Dummy loads stay off because the tool finds no physical master for its INVx2 (CTS-0118).
set tree_start [clock seconds]
clock_tree_synthesis \
  -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx24_ASAP7_75t_L \
  -sink_clustering_enable \
  -repair_clock_nets \
  -dont_use_dummy_load \
  -apply_ndr none

# Macro branches
# Each macro gets its own BUFx12 hung on the ungated part of the register tree. Buffers behind a
# clock gate are never used.
set root_net $trunk_net
set free_nets [list $root_net]
set tree_buffers {}
for {set index 0} {$index < [llength $free_nets]} {incr index} {
  set net [lindex $free_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output_net [[$inst findITerm Y] getNet]
    if {$output_net eq "NULL"} {
      continue
    }
    lappend free_nets $output_net
    lappend tree_buffers $inst
  }
}
puts "cts: [llength $tree_buffers] ungated buffers on pix_clk"

# A macro buffer sits beside an ungated tree buffer, shares its input net and drives the wire to the
# macro itself. Its arrival is predicted as that buffer's output arrival plus 5 ps for the 25 fF pin
# and 0.8 ps per um of wire, and the buffer whose prediction lands nearest the median flop arrival is
# taken. Far macros then hang one level higher in the tree instead of on a late leaf.
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set flop_arrivals {}
foreach pin [all_registers -clock [get_clocks pix_clk] -edge_triggered -clock_pins] {
  lappend flop_arrivals [get_property $pin arrival_max_rise]
}
set flop_arrivals [lsort -real $flop_arrivals]
set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
puts "cts: median flop arrival [format %.1f $median] ps before the macros"

set buffer_arrival {}
foreach buffer $tree_buffers {
  set output [get_pins -of_objects [get_cells [$buffer getName]] -filter "direction == output"]
  dict set buffer_arrival $buffer [get_property $output arrival_max_rise]
}

set macro_buffer_master [$db findMaster BUFx12_ASAP7_75t_L]
foreach iterm $macro_clock_pins {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set chosen ""
  set best_error 0
  foreach buffer $tree_buffers {
    lassign [$buffer getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > 80.0} {
      continue
    }
    set predicted [expr {[dict get $buffer_arrival $buffer] + 5.0 + 0.8 * $distance}]
    set error [expr {abs($predicted - $median)}]
    if {$chosen eq "" || $error < $best_error} {
      set chosen [list $buffer $distance $error]
      set best_error $error
    }
  }
  if {$chosen eq ""} {
    error "cts: no ungated tree buffer within 80 um of [$macro getName]"
  }
  lassign $chosen nearest best offset
  set feed_net [[$nearest findITerm A] getNet]
  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]"
  set buffer [odb::dbInst_create $block $macro_buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName] on $name, fed like [$nearest getName]\
    ([format %.1f $best] um away, predicted [format %.1f $offset] ps off the median)"
}
global_connect
detailed_placement
puts "cts: tree built in [expr {[clock seconds] - $tree_start}] s"

# Clock wire rule
# The M5 to M7 width tables allow only 0.024 then 0.12 um (M5) and 0.032 then 0.16 um (M6, M7), and a
# double-width rule left 5,264 rect-only markers on M5 after the first router pass in a trial. The rule
# keeps the minimum width and doubles the spacing on the clock layers instead.
create_ndr -name clock_spacing -width {M1:M9 *1} -spacing {M1:M4 *1 M5:M7 *2 M8:M9 *1}
assign_ndr -ndr clock_spacing -all_clocks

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

# Timing repair
# The 15 ps of hold margin covers the drop from placement estimates to extracted wires. Hold buffers
# pile up at the fakeram inputs, which need about 50 ps of hold at every corner.
set repair_start [clock seconds]
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 5
detailed_placement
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
