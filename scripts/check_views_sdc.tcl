# Stand-alone SDC read back on the layout, against the port slacks of the signed-off SDC

source $::env(TECH_TCL)
set corner $::env(CORNER)
set sdc $::env(VIEW_SDC)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 0.1}]

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# Nothing outside the file
set handle [open $sdc]
set number 0
foreach line [split [read $handle] "\n"] {
  incr number
  if {[regexp {^\s*source\M} $line]} {
    miss "line $number sources another file: $line"
  }
  if {[string match *-reference_pin* $line]} {
    miss "line $number still names a reference pin"
  }
}
close $handle

# Fresh session
# No clock_tree_built flag and no propagated clocks from here: the file must carry its own.
read_db $::env(DATABASE)
foreach lib $libs($corner) {
  read_liberty $lib
}
read_sdc $sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  source $set_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Port slacks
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

proc figure {value} {
  expr {[string is double -strict $value] ? $value : 1e30}
}

set handle [open $::env(FIGURES)]
set compared 0
set largest 0.0
set summary {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name block_max block_min
  switch -- $name {
    inputs {
      set inputs [all_inputs -no_clocks]
      set now [list [worst_slack max -from $inputs] [worst_slack min -from $inputs]]
    }
    outputs {
      set now [list [worst_slack max -to [all_outputs]] [worst_slack min -to [all_outputs]]]
    }
    worst {
      set now [list [worst_slack max] [worst_slack min]]
    }
    default {
      set port [get_ports -quiet $name]
      if {$port eq ""} {
        miss "$name is not a port of the layout"
        continue
      }
      set now [list [get_property $port slack_max] [get_property $port slack_min]]
      incr compared
    }
  }
  foreach side {max min} block [list $block_max $block_min] value $now {
    set block [figure $block]
    set value [figure $value]
    if {$name in {inputs outputs worst}} {
      lappend summary [format "%s %s %.2f / %.2f" $name [expr {$side eq "max" ? "setup" : "hold"}] $block $value]
    }
    if {$block >= 1e29 && $value >= 1e29} continue
    set difference [expr {abs($value - $block)}]
    set largest [expr {max($largest, $difference)}]
    if {$difference > $tolerance} {
      miss [format "%s %s slack %.2f ps, signed-off SDC %.2f ps" $name $side $value $block]
    }
  }
}
close $handle

if {$compared < 2 || [llength $summary] != 6} {
  miss "no port slacks to compare in $::env(FIGURES)"
}
puts [format "%s at %s: %d ports, largest difference %.3f ps; slack (ps, signed-off / stand-alone): %s" \
  [file tail $sdc] $corner $compared $largest [join $summary ", "]]
if {$failures} {
  puts "check-views-sdc: [file tail $sdc] FAILED with $failures misses"
  exit 1
}
puts "check-views-sdc: [file tail $sdc] PASS"
