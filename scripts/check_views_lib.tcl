# Liberty model of one corner as a black box in a wrapper, timed against the block's own port slacks

source $::env(TECH_TCL)
set corner $::env(CORNER)

# Allowed difference, model slack less block slack
# The model's arcs carry no derate, and Liberty can't derate its setup and hold arcs. Each output has
# one clock-to-output arc for early and late, while the kit's pin capacitance ranges make early delays
# about 5% shorter. Either makes the model optimistic by about 5% of the delay inside the block, which
# is up to about 800 ps on these paths at SS (clock insertion and logic), hence 40 ps. Pessimism
# beyond the 5 ps of table interpolation is an error.
set optimism [expr {[info exists ::env(OPTIMISM_PS)] ? $::env(OPTIMISM_PS) : 40.0}]
set pessimism [expr {[info exists ::env(PESSIMISM_PS)] ? $::env(PESSIMISM_PS) : 5.0}]
set ports {in_valid in_data[0] in_data[59] out_ready in_ready out_valid out_data[0] out_data[59]
  hsel haddr[2] hwdata[31] hrdata[0] hreadyout}

set failures 0
proc miss {text} {
  global failures
  incr failures
  puts "FAIL $text"
}

# Model and wrapper
# The driving cell of the port budgets comes from the corner's own RVT library.
foreach lib $cell_libs($corner,RVT) {
  if {[string match *INVBUF* $lib]} {
    read_liberty $lib
  }
}
read_liberty $::env(MODEL)
read_verilog $::env(WRAPPER)
link_design mce_wrapper

# Port constraints of the stand-alone SDC
# The model's arcs hold the block's clock tree but no derate, so the block's derates apply to the
# black box here as at the SoC. The memories' own derates and the exceptions stay inside the block.
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] "\n"] {
  set command [lindex [split $line] 0]
  if {$command in {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_timing_derate
        set_input_delay set_output_delay set_load set_driving_cell} && ![string match *get_lib_cells* $line]} {
    eval $line
  }
}
close $handle

# Block figures
set handle [open $::env(FIGURES)]
set block [dict create]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name slack_max slack_min
  dict set block $name [list $slack_max $slack_min]
}
close $handle

puts [format "%-14s %-5s %10s %10s %8s" port check block model diff]
set largest 0.0
foreach name $ports {
  set port [get_ports -quiet $name]
  if {$port eq "" || ![dict exists $block $name]} {
    miss "$name is missing from the wrapper or the block figures"
    continue
  }
  foreach side {max min} block_slack [dict get $block $name] {
    set model_slack [get_property $port slack_$side]
    if {![string is double -strict $block_slack] || ![string is double -strict $model_slack]
        || abs($block_slack) >= 1e29 || abs($model_slack) >= 1e29} {
      miss "$name $side: no path (block $block_slack, model $model_slack)"
      continue
    }
    set difference [expr {$model_slack - $block_slack}]
    set largest [expr {max($largest, abs($difference))}]
    puts [format "%-14s %-5s %10.2f %10.2f %8.2f" $name [expr {$side eq "max" ? "setup" : "hold"}] \
      $block_slack $model_slack $difference]
    if {$difference > $optimism || $difference < -$pessimism} {
      miss [format "%s %s: model slack %.2f ps against %.2f ps in the block, %+.2f ps (limits %+.1f and %+.1f)" \
        $name $side $model_slack $block_slack $difference -$pessimism $optimism]
    }
  }
}

puts [format "largest difference %.2f ps at %s (limits %+.1f and %+.1f)" $largest $corner -$pessimism $optimism]
if {$failures} {
  puts "check-views-lib: [file tail $::env(MODEL)] FAILED with $failures misses"
  exit 1
}
puts "check-views-lib: [file tail $::env(MODEL)] PASS"
