# Setup slack at every register's next-state input, func mode at SS, on the extracted final layout

source $::env(TECH_TCL)
read_db $::env(DATABASE)
foreach lib $libs(SS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

set slacks {}
foreach pin [get_pins -hierarchical */D] {
  set cell [get_cells -of_objects $pin]
  if {[string match spares_* [get_full_name $cell]]
      || ![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    error "register-slack: no setup slack at [get_full_name $pin]"
  }
  lappend slacks $slack
}
if {[llength $slacks] == 0} {
  error "register-slack: no register found"
}
set slacks [lsort -real $slacks]
puts [format "register-slack: %d registers, worst %.1f ps, median %.1f ps" [llength $slacks] \
  [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]
foreach bound {50 100 150 200} {
  set count 0
  foreach slack $slacks {
    if {$slack >= $bound} {
      incr count
    }
  }
  puts [format "register-slack: %5.1f%% with at least %d ps" [expr {100.0 * $count / [llength $slacks]}] $bound]
}
