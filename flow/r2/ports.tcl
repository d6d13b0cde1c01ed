# Port buffers and output drivers of release 2.0, ahead of the global route
# These run in a session of their own: after insert_buffer the global route's parasitics estimate stops
# with EST-0104 (inconsistent parasitics state) in the same session.

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)

read_db $design_dir/5_cts.odb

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

set block [ord::get_db_block]
set db [ord::get_db]

# The clock ports feed the roots of the designed trees. The tool's tree marks hclk's port net as a
# clock, but pix_clk's is still a plain signal here and would get a buffer ahead of its root.
[[$block findBTerm pix_clk] getNet] setSigType CLOCK

# Input port buffers
# An input that meets anything but a buffer straight from its pin gets a buffer at the pin, an inverter
# counting as logic. The pass below judges only sharing and distance, and on the first layout it left
# five bus inputs on a single gate near their pins, which the sign-off command's port buffer check fails.
proc port_logic_load {iterm} {
  expr {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]}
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
puts "ports: $port_buffers input ports buffered"

# Port isolation
# Every signal port then gets a buffer of its own at its pin, as ECO 1 gave release 1.3, and its net is
# set dont_touch so that repair never shares it or moves its load away from the pin.
source flow/eco1_ports.tcl

# Output buffers
# The isolation pass judges an output by sharing and distance alone, and on the second layout it left 43
# bits of out_data and out_eol each on an inverter of its own near the pin, because SDFHx1 has only QN and
# an output register ends in an inverter. Every output whose driver is not a buffer by its Liberty
# function therefore gets a BUFx2 at the row point nearest its pin, and the driver size pass below steps
# it up where the slew asks for it.
set output_master [$db findMaster BUFx2_ASAP7_75t_R]
set output_buffers 0
foreach bterm [$block getBTerms] {
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [$port_net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "ports: output [$bterm getName] has no driver"
  }
  set driver_cells [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
  if {[llength $driver_cells] == 0} {
    error "ports: no Liberty cell for the driver of [$bterm getName]"
  }
  if {[get_property [lindex $driver_cells 0] is_buffer]} {
    continue
  }
  set word [regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $output_master port_obuf_$word]
  set driver_net [odb::dbNet_create $block port_drive_$word]
  if {$buffer eq "NULL" || $driver_net eq "NULL"} {
    error "ports: port_obuf_$word or port_drive_$word already exists"
  }
  $driver_net setSigType SIGNAL

  # The port keeps its net, and the driver and any other loads move to the new one
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $driver_net
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $driver_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $port_net
    }
  }

  lassign [port_box_centre [$bterm getBBox]] pin_x pin_y
  lassign [port_row_point $block $pin_x $pin_y] row row_x row_y
  lassign [$row getOrigin] origin_x origin_y
  set spacing [$row getSpacing]
  set width [$output_master getWidth]
  set last [expr {[$row getSiteCount] - ($width + $spacing - 1) / $spacing}]
  set site [expr {min(max(round(double($row_x - $width / 2 - $origin_x) / $spacing), 0), $last)}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {$origin_x + $site * $spacing}] $origin_y
  $buffer setPlacementStatus PLACED
  puts "ports: [$buffer getName] behind [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
  incr output_buffers
}
puts "ports: $output_buffers outputs buffered behind an inverter or a gate"

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

detailed_placement -max_displacement {80 20}
check_placement -verbose

estimate_parasitics -placement
# Output drivers
# The output pins lie east of the frame memories, so each out_* driver reaches its pin over about
# 60 um of wire with no row for a repeater. Drivers over three quarters of the slew limit on the
# placement estimate step up in size. On the first full pass the extraction read 15% above the
# global route estimate on these nets.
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
    while {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 0.75 * $slew_limit} {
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
puts "ports: $upsized size steps on output drivers"
detailed_placement -max_displacement {80 20}
check_placement -verbose

write_db $design_dir/5_ports.odb
