# ECO 2 in metal alone on release 1.4: unmapped word offsets answer OKAY and read 0, ID revision 3
# The logic difference is mapped onto free spare gates of release 1.4 and existing pins are reconnected.
# No cell is added, removed, moved or resized, and the fill stays. Only the touched nets are routed.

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
source $set_rc

set db [ord::get_db]
set block [ord::get_db_block]
set ::touched_nets {}

# Queries
# Bus bits in instance names are escaped in the database, as in {hrdata\[8\]_reg}.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco2: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco2: [$net getName] has no driving cell"
}

proc expect_master {inst master} {
  if {![string match "${master}_ASAP7_75t_*" [[$inst getMaster] getName]]} {
    error "eco2: [$inst getName] is [[$inst getMaster] getName], expected $master"
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc touch {net} {
  if {[lsearch -exact $::touched_nets [$net getName]] < 0} {
    lappend ::touched_nets [$net getName]
  }
}

# A pin of a dont_touch net cannot be disconnected (ODB-0372), so dont_touch is lifted on the net for
# the cut and set again after it.
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  $iterm connect $net
  touch $net
}

# Logic of release 1.4
# The flops have only QN, so every register below is read in complement. The bus slave's state
# machine is one-hot after synthesis. ID_WAIT is the state whose QN selects the ID word in the read
# data's next state (A1 of the AOI21 of hrdata bit 9).
set old_id 0x4D430203
set new_id 0x4D430303
set id_gate9 [driver_of [pin_net [find_inst {hrdata\[9\]_reg}] D]]
expect_master $id_gate9 AOI21xp5
set id_wait_n [pin_net $id_gate9 A1]
set id_wait [driver_of $id_wait_n]
set bus_reset [pin_net $id_gate9 B]
set bus_reset_inverter [driver_of $bus_reset]
expect_master $bus_reset_inverter INVx1
set hresetn_net [pin_net $bus_reset_inverter A]
puts "eco2: ID_WAIT is [$id_wait getName], bus reset [$bus_reset getName] from [$hresetn_net getName]"

# ID_WAIT's next state: AND2(is_id, AND3(hresetn, idle & transfer, INV(error)))
set wait_gate [driver_of [pin_net $id_wait D]]
expect_master $wait_gate AND2x2
set is_id [pin_net $wait_gate A]
set accept_gate [driver_of [pin_net $wait_gate B]]
expect_master $accept_gate AND3x1
set error_inverter [driver_of [pin_net $accept_gate C]]
expect_master $error_inverter INVx1
set error_gate [driver_of [pin_net $error_inverter A]]
expect_master $error_gate OAI211xp5

# error = ~((seen | not_pixel) & (pixel | is_id) & word), with B from NAND2(not_pixel, ~is_id)
set not_pixel [pin_net $error_gate A2]
set mapped_gate [driver_of [pin_net $error_gate B]]
expect_master $mapped_gate NAND2xp5
if {[[pin_net $mapped_gate A] getName] ne [$not_pixel getName]} {
  error "eco2: [$mapped_gate getName]/A is not on [$not_pixel getName]"
}
set not_id [pin_net $mapped_gate B]
if {[[pin_net [driver_of $not_id] A] getName] ne [$is_id getName]} {
  error "eco2: [$not_id getName] is not the complement of [$is_id getName]"
}

# START's next state: AO21(~is_id, the same accept term, the rest of its transitions)
set start_gate ""
foreach iterm [loads_of $not_id] {
  set inst [$iterm getInst]
  if {[string match AO21x1_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    set start_gate $inst
  }
}
if {$start_gate eq "" || [[pin_net $start_gate A2] getName] ne [[pin_net $accept_gate Y] getName]} {
  error "eco2: no AO21 takes START's next state from [$not_id getName] and the accept term"
}
set start_flop [[lindex [loads_of [pin_net $start_gate Y]] 0] getInst]
puts "eco2: error [$error_gate getName], mapped [$mapped_gate getName], START [$start_flop getName]"

# Read data: a bit that is 1 in the ID word has hresetn & (ID_WAIT | data) on an AOI21, a bit that is 0
# has hresetn & ~ID_WAIT & data on a NOR2
set id_gates {}
for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "hrdata\\\[$bit\\\]_reg"]
  set gate [driver_of [pin_net $flop D]]
  set old_bit [expr {($old_id >> $bit) & 1}]
  set new_bit [expr {($new_id >> $bit) & 1}]
  if {$old_bit} {
    expect_master $gate AOI21xp5
    if {[[pin_net $gate A1] getName] ne [$id_wait_n getName] || [[pin_net $gate B] getName] ne [$bus_reset getName]} {
      error "eco2: [$gate getName] of hrdata\[$bit\] is not hresetn & (ID_WAIT | data)"
    }
    lappend id_gates $gate
  } else {
    expect_master $gate NOR2x1
  }
  if {!$old_bit && $new_bit} {
    set new_bit_flop $flop
    set new_bit_data [pin_net $gate A]
    set new_bit_data_flop [driver_of $new_bit_data]
    if {![string match "bridge_rdata*" [$new_bit_data_flop getName]]} {
      error "eco2: [$gate getName]/A of hrdata\[$bit\] is not read data"
    }
  }
}
puts "eco2: [llength $id_gates] read data bits hold 1 in the old ID word, [$new_bit_flop getName] gains it"

# Kept address bits 11:2, true from the inverter on each QN
for {set bit 2} {$bit < 12} {incr bit} {
  set flop [find_inst "bridge_addr\\\[$bit\\\]_reg"]
  set address($bit) ""
  foreach iterm [loads_of [pin_net $flop QN]] {
    set inst [$iterm getInst]
    if {[string match INVx* [[$inst getMaster] getName]]} {
      set address($bit) [pin_net $inst Y]
    }
  }
  if {$address($bit) eq ""} {
    error "eco2: no inverter on [$flop getName]/QN"
  }
}

# Free spares
# A spare is free while every input is on its cluster's tie net and its output is open.
source flow/spares_mix.tcl
proc spare_is_free {inst} {
  regexp {^(spares_c[0-9]+)_} [$inst getName] -> prefix
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || [$net getName] ne "${prefix}_tie_lo"} {
      return 0
    }
  }
  return [$inst isDoNotTouch]
}
foreach {kind master count} $spare_mix {
  set free($kind) {}
}
foreach inst [$block getInsts] {
  if {[regexp {^spares_c[0-9]+_([a-z0-9]+)_[0-9]+$} [$inst getName] -> kind] && [info exists free($kind)]
      && [spare_is_free $inst]} {
    lappend free($kind) $inst
  }
}

proc center {items} {
  set x 0
  set y 0
  foreach item $items {
    if {[llength $item] == 2} {
      lassign $item item_x item_y
    } else {
      set box [$item getBBox]
      set item_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set item_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    incr x $item_x
    incr y $item_y
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc cells_on {nets} {
  set cells {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# The nearest free spare of a kind to the centre of what it connects
# A cluster gives up its last spare of a kind only where no cluster has two left. Taking both NAND2
# of the three clusters nearest the bus slave left bridge_addr[0] 31.9 um from a free NAND2, over the
# 18 um reach.
set ::used {}
proc cluster_of {inst} {
  regexp {^(spares_c[0-9]+)_} [$inst getName] -> prefix
  return $prefix
}
proc take_spare {kind function anchor} {
  lassign $anchor anchor_x anchor_y
  set left {}
  foreach inst $::free($kind) {
    dict incr left [cluster_of $inst]
  }
  set candidates {}
  foreach inst $::free($kind) {
    if {[dict get $left [cluster_of $inst]] > 1} {
      lappend candidates $inst
    }
  }
  if {[llength $candidates] == 0} {
    set candidates $::free($kind)
  }
  set best ""
  foreach inst $candidates {
    set spare_center [center [list $inst]]
    set distance [expr {abs([lindex $spare_center 0] - $anchor_x) + abs([lindex $spare_center 1] - $anchor_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco2: no free $kind spare left for $function"
  }
  set index [lsearch -exact $::free($kind) $best]
  set ::free($kind) [lreplace $::free($kind) $index $index]
  $best setDoNotTouch 0
  lappend ::used [list $best $function [ord::dbu_to_microns $best_distance]]
  return $best
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Global route listener for the nets that change
source flow/route_common.tcl
global_route -start_incremental

# id_hit = &addr_q[11:2], as two NAND2 levels and a NOR2 level
foreach {high low} {11 10 9 8 7 6 5 4 3 2} {
  set function id_pair_${high}_${low}
  set spare($function) [take_spare nand2 $function [center [cells_on [list $address($high) $address($low)]]]]
  set output($function) [new_net eco2_$function]
  connect $spare($function) A $address($high)
  connect $spare($function) B $address($low)
  connect $spare($function) Y $output($function)
}
foreach {function kind first second} {
  id_high nor2 id_pair_11_10 id_pair_9_8
  id_middle nor2 id_pair_7_6 id_pair_5_4
  id_upper_n nand2 id_high id_middle
  id_hit nor2 id_upper_n id_pair_3_2
} {
  set spare($function) [take_spare $kind $function [center [list $spare($first) $spare($second)]]]
  set output($function) [new_net eco2_$function]
  connect $spare($function) A $output($first)
  connect $spare($function) B $output($second)
  connect $spare($function) Y $output($function)
}

# Read data mask: ~hresetn | (ID_WAIT & ~id_hit) replaces ~hresetn on every ID bit's AOI21, so that an
# unmapped offset loads 0 in ID_WAIT
set function read_mask
set spare($function) [take_spare oai21 $function [center [concat $id_gates [list $id_wait $spare(id_hit)]]]]
set output($function) [new_net eco2_$function]
connect $spare($function) A1 $id_wait_n
connect $spare($function) A2 $output(id_hit)
connect $spare($function) B $hresetn_net
connect $spare($function) Y $output($function)
foreach gate $id_gates {
  connect $gate B $output(read_mask)
}

# The ID bit that turns from 0 to 1 gets the same function from a spare AOI21
set function id_bit
set spare($function) [take_spare aoi21 $function [center [list $new_bit_flop $new_bit_data_flop $spare(read_mask)]]]
set output($function) [new_net eco2_$function]
connect $spare($function) A1 $id_wait_n
connect $spare($function) A2 $new_bit_data
connect $spare($function) B $output(read_mask)
connect $spare($function) Y $output($function)
connect $new_bit_flop D $output($function)

# Unmapped offsets: error loses the mapped term, ID_WAIT takes every word that is not a pixel-domain
# offset, and START every pixel-domain word in place of every word that is not ID. A constant 1 comes
# from a spare inverter left on its tie net.
set function constant_one
set spare($function) [take_spare inv $function [center [list $error_gate]]]
regexp {^(spares_c[0-9]+)_} [$spare($function) getName] -> prefix
set output($function) [new_net eco2_$function]
connect $spare($function) Y $output($function)
connect $error_gate B $output($function)
connect $wait_gate A $not_pixel

set function pixel
set spare($function) [take_spare inv $function [center [list $start_gate [driver_of $not_pixel]]]]
set output($function) [new_net eco2_$function]
connect $spare($function) A $not_pixel
connect $spare($function) Y $output($function)
connect $start_gate A1 $output($function)
puts "eco2: [llength $::used] spares used, [llength $::touched_nets] nets with changed pins"

# Ties
# No spare tie gains a load, and every tie of the logic keeps one.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [llength [loads_of [$iterm getNet]]]
    }
  }
  if {[regexp {^spares_c[0-9]+_(one|zero)_[0-9]+$} [$inst getName]] && $loads > 0} {
    error "eco2: spare tie [$inst getName] has $loads loads"
  }
  if {![string match spares_* [$inst getName]] && $loads == 0} {
    error "eco2: tie [$inst getName] has lost its loads"
  }
}

# Mapping and list of used spares
set mapping [open $reports_dir/5_eco2_mapping.rpt w]
set used_list [open $reports_dir/5_spares_used.rpt w]
puts $mapping [format "%-24s %-22s %-14s %7s  %s" spare master function um connections]
puts $used_list "# spare master function pin=net ..."
foreach item $::used {
  lassign $item inst function distance
  set pins {}
  foreach iterm [$inst getITerms] {
    if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $mapping [format "%-24s %-22s %-14s %7.2f  %s" [$inst getName] [[$inst getMaster] getName] $function \
    $distance [join $pins " "]]
  puts $used_list "[$inst getName] [[$inst getMaster] getName] $function [join $pins { }]"
}
close $mapping
close $used_list

# Routing of the touched nets
foreach name $::touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The error carries only its number, so the router's output is kept to name the pin.
set_thread_count $::env(THREADS)
set droute_start [clock seconds]
set route [list detailed_route -output_drc $reports_dir/5_eco_drc.rpt -droute_end_iter 40 -verbose 1]
if {[catch {tee -variable route_output $route} message]} {
  if {[regexp {Pin (\S+) does not have access point} $route_output -> pin_name]} {
    error "eco2: detailed route stopped, no access point at $pin_name"
  }
  error "eco2: detailed route failed: $message"
}
puts "eco2: detailed route took [expr {[clock seconds] - $droute_start}] s"
set violations [detailed_route_num_drvs]
puts "eco2: $violations router violations"

# Wide clock wires
# As in ECO 1, a clock net whose wide wire meets a rerouted net is routed again together with it.
source scripts/wide_wires.tcl
set conflicts [wide_wire_conflicts $block $::touched_nets]
puts "eco2: [llength $conflicts] rerouted nets meet wide clock wires: $conflicts"
set again {}
if {[llength $conflicts] > 0} {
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
  }
  global_route -end_incremental
  detailed_route \
    -output_drc $reports_dir/5_eco_drc_again.rpt \
    -droute_end_iter 40 \
    -verbose 1
  set violations [detailed_route_num_drvs]
  set conflicts [wide_wire_conflicts $block $::touched_nets]
  puts "eco2: routed $again again, $violations router violations, [llength $conflicts] nets meet wide clock wires"
  if {[llength $conflicts] > 0} {
    error "eco2: rerouted nets still meet wide clock wires: $conflicts"
  }
}

set file [open $reports_dir/5_eco_summary.rpt w]
puts $file "spares used [llength $::used]"
puts $file "nets with changed pins [llength $::touched_nets]"
set clock_nets {}
foreach name $again {
  if {[lsearch -exact $::touched_nets $name] < 0} {
    lappend clock_nets $name
  }
}
puts $file "clock nets routed again [llength $clock_nets] $clock_nets"
puts $file "router violations $violations"
close $file
set file [open $reports_dir/5_eco_nets.rpt w]
puts $file [join [lsort $::touched_nets] \n]
close $file

write_db $design_dir/5_eco.odb
