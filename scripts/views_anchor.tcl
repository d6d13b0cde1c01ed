# Unanchored models of one corner and mode in the wrapper, behind the reference drivers of their port timing

source $::env(TECH_TCL)
set corner $::env(CORNER)

set clocks [dict create]
set inputs [dict create]
set drivers {}
set handle [open $::env(MODEL_FIGURES)]
foreach line [split [read $handle] "\n"] {
  switch -- [lindex $line 0] {
    clock { dict set clocks [lindex $line 1] [lrange $line 2 3] }
    input { dict set inputs [lindex $line 1] [lindex $line 2] }
    driver { lappend drivers [lindex $line 2] }
  }
}
close $handle
set drivers [lsort -unique $drivers]
if {![dict size $clocks] || ![dict size $inputs] || ![llength $drivers]} {
  error "views: no clocks, inputs or reference drivers in [file tail $::env(MODEL_FIGURES)]"
}

# Models and wrapper
foreach lib $cell_libs($corner,RVT) {
  if {[string match *INVBUF* $lib]} {
    read_liberty $lib
  }
}
read_liberty -max $::env(LATE_MODEL)
read_liberty -min $::env(EARLY_MODEL)
read_verilog $::env(WRAPPER)
link_design mce_wrapper

# Clocks and derates as at the SoC, budgets at 0 and no uncertainty, as in the block's sweep
dict for {clock source} $clocks {
  lassign $source port period
  create_clock -name $clock -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]
set handle [open $::env(VIEW_SDC)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_timing_derate } $line] && ![string match *get_lib_cells* $line]} {
    eval $line
  }
}
close $handle
set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_mce]
set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_mce]
dict for {name clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $name]
}

proc figure {port property {offset 0.0} {sign 1}} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    return INF
  }
  return [format %.4f [expr {$offset + $sign * $value}]]
}

set output [open $::env(ANCHOR) w]
puts $output "# model side of the reference drivers, [file tail $::env(LATE_MODEL)] and [file tail $::env(EARLY_MODEL)]"
set ports [concat [lmap source [dict values $clocks] {lindex $source 0}] [dict keys $inputs]]
foreach driver $drivers {
  set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 [get_ports $ports]
  dict for {name clock} $inputs {
    set port [get_ports $name]
    set period [lindex [dict get $clocks $clock] 1]
    puts $output [join [list model $name $driver \
      [figure $port slack_max_rise $period -1] [figure $port slack_max_fall $period -1] \
      [figure $port slack_min_rise 0.0 -1] [figure $port slack_min_fall 0.0 -1]]]
  }
}
close $output
