# Early and late Liberty models of one corner and mode in a wrapper, against the block's own port slacks

source $::env(TECH_TCL)
set corner $::env(CORNER)
set mode $::env(MODE)

# Sign-off environment, or one condition that changes its load (load_<fF>) or driving cell (driver_<cell>)
set condition [expr {[info exists ::env(CONDITION)] ? $::env(CONDITION) : ""}]
if {$condition ne "" && ![regexp {^(load|driver)_(.+)$} $condition -> condition_kind condition_value]} {
  error "check-views-lib: condition $condition is neither load_<fF> nor driver_<cell>"
}

# Allowed difference, model slack less block slack
# The models hold the block's derated timing, so what is left is the error of reading their tables
# between index points. Against the block at the midpoints, over both modes at SS, TT and FF, that
# was at most 1.30 ps optimistic and 1.40 ps pessimistic, hence 1.5 ps either way (Getxo-MCE
# integration notes, Checks of the views). An input may be more pessimistic by its own spread between
# the reference drivers that anchor it. The same bounds hold each model's own midpoint figures.
set optimism [expr {[info exists ::env(OPTIMISM_PS)] ? $::env(OPTIMISM_PS) : 1.5}]
set pessimism [expr {[info exists ::env(PESSIMISM_PS)] ? $::env(PESSIMISM_PS) : 1.5}]

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

proc slack_text {value} {
  expr {$value eq "INF" ? "INF" : [format %.2f $value]}
}

proc slack_value {value} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    return INF
  }
  return $value
}

# Port roles, as the models were written
set roles [dict create]
set port_clocks [dict create]
set reference_drivers {}
set handle [open $::env(MODEL_FIGURES)]
foreach line [split [read $handle] "\n"] {
  lassign $line kind name clock
  switch -- $kind {
    clock { dict set roles $clock clock }
    constant - unused { dict set roles $name $kind }
    input - output {
      dict set roles $name $kind
      dict set port_clocks $name $clock
    }
    index {
      if {$name eq "load"} {
        set heaviest_load [lindex $line end]
      }
    }
    driver { lappend reference_drivers $clock }
  }
}
close $handle

# The models cover loads up to the top of their index and drivers between their reference drivers.
if {$condition ne ""} {
  if {$condition_kind eq "load" && (![info exists heaviest_load] || $condition_value > $heaviest_load)} {
    miss "outputs at $condition_value fF are beyond the models' load index"
  }
  if {$condition_kind eq "driver" && $condition_value ni $reference_drivers} {
    miss "$condition_value is not one of the models' reference drivers"
  }
}

# Spread of each input's anchor between the reference drivers, and the tables' own figures
set spreads [dict create]
set handle [open $::env(INTERPOLATION)]
set text [read $handle]
close $handle
foreach {line name check spread} [regexp -all -inline -line {^spread (\S+) (\S+) (\S+)$} $text] {
  dict set spreads $name $check $spread
}

# Block figures
# A condition's figures also give the shift of each clock's reference arrival, late and early.
set block [dict create]
set shifts [dict create]
set handle [open $::env(FIGURES)]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name slack_max slack_min
  if {$name in {inputs outputs worst}} continue
  if {$name eq "shift" && $condition ne ""} {
    lassign $line - clock late early
    if {[dict exists $shifts $clock] && [dict get $shifts $clock] ne [list -max $late -min $early]} {
      miss "$clock has two reference arrivals that shift apart"
    }
    dict set shifts $clock [list -max $late -min $early]
    continue
  }
  dict set block $name [list [slack_value $slack_max] [slack_value $slack_min]]
}
close $handle

# Models and wrapper
# The driving cell of the port budgets comes from the corner's own RVT library.
foreach lib $cell_libs($corner,RVT) {
  if {[string match *INVBUF* $lib]} {
    read_liberty $lib
  }
}
read_liberty -max $::env(LATE_MODEL)
read_liberty -min $::env(EARLY_MODEL)
read_verilog $::env(WRAPPER)
link_design mce_wrapper

# Port constraints of the stand-alone SDC
# The memories' own derates and the exceptions stay inside the block. A false hold path from a port
# leaves the port without a hold check, in the block and in the models alike.
# Under a condition the wrapper takes the block's change: the load or driving cell, and the port
# delays moved by the shift of their clock's reference arrival (an output delay the other way).
set hold_free {}
set unbounded_latency {}
set setup_uncertainty [dict create]
set changed 0
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] "\n"] {
  set command [lindex [split $line] 0]
  if {$condition ne ""} {
    if {$condition_kind eq "load" && $command eq "set_load"} {
      incr changed [regsub -- {-pin_load \S+} $line "-pin_load $condition_value" line]
    } elseif {$condition_kind eq "driver" && $command eq "set_driving_cell"} {
      incr changed [regsub -- {-lib_cell \S+} $line "-lib_cell $condition_value" line]
    } elseif {$command in {set_input_delay set_output_delay}
              && [regexp {^\S+ (\S+) (.*-clock \[get_clocks \{([^\}]+)\}\].*)$} $line -> value rest clock]
              && [dict exists $shifts $clock]} {
      if {![regexp { (-max|-min) } $rest -> side]} {
        miss "a port delay of $clock has no -max or -min to shift: $line"
      } else {
        set shift [dict get $shifts $clock $side]
        set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
        set line [format "%s %.4f %s" $command $value $rest]
      }
    }
  }
  if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
        set_input_delay set_output_delay set_load set_driving_cell} && ![string match *get_lib_cells* $line]} {
    eval $line
  }
  if {[regexp {^set_false_path -hold -from \[get_ports \{(.*)\}\]$} $line -> ports]} {
    lappend hold_free {*}$ports
  }
  if {[regexp {^set_max_delay -ignore_clock_latency -from \[get_ports \{(.*)\}\]} $line -> ports]} {
    lappend unbounded_latency {*}$ports
  }
  if {[regexp {^set_clock_uncertainty -setup (\S+) (\S+)$} $line -> value clock]} {
    dict set setup_uncertainty $clock $value
  }
}
close $handle
if {$condition ne "" && !$changed} {
  miss "[file tail $::env(VIEW_SDC)] has no $condition_kind to change for $condition"
}

# The SoC's convention: the models hold the block's derated timing, so the mce cell takes no derate.
set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_mce]
set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_mce]

# Pins of the model with an arc
set timed {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_mce]]] {
  foreach end {from_pin to_pin} {
    set pin [get_full_name [get_property $edge $end]]
    lappend timed [string range $pin [string length u_mce/] end]
  }
}
set timed [lsort -unique $timed]

# Every signal port
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
foreach name [lsort -dictionary [concat $names [dict keys $block] [dict keys $roles]]] {
  if {[info exists seen($name)]} continue
  set seen($name) 1
  if {$name ni $names || ![dict exists $block $name] || ![dict exists $roles $name]} {
    miss "$name is not in the wrapper, the block figures and the models' port list alike"
  }
}

puts [format "%-14s %-5s %10s %10s %8s" port check block model diff]
set compared 0
set quiet 0
set most {0.0 "" ""}
set least {0.0 "" ""}
foreach name [lsort -dictionary $names] {
  if {![dict exists $roles $name] || ![dict exists $block $name]} continue
  set role [dict get $roles $name]
  if {$role eq "clock"} continue
  if {$role in {constant unused}} {
    if {$name in $timed} {
      miss "$name is $role in $mode mode, but the model times it"
    }
    puts [format "%-14s %-5s %s" $name - [expr {$role eq "constant" ? "constant in this mode" : "no load in the layout"}]]
    incr quiet
    continue
  }

  set port [get_ports $name]
  foreach side {max min} block_slack [dict get $block $name] {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set model_slack [slack_value [get_property $port slack_$side]]
    if {$block_slack eq "INF" && $model_slack eq "INF"} {
      if {$side eq "min" && $name in $hold_free} {
        puts [format "%-14s %-5s %s" $name $check "none, a false path in the SDC"]
        continue
      }
      miss "$name $check: no path in the block or the model"
      continue
    }
    if {$block_slack eq "INF" || $model_slack eq "INF"} {
      miss "$name $check: slack [slack_text $model_slack] ps in the model and [slack_text $block_slack] ps in the block"
      continue
    }
    # A port held by set_max_delay -ignore_clock_latency has no uncertainty in the block, while the
    # model's setup check takes the clock's own. That much pessimism is expected.
    set expected 0.0
    set note ""
    if {$side eq "max" && $name in $unbounded_latency} {
      set clock [dict get $port_clocks $name]
      set expected [expr {-[dict get $setup_uncertainty $clock]}]
      set note [format " (%+.2f expected, the %s setup uncertainty)" $expected $clock]
    }
    set allowed [expr {$pessimism + ([dict exists $spreads $name $check] ? [dict get $spreads $name $check] : 0.0)}]
    set difference [expr {$model_slack - $block_slack - $expected}]
    incr compared
    puts [format "%-14s %-5s %10.2f %10.2f %+8.2f%s" $name $check $block_slack $model_slack \
      [expr {$difference + $expected}] $note]
    if {$difference > [lindex $most 0]} {
      set most [list $difference $name $check]
    }
    if {$difference < [lindex $least 0]} {
      set least [list $difference $name $check]
    }
    if {$difference > $optimism || $difference < -$allowed} {
      miss [format "%s %s: model slack %.2f ps against %.2f ps in the block, %+.2f ps%s (limits %+.2f and %+.2f)" \
        $name $check $model_slack $block_slack [expr {$difference + $expected}] $note -$allowed $optimism]
    }
  }
}
if {!$compared} {
  miss "no port compared"
}

# The tables between their index points, judged in the sign-off environment alone
if {$condition eq ""} {
  regexp -line {^interpolation optimism (\S+) pessimism (\S+)$} $text -> table_optimism table_pessimism
  if {![info exists table_optimism]} {
    miss "no interpolation figures in [file tail $::env(INTERPOLATION)]"
    set table_optimism 0.0
    set table_pessimism 0.0
  } elseif {$table_optimism > $optimism || $table_pessimism > $pessimism} {
    miss "the tables read $table_optimism ps optimistic and $table_pessimism ps pessimistic between index points"
  }
}

puts [format "largest optimism %+.2f ps at %s %s, largest pessimism %+.2f ps at %s %s" \
  [lindex $most 0] [lindex $most 1] [lindex $most 2] [lindex $least 0] [lindex $least 1] [lindex $least 2]]

if {$condition ne ""} {
  set title [expr {$condition_kind eq "load" ? "load $condition_value fF" : "driver $condition_value"}]
  puts [format "%s %s at %s, %s: %d setup and hold checks, %d ports without arcs (limits %+.1f and %+.1f)" \
    mce $mode $corner $title $compared $quiet $optimism -$pessimism]
  if {$failures} {
    puts "check-views-lib: ${mode}_$corner $title FAILED with $failures misses"
    exit 1
  }
  puts "check-views-lib: ${mode}_$corner $title PASS"
  exit 0
}

puts [format "%s %s at %s: %d setup and hold checks, %d ports without arcs; between index points %+.2f and %+.2f ps\
  (limits %+.1f and %+.1f)" mce $mode $corner $compared $quiet $table_optimism -$table_pessimism $optimism -$pessimism]
if {$failures} {
  puts "check-views-lib: mce_${mode}_$corner FAILED with $failures misses"
  exit 1
}
puts "check-views-lib: mce_${mode}_$corner PASS"
