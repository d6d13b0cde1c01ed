# Port isolation buffers of ECO 1, by odb edits on the database in memory

source [file join [file dirname [info script]] .. scripts port_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set input_master [$db findMaster BUFx2_ASAP7_75t_R]

# An output whose driver is not a buffer gets a BUFx4. On the east edge the pin carries the SoC's 10 fF
# and about 9.5 fF of wire across the frame memories, and the placement estimate gives 114 ps at SS there
# (176 ps for a BUFx2) against the 320 ps limit. The larger size also keeps the edge usable up to the
# 92 fF that the timing models sweep.
set output_master [$db findMaster BUFx4_ASAP7_75t_R]

set input_buffers 0
set output_buffers 0
foreach miss [port_isolation_misses] {
  set port [dict get $miss port]
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  set word [regsub -all {\W} $port _]

  # Master
  set buffer_master $input_master
  if {[dict get $miss direction] eq "output"} {
    set buffer_master $output_master
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUFx} [[[$iterm getInst] getMaster] getName]]} {
        set buffer_master [[$iterm getInst] getMaster]
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master eco_port_buf_$word]
  set new_net [odb::dbNet_create $block eco_port_$word]
  if {$buffer eq "NULL" || $new_net eq "NULL"} {
    error "eco1_ports: eco_port_buf_$word or eco_port_$word already exists"
  }
  $new_net setSigType [$old_net getSigType]

  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer_input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set buffer_output $iterm
    }
  }

  # Connections
  # Every port keeps its net, which the netlist names after the port. Behind an output the old driver
  # and its other loads move to the new net, and ahead of an input the old loads do.
  foreach iterm [$old_net getITerms] {
    $iterm disconnect
    $iterm connect $new_net
  }
  if {[dict get $miss direction] eq "output"} {
    $buffer_input connect $new_net
    $buffer_output connect $old_net
    set driver_side $new_net
    incr output_buffers
  } else {
    $buffer_input connect $old_net
    $buffer_output connect $new_net
    incr input_buffers
  }

  # Site nearest the pin
  lassign [port_box_centre [$bterm getBBox]] pin_x pin_y
  lassign [port_row_point $block $pin_x $pin_y] row row_x row_y
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set width [$buffer_master getWidth]
  set last [expr {[$row getSiteCount] - ($width + $spacing - 1) / $spacing}]
  set site [expr {min(max(round(double($row_x - $width / 2 - $origin_x) / $spacing), 0), $last)}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {$origin_x + $site * $spacing}] $origin_y
  $buffer setPlacementStatus PLACED

  lappend ::eco_new_insts [$buffer getName]
  lappend ::eco_touched_nets [$old_net getName] [$new_net getName]

  # Repeater
  # scan_out[0] leaves chain 0 at the bus registers, about 230 um from its pin, and that wire alone
  # gave the new buffer 402 ps of input slew on the placement estimate (limit 320). A driver more than
  # 150 um from its pin therefore gets a BUFx4 half way, on the nearest row.
  if {[dict get $miss direction] eq "output" && [dict get $miss distance] > 150.0} {
    set repeater [odb::dbInst_create $block $output_master eco_port_rep_$word]
    set middle_net [odb::dbNet_create $block eco_port_mid_$word]
    $middle_net setSigType SIGNAL
    $buffer_input disconnect
    $buffer_input connect $middle_net
    foreach iterm [$repeater getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $driver_side
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $middle_net
      }
    }
    set driver [$block findInst [lindex [split [dict get $miss driver] /] 0]]
    lassign [port_box_centre [$driver getBBox]] driver_x driver_y
    lassign [port_row_point $block [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]] \
      row row_x row_y
    lassign [$row getOrigin] origin_x origin_y
    set site [expr {max(round(double($row_x - $origin_x) / $spacing), 0)}]
    $repeater setOrient [$row getOrient]
    $repeater setLocation [expr {$origin_x + $site * $spacing}] $origin_y
    $repeater setPlacementStatus PLACED
    lappend ::eco_new_insts [$repeater getName]
    lappend ::eco_touched_nets [$middle_net getName]
    puts [format "eco1_ports: %s %s at (%.3f, %.3f), half way from %s" [$repeater getName] \
      [$output_master getName] [ord::dbu_to_microns [expr {$origin_x + $site * $spacing}]] \
      [ord::dbu_to_microns $origin_y] [$driver getName]]
  }
  puts [format "eco1_ports: %s %s at (%.3f, %.3f) %s in %s, %s %s (%s)" [$buffer getName] [$buffer_master getName] \
    [ord::dbu_to_microns [expr {$origin_x + $site * $spacing}]] [ord::dbu_to_microns $origin_y] \
    [$row getOrient] [$row getName] [dict get $miss direction] $port [join [dict get $miss reasons] ,]]
}
puts "eco1_ports: [expr {$input_buffers + $output_buffers}] port buffers, $input_buffers on inputs and $output_buffers on outputs"
