# ECO 1 on the final database of release 1.2: STATUS.TABLE_REJECT, ID revision 2 and port isolation
# Only the ECO's cells are placed, with every other cell locked, and only the nets whose pins changed
# lose their wires and are routed again. Fill, views and extraction follow in flow/final.tcl.

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set start_dir $::env(START_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $start_dir/6_final.odb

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

set db [ord::get_db]
set block [ord::get_db_block]
set ::eco_new_insts {}
set ::eco_touched_nets {}

# Database edits
# Bus bits in instance names are escaped in the database, as in {hrdata\[8\]_reg}.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc touch {net} {
  if {[lsearch -exact $::eco_touched_nets [$net getName]] < 0} {
    lappend ::eco_touched_nets [$net getName]
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# A new cell starts at its anchor's location and is legalized later with every other cell locked.
proc new_cell {name master_name anchor} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco1: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_new_insts $name
  return $inst
}

# Routing layers and adjustments of the frozen route, then the listener for the nets that change
source flow/route_common.tcl

global_route -start_incremental

# ID revision 2
# ID_VALUE goes from 0x4D43_0103 to 0x4D43_0203, so hrdata bit 8 loses its 1 in ID_WAIT and bit 9 gains
# it. Each bit's D logic already holds the other's function: bit 8 has hresetn & (ID_WAIT | data) on an
# AOI21, bit 9 has hresetn & ~ID_WAIT & data on a NOR2. The two gates swap their data inputs and their
# flops, so no cell is added.
set bit8 [find_inst {hrdata\[8\]_reg}]
set bit9 [find_inst {hrdata\[9\]_reg}]
set data8 [pin_net [find_inst {bridge_rdata\[8\]_reg}] QN]
set data9 [pin_net [find_inst {bridge_rdata\[9\]_reg}] QN]
set next8 [pin_net $bit8 D]
set next9 [pin_net $bit9 D]
set gate8 [driver_of $next8]
set gate9 [driver_of $next9]
foreach {gate master data other} [list $gate8 AOI21xp5 $data8 $data9 $gate9 NOR2x1 $data9 $data8] {
  if {![string match "${master}_*" [[$gate getMaster] getName]]} {
    error "eco1: [$gate getName] is [[$gate getMaster] getName], expected $master"
  }
  set moved 0
  foreach iterm [$gate getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$data getName]} {
      connect $gate [[$iterm getMTerm] getName] $other
      incr moved
    }
  }
  if {$moved != 1} {
    error "eco1: [$gate getName] has $moved pins on [$data getName]"
  }
}
connect $bit8 D $next9
connect $bit9 D $next8
puts "eco1: ID revision, [$gate8 getName] now drives hrdata\[9\] and [$gate9 getName] hrdata\[8\]"

# STATUS.TABLE_REJECT
# Every flop has only QN, so the inputs below are complements: waiting_n is ~waiting_q, and so on. The
# bus reset term is the one that already clears BAD_FRAME (pin C of its O2A1O1I), which includes the
# reset synchronizer's test-mode bypass.
proc qn {name} {
  pin_net [find_inst $name] QN
}
set bad_frame [find_inst u_regs.bad_frame_q_reg]
set bad_frame_gate [driver_of [pin_net $bad_frame D]]
if {![string match O2A1O1Ixp5_* [[$bad_frame_gate getMaster] getName]]} {
  error "eco1: BAD_FRAME's next state is [[$bad_frame_gate getMaster] getName], expected O2A1O1Ixp5"
}
set bus_reset [pin_net $bad_frame_gate C]
set waiting_n [qn u_regs.waiting_q_reg]
set ack_n [qn table_ack_reg]
set error_n [qn table_error_reg]
set req_n [qn reg_req_reg]
set write_n [qn reg_write_reg]
set wdata3_n [qn {reg_wdata\[3\]_reg}]
for {set bit 0} {$bit < 12} {incr bit} {
  set addr_n($bit) [qn "reg_addr\\\[$bit\\\]_reg"]
}
set rdata3 [find_inst {reg_rdata\[3\]_reg}]
set read_old [pin_net $rdata3 D]

# Scan position
# The flop joins chain 1 or 4, the two that are one flop short, ahead of the chain flop nearest to
# BAD_FRAME that hangs on an ungated clock leaf. It takes that flop's leaf and scan input, and feeds
# its scan input in turn.
proc chain_flops {port} {
  set net [[$::block findBTerm $port] getNet]
  set flops {}
  while {1} {
    set inst [driver_of $net]
    if {$inst eq ""} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [pin_net $inst SI]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [pin_net $inst A]
    } else {
      error "eco1: chain of $port passes $master [$inst getName]"
    }
  }
  return $flops
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set best ""
foreach chain {1 4} {
  set flops [chain_flops "scan_out\[$chain\]"]
  puts "eco1: chain $chain has [llength $flops] flops"
  foreach flop $flops {
    set clock [driver_of [pin_net $flop CLK]]
    if {![string match BUF* [[$clock getMaster] getName]]} {
      continue
    }
    if {$best eq "" || [distance $flop $bad_frame] < [distance $best $bad_frame]} {
      set best $flop
      set best_chain $chain
    }
  }
}
set leaf [pin_net $best CLK]
set scan_in [pin_net $best SI]
set scan_enable [pin_net $best SE]
puts "eco1: new flop ahead of [$best getName] on chain $best_chain, clock leaf [$leaf getName],\
  [format %.1f [ord::dbu_to_microns [distance $best $bad_frame]]] um from BAD_FRAME"

# Cells, in the order of the patch
# set    = waiting_q & table_ack & table_error
# clear  = write & (reg_addr == ADDR_STATUS) & reg_wdata[3], with write = reg_req & reg_write
# next   = bus reset ? 0 : set | (table_reject_q & ~clear)
# read   = STATUS bit 3 when the answer is not a table answer: ~waiting_q & status & table_reject_q
set flop [new_cell u_regs.table_reject_q_reg SDFHx1_ASAP7_75t_R $best]
set reject_n [new_net eco1_table_reject_n]
foreach {name master} {
  set NOR3x1 addr_high NAND4xp75 addr_middle NAND4xp75 addr_low NAND3x1 status_n OR4x1
  clear NOR4xp75 keep NOR2x1 next_n NOR2x1 next NOR2x1 read NOR2x1 read_mux AO21x1
} {
  set cell($name) [new_cell eco1_$name ${master}_ASAP7_75t_R $best]
  set output($name) [new_net eco1_${name}_y]
  connect $cell($name) Y $output($name)
}
connect $cell(set) A $waiting_n
connect $cell(set) B $ack_n
connect $cell(set) C $error_n
foreach {pin bit} {A 11 B 10 C 9 D 8} {
  connect $cell(addr_high) $pin $addr_n($bit)
}
foreach {pin bit} {A 7 B 6 C 5 D 4} {
  connect $cell(addr_middle) $pin $addr_n($bit)
}
foreach {pin bit} {A 3 B 1 C 0} {
  connect $cell(addr_low) $pin $addr_n($bit)
}
connect $cell(status_n) A $output(addr_high)
connect $cell(status_n) B $output(addr_middle)
connect $cell(status_n) C $output(addr_low)
connect $cell(status_n) D $addr_n(2)
connect $cell(clear) A $req_n
connect $cell(clear) B $write_n
connect $cell(clear) C $wdata3_n
connect $cell(clear) D $output(status_n)
connect $cell(keep) A $reject_n
connect $cell(keep) B $output(clear)
connect $cell(next_n) A $output(set)
connect $cell(next_n) B $output(keep)
connect $cell(next) A $bus_reset
connect $cell(next) B $output(next_n)
connect $flop D $output(next)
connect $flop QN $reject_n
connect $flop CLK $leaf
connect $flop SE $scan_enable
connect $flop SI $scan_in
connect $best SI $reject_n
connect $cell(read) A $output(status_n)
connect $cell(read) B $reject_n
connect $cell(read_mux) A1 $waiting_n
connect $cell(read_mux) A2 $output(read)
connect $cell(read_mux) B $read_old
connect $rdata3 D $output(read_mux)
puts "eco1: STATUS.TABLE_REJECT, [llength $::eco_new_insts] cells"

# Port isolation
source flow/eco1_ports.tcl

# Placement of the new cells
# Fill goes first, as in any ECO round, and comes back in flow/final.tcl. Every other cell is locked
# around the legalization and set back to its own status after it.
remove_fillers
foreach inst [$block getInsts] {
  set status([$inst getName]) [$inst getPlacementStatus]
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::eco_new_insts [$inst getName]] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[lsearch -exact $::eco_new_insts $name] < 0 && [info exists status($name)]} {
    $inst setPlacementStatus $status($name)
  }
}
check_placement -verbose
global_connect

set file [open $reports_dir/5_eco_cells.rpt w]
foreach name $::eco_new_insts {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $file [format "%-40s %-24s %9.3f %9.3f" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $file

# Routing of the touched nets
foreach name $::eco_touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set_thread_count $::env(THREADS)
set droute_start [clock seconds]
detailed_route \
  -output_drc $reports_dir/5_eco_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
puts "eco1: detailed route took [expr {[clock seconds] - $droute_start}] s"
set violations [detailed_route_num_drvs]
puts "eco1: $violations router violations"

# Wide clock wires
# The detailed router reads the existing wires of a net with a non-default rule at the layer's default
# width. In the first ECO layouts a rerouted wire of reg_addr[0] on M5 ran into the 120 nm wide wire of
# clkbuf_h2_14_net, a short that the router's own count did not show. Neither copies of the wide shapes
# as special wires nor a global route kept off them changed that route. A clock net whose wide wire
# meets a rerouted net is therefore routed again together with it, and the router then applies the
# clock net's own rule.
source scripts/wide_wires.tcl
set conflicts [wide_wire_conflicts $block $::eco_touched_nets]
puts "eco1: [llength $conflicts] rerouted nets meet wide clock wires: $conflicts"
if {[llength $conflicts] > 0} {
  set again {}
  foreach conflict $conflicts {
    lappend again [lindex $conflict 0] [lindex $conflict 1]
  }
  set again [lsort -unique $again]
  global_route -start_incremental
  foreach name $again {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    touch $net
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $reports_dir/5_eco_drc_again.rpt \
    -droute_end_iter 40 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  set conflicts [wide_wire_conflicts $block $::eco_touched_nets]
  puts "eco1: routed $again again, $violations router violations, [llength $conflicts] nets meet wide clock wires"
  if {[llength $conflicts] > 0} {
    error "eco1: rerouted nets still meet wide clock wires: $conflicts"
  }
}

set file [open $reports_dir/5_eco_summary.rpt w]
puts $file "cells added [llength $::eco_new_insts]"
puts $file "nets with changed pins [llength $::eco_touched_nets]"
puts $file "router violations $violations"
close $file
set file [open $reports_dir/5_eco_nets.rpt w]
puts $file [join [lsort $::eco_touched_nets] \n]
close $file

write_db $design_dir/5_eco.odb
