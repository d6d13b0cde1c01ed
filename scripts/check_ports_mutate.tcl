# Bad copy of a layout for the port check's self-test: one input's port buffer taken out

source $::env(TECH_TCL)
read_db $::env(DATABASE)
foreach lib [concat $cell_libs(TT,RVT) $cell_libs(TT,LVT)] {
  read_liberty $lib
}
source [file join [file dirname [info script]] port_check_query.tcl]
set block [ord::get_db_block]
set reach [expr {10.0 * [$block getDefUnits]}]

# A logic gate has two inputs or more and no clock pin
proc logic_gate {master} {
  set inputs 0
  foreach pin [get_lib_pins -quiet */$master/*] {
    if {[get_property $pin is_clock]} {
      return 0
    }
    if {[get_property $pin direction] eq "input"} {
      incr inputs
    }
  }
  expr {$inputs >= 2}
}

# The first signal input, by name, whose one load is a buffer that feeds one logic gate. The gate must
# lie within the query's reach of the rows' point nearest the pin, so that the bad copy misses on the
# gate alone and not also on distance.
set chosen ""
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set port_net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$port_net getSigType] ne "SIGNAL" || [llength [$port_net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$port_net getITerms] 0] getInst]
  if {![port_buffer_master [[$buffer getMaster] getName]]} {
    continue
  }
  set buffer_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_net [$iterm getNet]
    }
  }
  if {$buffer_net eq "" || $buffer_net eq "NULL" || [llength [$buffer_net getITerms]] != 2 || [llength [$buffer_net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$buffer_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      set gate_pin $iterm
    }
  }
  set gate [$gate_pin getInst]
  if {![logic_gate [[$gate getMaster] getName]]} {
    continue
  }
  lassign [port_box_centre [$bterm getBBox]] pin_x pin_y
  lassign [port_row_point $block $pin_x $pin_y] row row_x row_y
  lassign [port_box_centre [$gate getBBox]] gate_x gate_y
  if {abs($gate_x - $row_x) + abs($gate_y - $row_y) <= $reach} {
    set chosen $name
    break
  }
}
if {$chosen eq ""} {
  error "check-ports-mutate: no signal input has a port buffer that feeds one logic gate within reach of its pin"
}

# Gate straight on the port net
# Release 2.0's port nets are dont_touch, which the database enforces, so dont_touch is lifted for the
# edit and set again on the port net.
set port_locked [$port_net isDoNotTouch]
foreach object [list $port_net $buffer_net $buffer $gate] {
  $object setDoNotTouch 0
}
set buffer_name [$buffer getName]
set buffer_master [[$buffer getMaster] getName]
$gate_pin disconnect
odb::dbInst_destroy $buffer
odb::dbNet_destroy $buffer_net
$gate_pin connect $port_net
$port_net setDoNotTouch $port_locked

puts "check-ports-mutate: input $chosen meets [$gate getName]/[[$gate_pin getMTerm] getName] ([[$gate getMaster] getName]), port buffer $buffer_name ($buffer_master) removed"
write_db $::env(BAD_DATABASE)
