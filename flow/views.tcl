# Stand-alone SDC of mce at one corner and in one mode, with its port slacks as signed off

source $::env(TECH_TCL)
set views_dir $::env(VIEWS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $views_dir $reports_dir
set corner $::env(CORNER)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_db $::env(DATABASE)

# One corner loaded
foreach lib $libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  source $set_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate of parasitics"
}
puts "views: $mode mode at $corner on [file tail $::env(DATABASE)], $parasitics"

# Port slacks as signed off
proc worst_slack {side args} {
  set slack INF
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "INF" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc write_port_figures {path title {extra {}}} {
  set figures [open $path w]
  puts $figures "# port slack_max slack_min (ps), $title"
  foreach line $extra {
    puts $figures $line
  }
  set names {}
  foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} {
      lappend names [get_full_name $port]
    }
  }
  foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    puts $figures "$name [get_property $port slack_max] [get_property $port slack_min]"
  }
  set inputs [all_inputs -no_clocks]
  puts $figures "inputs [worst_slack max -from $inputs] [worst_slack min -from $inputs]"
  puts $figures "outputs [worst_slack max -to [all_outputs]] [worst_slack min -to [all_outputs]]"
  puts $figures "worst [worst_slack max] [worst_slack min]"
  close $figures
}
write_port_figures $reports_dir/views_ports_${mode}_$corner.txt "$mode mode at $corner, $parasitics"

# Stand-alone SDC
# Each port budget of the signed-off SDC counts from the clock arrival at one register (the
# -reference_pin that at_mean_arrival picks). Here it becomes a plain number at this corner: an
# input delay is the budget plus that arrival, an output delay the budget less it, with the late
# arrival for -max and the early one for -min, as the timer takes them.
set raw $reports_dir/views_${mode}_$corner.raw.sdc
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set lines [split [regsub -all {\\\n\s*} [read $handle] " "] "\n"]
close $handle

set references {}
set kept {}
set environment {}
foreach line $lines {
  set pattern {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*\])$}
  if {[regexp $pattern $line -> command value options pin target]} {
    if {[string match *-clock_fall* $options]} {
      error "views: falling reference edge in '$line'"
    }
    set sides [lsearch -all -inline -regexp [regexp -all -inline {\S+} $options] {^-(min|max)$}]
    set options [string trim [regsub -all {\s*-(min|max)\M} $options ""]]
    if {![llength $sides]} {
      set sides {-min -max}
    }
    foreach side $sides {
      set arrival [get_property [get_pins $pin] [expr {$side eq "-max" ? "arrival_max_rise" : "arrival_min_rise"}]]
      regexp {get_clocks \{([^\}]+)\}} $options -> clock
      dict set references $pin clock $clock
      dict set references $pin $side $arrival
      set resolved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      lappend kept [format "%s %.4f %s %s %s" $command $resolved $options $side $target]
    }
  } elseif {[regexp {^(set_load|set_driving_cell) } $line]} {
    lappend environment $line
  } elseif {[regexp {^(current_design|#)} $line] || $line eq ""} {
    continue
  } else {
    lappend kept $line
  }
}

# One line for each command and value, with its ports in order
proc group_ports {lines} {
  set targets [dict create]
  set result {}
  foreach line $lines {
    if {[regexp {^(set_input_delay|set_output_delay|set_load|set_driving_cell) (.*) \[get_ports \{([^\}]+)\}\]$} \
          $line -> command options port]} {
      set key "$command $options"
      if {![dict exists $targets $key]} {
        lappend result "@$key"
      }
      dict lappend targets $key $port
    } else {
      lappend result $line
    }
  }
  set lines {}
  foreach line $result {
    if {[string index $line 0] eq "@"} {
      set key [string range $line 1 end]
      set line "$key \[get_ports {[dict get $targets $key]}\]"
    }
    lappend lines $line
  }
  return $lines
}

set sdc $views_dir/mce_${mode}_$corner.sdc
set handle [open $sdc w]
puts $handle "# mce $mode mode at $corner, written by flow/views.tcl from [file tail $::env(SDC_FILE)]\
  for [file tail $::env(DATABASE)], $parasitics"
puts $handle "# Port budgets are resolved against the clock arrival at these registers,\
  late (-max) and early (-min), in ps:"
dict for {pin sides} $references {
  set late [expr {[dict exists $sides -max] ? [format %.1f [dict get $sides -max]] : "unused"}]
  set early [expr {[dict exists $sides -min] ? [format %.1f [dict get $sides -min]] : "unused"}]
  puts $handle "#   [dict get $sides clock] at $pin  late $late  early $early"
}
puts $handle "# An input delay here is the budget plus that arrival, an output delay the budget less it."
puts $handle ""
puts $handle "current_design mce"
puts $handle ""
foreach line [group_ports $kept] {
  puts $handle $line
}
puts $handle ""
puts $handle "# Block environment"
puts $handle "# The neighbours' drive and load assumed at sign-off. A top-level run that times the block in place"
puts $handle "# removes these lines and the port delays above."
foreach line [group_ports $environment] {
  puts $handle $line
}
close $handle
file delete $raw

# Wrapper for the model check
if {$mode eq "func"} {
  set directions [dict create]
  set bits [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      dict lappend bits $name $bit
    }
    dict set directions $name [string tolower [$term getIoType]]
  }
  set handle [open $reports_dir/views_wrapper.v w]
  set names [lsort [dict keys $directions]]
  puts $handle "module mce_wrapper ([join $names {, }]);"
  set connections {}
  foreach name $names {
    set range ""
    if {[dict exists $bits $name]} {
      set indices [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $handle "  [dict get $directions $name] $range$name;"
    lappend connections ".$name\($name\)"
  }
  puts $handle "  mce u_mce ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
}

# Port slacks at the model check's other conditions
# Each condition changes only the load or the driving cell of the sign-off environment, as
# load_<fF> or driver_<cell>. A load or driver set after read_spef is timed wrongly until the port
# nets' parasitics are read again, so they are read again after each.
set conditions [expr {[info exists ::env(VIEW_CONDITIONS)] ? $::env(VIEW_CONDITIONS) : ""}]
foreach condition $conditions {
  if {![regexp {^(load|driver)_(.+)$} $condition -> kind value]} {
    error "views: condition $condition is neither load_<fF> nor driver_<cell>"
  }
  set changed 0
  foreach line [group_ports $environment] {
    if {$kind eq "load" && [string match set_load* $line]} {
      incr changed [regsub -- {-pin_load \S+} $line "-pin_load $value" line]
    } elseif {$kind eq "driver" && [string match set_driving_cell* $line]} {
      incr changed [regsub -- {-lib_cell \S+} $line "-lib_cell $value" line]
    }
    eval $line
  }
  if {!$changed} {
    error "views: the block environment has no $kind to change for $condition"
  }
  if {$spef ne ""} {
    read_spef $::env(PORT_SPEF)
  } else {
    estimate_parasitics -placement
  }

  # The driver of a clock moves its arrival at the reference register, and the budgets with it. The
  # model check moves the stand-alone SDC's port delays by the same shift, late and early.
  set shifts {}
  dict for {pin sides} $references {
    set late [expr {[dict exists $sides -max] ? [get_property [get_pins $pin] arrival_max_rise] - [dict get $sides -max] : 0.0}]
    set early [expr {[dict exists $sides -min] ? [get_property [get_pins $pin] arrival_min_rise] - [dict get $sides -min] : 0.0}]
    lappend shifts [format "shift %s %.4f %.4f" [dict get $sides clock] $late $early]
  }
  set title [expr {$kind eq "load" ? "outputs at $value fF" : "inputs and clocks driven by $value"}]
  write_port_figures $reports_dir/views_ports_${mode}_${corner}_$condition.txt "$mode mode at $corner, $parasitics, $title" $shifts
  puts "views: port slacks with $title"
}
