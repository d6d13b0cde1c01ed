# Slack at the bus slave registers that ECO 2 changes, and slew and load of the spares it uses, in
# func mode at one corner (one corner a session, as sign-off times them)

source $::env(TECH_TCL)
set corner $::env(CORNER)
read_db $::env(DATABASE)
foreach lib $libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF)

# Changed registers
set endpoints {}
foreach bit {0 1 2 3 4 5} {
  lappend endpoints "u_ahb.state_q\\\[$bit\\\]_reg/D"
}
lappend endpoints hreadyout_reg/D hresp_reg/D
for {set bit 0} {$bit < 32} {incr bit} {
  lappend endpoints "hrdata\\\[$bit\\\]_reg/D"
}
set worst_setup ""
set worst_hold ""
foreach name $endpoints {
  set pin [get_pins $name]
  if {$pin eq ""} {
    error "eco2-paths: no pin $name"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold]} {
    error "eco2-paths: $name has no slack ($setup, $hold)"
  }
  puts [format "eco2-paths: %s %-28s setup %8.1f ps  hold %7.1f ps" $corner [string map {\\ {}} $name] $setup $hold]
  if {$worst_setup eq "" || $setup < [lindex $worst_setup 1]} {
    set worst_setup [list $name $setup]
  }
  if {$worst_hold eq "" || $hold < [lindex $worst_hold 1]} {
    set worst_hold [list $name $hold]
  }
}
puts [format "eco2-paths: %s worst setup %.1f ps at %s, worst hold %.1f ps at %s" $corner \
  [lindex $worst_setup 1] [string map {\\ {}} [lindex $worst_setup 0]] \
  [lindex $worst_hold 1] [string map {\\ {}} [lindex $worst_hold 0]]]
report_checks -path_delay max -through [get_pins [lindex $worst_setup 0]] -fields {slew cap} -digits 1
report_checks -path_delay min -through [get_pins [lindex $worst_hold 0]] -fields {slew cap} -digits 1

# Used spares
if {[info exists ::env(SPARES_USED)]} {
  set file [open $::env(SPARES_USED)]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [llength $line] == 0} {
      continue
    }
    set spare [lindex $line 0]
    set pin [get_pins $spare/Y]
    if {$pin eq ""} {
      error "eco2-paths: no output pin on $spare"
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    tee -quiet -variable report [list report_net -digits 3 $net]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $report -> load]} {
      error "eco2-paths: no total capacitance for $net"
    }
    puts [format "eco2-spare: %s %-22s %-14s slew %6.1f ps  load %6.2f fF" $corner $spare [lindex $line 2] \
      $slew $load]
  }
  close $file
}
