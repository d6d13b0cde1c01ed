# Port timing of mce at one corner and in one mode, for its Liberty models

source $::env(TECH_TCL)
set views_dir $::env(VIEWS_DIR)
set reports_dir $::env(REPORTS_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# Index points, ps and fF
# Each axis gets the midpoints between its index points as well, where the tables are judged.
set clock_slews {5 20 40 80}
set data_slews {5 20 40 80 160 320}
# Above 46 fF the load axis takes steps of 5.76 fF. On release 1.5, 21 outputs (mostly hrdata bits)
# have port buffers that drive under 1 fF of wire. Once the near capacitance of such a port net's pi
# model drops below a thousandth of the far one, the sign-off delay calculator (dmp_ceff_elmore) moves
# from its pi algorithm to its C2=0 algorithm and takes the whole load as effective instead of about
# 90 % of it, so the clock-to-output jumps by 4 to 9 ps at one load of each port between 53 and 92 fF.
# Those outputs get load axes of their own that bracket the jump (Jumps in the clock-to-output, below).
set loads {1.44 2.88 5.76 11.52 23.04 34.56 46.08 51.84 57.6 63.36 69.12 74.88 80.64 86.4 92.16}

read_db $::env(DATABASE)

# One corner loaded
# With several corners in one session the fast model takes the slow clock-to-output and hides hold
# misses at the SoC, so each corner is written in a session of its own.
foreach lib $libs($corner) {
  read_liberty $lib
}

# Constraints without port budgets, uncertainty and block environment
# The model holds the block's derated timing from an ideal clock edge at its ports. The SoC brings its
# own budgets, uncertainty, drivers and loads, and set_driving_cell on a clock port would be counted
# into every arc.
set source_sdc $views_dir/mce_${mode}_$corner.sdc
set model_sdc $reports_dir/views_model_${mode}_$corner.sdc
set input [open $source_sdc]
set output [open $model_sdc w]
set budgets [dict create]
set signoff_loads [dict create]
set constants {}
foreach line [split [read $input] "\n"] {
  if {[regexp {^set_case_analysis \S+ \[get_ports \{(.*)\}\]$} $line -> ports]} {
    lappend constants {*}$ports
  }
  if {[regexp {^(set_input_delay|set_output_delay) .*-clock \[get_clocks \{(\S+)\}\].* \[get_ports \{(.*)\}\]$} \
        $line -> command clock ports]} {
    foreach port $ports {
      if {[dict exists $budgets $port] && [dict get $budgets $port] ne $clock} {
        error "views: $port has budgets against two clocks, which one arc can't hold"
      }
      dict set budgets $port $clock
    }
  } elseif {[regexp {^set_load -pin_load (\S+) \[get_ports \{(.*)\}\]$} $line -> load ports]} {
    foreach port $ports {
      dict set signoff_loads $port [format %g $load]
    }
  } elseif {![regexp {^(set_load|set_driving_cell|set_clock_uncertainty) } $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $model_sdc

if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  source $set_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate of parasitics"
}

# Pins, capacitances and buses
# The tool's own model gives the cell's frame. Its arcs are replaced by scripts/views_liberty.py.
write_timing_model -library_name mce -cell_name mce $reports_dir/views_model_${mode}_$corner.frame.lib

# Ports by role
set clock_ports [dict create]
set clock_periods [dict create]
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "views: clock [get_full_name $clock] has [llength $sources] sources"
  }
  dict set clock_ports [get_full_name $clock] [get_full_name [lindex $sources 0]]
  dict set clock_periods [get_full_name $clock] [get_property $clock period]
}
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output} || $name in [dict values $clock_ports] || $name in $constants} continue
  if {![dict exists $budgets $name]} {
    error "views: $name has no port budget in [file tail $source_sdc] and is no clock or constant"
  }
  lappend [expr {$direction eq "input" ? "data_inputs" : "data_outputs"}] $name
}
set constants [lsort -dictionary $constants]
foreach name $data_outputs {
  if {![dict exists $signoff_loads $name]} {
    error "views: output $name has no load in [file tail $source_sdc]"
  }
}

# Ports that no path reaches, such as an input bit the logic doesn't use, get no arcs.
set unused {}
foreach list {data_inputs data_outputs} side {-from -to} {
  set used {}
  foreach name [set $list] {
    if {[llength [find_timing_paths $side [get_ports $name] -unconstrained]]} {
      lappend used $name
    } else {
      lappend unused $name
    }
  }
  set $list [lsort -dictionary $used]
}
set unused [lsort -dictionary $unused]

# Budgets from an ideal edge
foreach name $data_inputs {
  set_input_delay 0 -clock [dict get $budgets $name] [get_ports $name]
}
foreach name $data_outputs {
  set_output_delay 0 -clock [dict get $budgets $name] [get_ports $name]
}

# Outputs come straight from registers of their own clock
# A path from another clock, through an exception or from an input could not be written as a
# clock-to-output arc.
foreach name $data_outputs {
  set clock [dict get $budgets $name]
  foreach other [dict keys $clock_periods] {
    if {$other ne $clock && [llength [find_timing_paths -from [get_clocks $other] -to [get_ports $name]]]} {
      error "views: a $other path reaches output $name, which is timed against $clock"
    }
  }
  foreach side {max min} {
    set path [lindex [find_timing_paths -to [get_ports $name] -path_delay $side] 0]
    if {$path eq "" || [$path is_path_delay] || [get_full_name [get_property $path startpoint_clock]] ne $clock} {
      error "views: the $side path to output $name is no plain $clock path"
    }
  }
}
set path [lindex [find_timing_paths -from [get_ports $data_inputs] -to [get_ports $data_outputs] -unconstrained] 0]
if {$path ne ""} {
  error "views: a path runs from input [get_full_name [get_property $path startpoint]] to output\
    [get_full_name [get_property $path endpoint]], which the model can't hold"
}

# Sampling
proc midpoints {points} {
  set values {}
  foreach low [lrange $points 0 end-1] high [lrange $points 1 end] {
    lappend values $low [expr {($low + $high) / 2.0}]
  }
  lappend values [lindex $points end]
  return $values
}

# A port figure in ps, offset and signed, or INF where the port has no path
proc figure {port property {offset 0.0} {sign 1}} {
  set value [get_property $port $property]
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    return INF
  }
  return [format %.4f [expr {$offset + $sign * $value}]]
}

# With the budget at 0 and no uncertainty, an input's setup constraint is its capture period less its
# setup slack and its hold constraint is its hold slack negated. An output's late arrival is its
# period less its setup slack and its early arrival is its hold slack.
proc record_constraints {kind args} {
  global figures data_inputs budgets clock_periods
  foreach name $data_inputs {
    set port [get_ports $name]
    set period [dict get $clock_periods [dict get $budgets $name]]
    puts $figures [join [list $kind $name {*}$args \
      [figure $port slack_max_rise $period -1] [figure $port slack_max_fall $period -1] \
      [figure $port slack_min_rise 0.0 -1] [figure $port slack_min_fall 0.0 -1]]]
  }
}

# Late and early clock-to-output, rise and fall
proc delays {name} {
  global budgets clock_periods
  set port [get_ports $name]
  set period [dict get $clock_periods [dict get $budgets $name]]
  return [list [figure $port slack_max_rise $period -1] [figure $port slack_max_fall $period -1] \
    [figure $port slack_min_rise] [figure $port slack_min_fall]]
}

proc record_delays {clock_slew load {names {}}} {
  global figures data_outputs signoff_loads
  if {![llength $names]} {
    set names $data_outputs
  }
  foreach name $names {
    set port [get_ports $name]
    set value [expr {$load eq "signoff" ? [dict get $signoff_loads $name] : $load}]
    puts $figures [join [list delay $name $clock_slew $value {*}[delays $name] \
      [figure $port slew_max_rise] [figure $port slew_max_fall] \
      [figure $port slew_min_rise] [figure $port slew_min_fall]]]
  }
}

# A load or driver set after read_spef is timed wrongly until the net's parasitics are read again,
# so the port nets' own parasitics are read again after each.
proc reload_ports {} {
  if {$::env(PORT_SPEF) ne ""} {
    read_spef $::env(PORT_SPEF)
  } else {
    estimate_parasitics -placement
  }
}

proc load_outputs {load} {
  global data_outputs
  set_load -pin_load $load [get_ports $data_outputs]
  reload_ports
}

set figures [open $reports_dir/views_model_${mode}_$corner.txt w]
puts $figures "# mce $mode mode at $corner on [file tail $::env(DATABASE)], $parasitics, ps and fF"
puts $figures "index clock_slew $clock_slews"
puts $figures "index data_slew $data_slews"
puts $figures "index load $loads"
dict for {clock period} $clock_periods {
  puts $figures "clock $clock [dict get $clock_ports $clock] [format %.4f $period]"
}
foreach name $constants {
  puts $figures "constant $name"
}
foreach name $unused {
  puts $figures "unused $name"
}

# Capacitance of each port's net, early and late, from the kit's capacitance ranges
set scene [sta::cmd_scene]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] ni {input output}} continue
  set net [sta::find_net [[[[ord::get_db_block] findBTerm $name] getNet] getName]]
  if {$net eq "NULL" || $net eq ""} {
    error "views: no net found for port $name"
  }
  set values {}
  foreach side {min max} {
    lappend values [format %.4f [sta::capacitance_sta_ui [$net capacitance $scene $side]]]
  }
  puts $figures "capacitance $name [join $values]"
}
foreach name $data_inputs {
  puts $figures "input $name [dict get $budgets $name]"
}
foreach name $data_outputs {
  puts $figures "output $name [dict get $budgets $name]"
}

set sinks [dict create]
foreach clock [dict keys $clock_periods] {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![string match ICG* [[[$pin instance] cell] name]]} {
      lappend pins $pin
    }
  }
  dict set sinks $clock $pins
}

# Clock-to-output against the load, at the first clock slew
# The load moves only the last stage and the clock slew only the launch, so the model adds this
# sweep to the clock slew sweep below. The points at the last clock slew show how well that holds.
set clock_sources [dict values $clock_ports]
set first_slew [lindex $clock_slews 0]
set_input_transition $first_slew [get_ports $clock_sources]
set_input_transition [lindex $data_slews 0] [get_ports $data_inputs]
set swept [dict create]
foreach load [lsort -real -unique [concat [midpoints $loads] [dict values $signoff_loads]]] {
  load_outputs $load
  record_delays $first_slew $load
  foreach name $data_outputs {
    dict set swept $name $load [delays $name]
  }
}

# Jumps in the clock-to-output
# A jump shows as a midpoint more than 1 ps off the line between its two index points. It is narrowed
# by halving, in units of 0.0001 fF, to the half whose ends differ more, and the output's own load
# axis takes both ends in place of the two points nearest to them, so the table keeps its size. The
# table is then off only within that 0.0001 fF, but there by up to the whole jump, and by half of it
# at the midpoint, so the models' midpoint check still fails at each bracket.
set jump_ps 1.0
set brackets [dict create]
foreach name $data_outputs {
  set worst $jump_ps
  foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
    set ends [list [dict get $swept $name $low] [dict get $swept $name $high]]
    foreach a [lindex $ends 0] m [dict get $swept $name [expr {($low + $high) / 2.0}]] b [lindex $ends 1] {
      if {"INF" ni [list $a $m $b] && abs($m - ($a + $b) / 2.0) > $worst} {
        set worst [expr {abs($m - ($a + $b) / 2.0)}]
        dict set brackets $name [list [expr {round($low * 10000)}] [expr {round($high * 10000)}] {*}$ends]
      }
    }
  }
}

proc difference {first second} {
  set largest 0.0
  foreach a $first b $second {
    if {"INF" ni [list $a $b]} {
      set largest [expr {max($largest, abs($b - $a))}]
    }
  }
  return $largest
}

set narrowing [dict keys $brackets]
while {[llength $narrowing]} {
  foreach name $narrowing {
    lassign [dict get $brackets $name] low high
    set_load -pin_load [format %.4f [expr {($low + $high) / 2 / 10000.0}]] [get_ports $name]
  }
  reload_ports
  set wide {}
  foreach name $narrowing {
    lassign [dict get $brackets $name] low high low_delays high_delays
    set middle [expr {($low + $high) / 2}]
    set middle_delays [delays $name]
    if {[difference $low_delays $middle_delays] > [difference $middle_delays $high_delays]} {
      dict set brackets $name [list $low $middle $low_delays $middle_delays]
    } else {
      dict set brackets $name [list $middle $high $middle_delays $high_delays]
    }
    if {[lindex [dict get $brackets $name] 1] - [lindex [dict get $brackets $name] 0] > 1} {
      lappend wide $name
    }
  }
  set narrowing $wide
}

set axes [dict create]
dict for {name bracket} $brackets {
  lassign $bracket low high low_delays high_delays
  set jump [difference $low_delays $high_delays]
  if {$jump <= $jump_ps} continue
  set low [format %.4f [expr {$low / 10000.0}]]
  set high [format %.4f [expr {$high / 10000.0}]]
  set axis [lsort -real -unique [concat $loads $low $high]]
  while {[llength $axis] > [llength $loads]} {
    set nearest ""
    foreach point [lrange $axis 1 end-1] {
      if {$point != $low && $point != $high && ($nearest eq "" || abs($point - $low) < abs($nearest - $low))} {
        set nearest $point
      }
    }
    set axis [lsearch -all -inline -not -exact $axis $nearest]
  }
  dict set axes $name $axis
  puts $figures "loads $name $axis"
  puts "views: $name jumps by [format %.2f $jump] ps between $low and $high fF"
}

# Points of the outputs' own axes that the sweep above missed
set missed [dict create]
dict for {name axis} $axes {
  dict set missed $name {}
  foreach load [midpoints $axis] {
    if {![dict exists $swept $name $load]} {
      dict lappend missed $name $load
    }
  }
}
for {set position 0} {1} {incr position} {
  set names {}
  dict for {name points} $missed {
    if {$position < [llength $points]} {
      set_load -pin_load [lindex $points $position] [get_ports $name]
      lappend names $name
    }
  }
  if {![llength $names]} break
  reload_ports
  foreach name $names {
    record_delays $first_slew [lindex [dict get $missed $name] $position] [list $name]
  }
}

# Sign-off loads from here on
# The timer takes the worst slew at a pin over all its inputs, so the load on an output whose net
# also feeds logic moves the timing of that logic. The inputs are therefore swept with the outputs
# loaded as at sign-off.
proc apply_signoff_loads {} {
  global signoff_loads
  dict for {name load} $signoff_loads {
    set_load -pin_load $load [get_ports $name]
  }
  reload_ports
}
apply_signoff_loads

foreach clock_slew [midpoints $clock_slews] {
  set_input_transition $clock_slew [get_ports $clock_sources]

  # Clock tree path, the earliest and the latest register
  dict for {clock pins} $sinks {
    set values {}
    foreach property {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      set arrivals {}
      foreach pin $pins {
        lappend arrivals [get_property $pin $property]
      }
      set pick [expr {[string match *min* $property] ? "min" : "max"}]
      set edge [expr {[string match *rise $property] ? "rise" : "fall"}]
      set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time $edge]]
      lappend values [format %.4f [expr {[tcl::mathfunc::$pick {*}$arrivals] - $edge_time}]]
    }
    puts $figures "insertion $clock $clock_slew [join $values]"
  }

  foreach data_slew [midpoints $data_slews] {
    set_input_transition $data_slew [get_ports $data_inputs]
    record_constraints constraint $clock_slew $data_slew
  }
  set_input_transition [lindex $data_slews 0] [get_ports $data_inputs]

  record_delays $clock_slew signoff
}

# Inputs against the load on the outputs, and clock-to-output off both sweeps
set last_slew [lindex $clock_slews end]
foreach load [list [lindex $loads 0] [lindex $loads end]] {
  load_outputs $load
  record_constraints outputs_at $load $last_slew [lindex $data_slews 0]
}
foreach load {4.32 17.28 69.12} {
  load_outputs $load
  record_delays $last_slew $load
}
apply_signoff_loads

# Reference drivers
# A lumped pin can't show the wire of a long port net, and the timer reads that wire one way behind
# an ideal edge and another behind a cell. The inputs' tables are anchored to the block driven by a
# weak and a strong buffer, on either side of the BUFx4 of the port budgets, at every input and clock.
foreach driver {BUFx2_ASAP7_75t_R BUFx12f_ASAP7_75t_R} {
  set_driving_cell -lib_cell $driver -pin Y -input_transition_rise 0 -input_transition_fall 0 \
    [get_ports [concat $clock_sources $data_inputs]]
  reload_ports
  record_constraints driver $driver
}
close $figures

puts "views: $mode mode at $corner, [llength $data_inputs] inputs, [llength $data_outputs] outputs,\
  [llength $constants] constant and [llength $unused] unused ports, $parasitics"
