# pix_clk insertion delay, skew and clock slew at one corner and mode

source $::env(TECH_TCL)
set corner $::env(CORNER)
set database $::env(DATABASE)
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80.0}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set clock_slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] ? $::env(CLOCK_SLEW_LIMIT_PS) : 60.0}]

read_db $database
foreach lib $libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extracted wires when there are any, else the placement estimate with clock wires on M5
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $set_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Sinks
# A sink's arrival is the mean of its early and late arrival, which takes the 5% derates out
# again. Clock gate pins are listed and held to the insertion limit, but left out of the skew,
# because each of them sits one gated branch ahead of its own flops by design.
proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

set clock [get_clocks pix_clk]
set untimed {}
set unreached_macros 0
set clones [dict create]
set flops {}
set gates {}
set macros {}
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref]} {
    set pin [get_pins -of_objects $cell -filter "name == clk"]
    set kind macros
  } elseif {[string match ICG* $ref]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set kind gates
    # A memory gate's clone drives its memory alone and is balanced to the memory pin, so it stays out
    # of the spread that shift steps see.
    if {[regexp {_tap(\d+)_(\d+)_\d+$} [get_full_name $cell] -> column row]
        && ![string match *.u_gate.u_icg_tap* [get_full_name $cell]]} {
      set output [get_pins -of_objects $cell -filter "name == GCLK"]
      set output_arrival [arrival $output]
      if {$output_arrival eq ""} {
        lappend untimed [get_full_name $output]
      } else {
        dict lappend clones "$column,$row" $output_arrival
      }
    }
  } elseif {[regexp {^(SDF|DFF)} $ref]} {
    set pin [get_pins -of_objects $cell -filter "name == CLK"]
    set kind flops
  } else {
    continue
  }
  if {[llength $pin] != 1} {
    continue
  }
  # A spare flop's clock pin is tied and carries no clock.
  set pin_clocks [get_property $pin clocks]
  if {[llength $pin_clocks] == 0 || [lsearch -exact [get_full_name $pin_clocks] pix_clk] < 0} {
    if {$kind eq "macros"} {
      incr unreached_macros
    }
    continue
  }
  # A sink that the mode leaves without an arrival is listed and fails the report.
  set pin_arrival [arrival $pin]
  if {$pin_arrival eq ""} {
    lappend untimed [get_full_name $pin]
    continue
  }
  lappend $kind [list $pin_arrival [get_full_name $pin]]
}
# In shift, test_mode holds every memory's chip enable low, and the timer then carries no clock through a
# memory gate of release 2.0 even with its test enable high, so the memory clock pins are judged in func
# alone and listed as unreached here.
if {[llength $flops] == 0 || ([llength $macros] == 0 && $mode ne "shift") || ($unreached_macros > 0 && $mode ne "shift")} {
  puts "clock-report: $corner $mode found [llength $flops] flops and [llength $macros] macros on pix_clk"
  exit 1
}

set leaves [lsort -real -index 0 [concat $flops $macros]]
set gates [lsort -real -index 0 $gates]
lassign [lindex $leaves 0] earliest earliest_pin
lassign [lindex $leaves end] latest latest_pin
set insertion $latest
set insertion_pin $latest_pin
if {[llength $gates] > 0 && [lindex $gates end 0] > $insertion} {
  lassign [lindex $gates end] insertion insertion_pin
}
set skew [expr {$latest - $earliest}]

# Clock slew
# Every pin on a clock net, buffers and gates included, and the register and memory clock pins among
# them. The SDC sets no clock-path transition, so the clock pins are held to the specification's
# 60 ps at TT, and the other corners are listed.
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set tree_slew {0.0 ""}
set sink_slew {0.0 ""}
set macro_slew {0.0 ""}
set tree_pins 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      continue
    }
    set slew [pin_slew $pin]
    incr tree_pins
    if {$slew > [lindex $tree_slew 0]} {
      set tree_slew [list $slew $name]
    }
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      if {$slew > [lindex $macro_slew 0]} {
        set macro_slew [list $slew $name]
      }
    } elseif {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    if {$slew > [lindex $sink_slew 0]} {
      set sink_slew [list $slew $name]
    }
  }
}
if {$tree_pins == 0} {
  puts "clock-report: $corner $mode found no pin on a clock net"
  exit 1
}

# Report
set lines {}
lappend lines "pix_clk at $corner in $mode, $parasitics, [file tail $database]"
lappend lines "sinks: [llength $flops] flops, [llength $macros] macros, [llength $gates] clock gates"
if {$unreached_macros > 0} {
  lappend lines "memory clock pins without pix_clk in the timer in $mode: $unreached_macros, not judged here"
}
lappend lines [format "insertion %.1f ps at %s (limit %.0f)" $insertion $insertion_pin $insertion_limit]
lappend lines [format "skew %.1f ps, %.1f to %.1f ps, %s to %s (limit %.0f)" \
  $skew $earliest $latest $earliest_pin $latest_pin $skew_limit]
lappend lines "latest sinks:"
foreach item [lrange [lreverse $leaves] 0 4] {
  lappend lines [format "  %7.1f %s" {*}$item]
}
lappend lines "earliest sinks:"
foreach item [lrange $leaves 0 4] {
  lappend lines [format "  %7.1f %s" {*}$item]
}
lappend lines "macros:"
foreach item [lsort -real -index 0 $macros] {
  lappend lines [format "  %7.1f %s" {*}$item]
}
if {[llength $gates] > 0} {
  lappend lines [format "clock gates: %.1f to %.1f ps" [lindex $gates 0 0] [lindex $gates end 0]]
}

# Gate clones by tap
# The spread of the clones' output arrivals at one tap is what a shift step between two gated words
# sees as skew, so it is listed tap by tap.
set spreads {}
dict for {tap arrivals} $clones {
  if {[llength $arrivals] < 2} continue
  set arrivals [lsort -real $arrivals]
  lappend spreads [list [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $tap [llength $arrivals]]
}
if {[llength $spreads] > 0} {
  set spreads [lsort -real -decreasing -index 0 $spreads]
  set total [::tcl::mathop::+ {*}[lmap item $spreads {lindex $item 0}]]
  lappend lines [format "gate clone spread at a tap: worst %.1f ps, mean %.1f ps over %d taps with two clones or more" \
    [lindex $spreads 0 0] [expr {$total / [llength $spreads]}] [llength $spreads]]
  foreach item [lrange $spreads 0 4] {
    lassign $item spread tap count
    lappend lines [format "  %7.1f ps over %d clones at tap %s" $spread $count [string map {, _} $tap]]
  }
}

lappend lines [format "clock slew: worst %.1f ps over %d clock net pins at %s" [lindex $tree_slew 0] $tree_pins \
  [lindex $tree_slew 1]]
lappend lines [format "clock pin slew: worst %.1f ps at %s, memories %.1f ps at %s" \
  [lindex $sink_slew 0] [lindex $sink_slew 1] [lindex $macro_slew 0] [lindex $macro_slew 1]]

set failed 0
if {[llength $untimed] > 0} {
  lappend lines "FAIL [llength $untimed] clock sinks without an arrival in $mode, first [lrange $untimed 0 4]"
  set failed 1
}
if {$corner eq "TT" && [lindex $sink_slew 0] > $clock_slew_limit} {
  lappend lines [format "FAIL clock pin slew %.1f ps over %.0f ps at %s in %s (%s)" [lindex $sink_slew 0] \
    $clock_slew_limit $corner $mode [lindex $sink_slew 1]]
  set failed 1
}
if {$insertion > $insertion_limit} {
  lappend lines [format "FAIL insertion %.1f ps over %.0f ps at %s" $insertion $insertion_limit $corner]
  set failed 1
}
if {$skew > $skew_limit} {
  lappend lines [format "FAIL skew %.1f ps over %.0f ps at %s" $skew $skew_limit $corner]
  set failed 1
}
if {!$failed} {
  lappend lines "PASS at $corner in $mode"
}

set text [join $lines "\n"]
puts $text
if {$report ne ""} {
  set file [open $report w]
  puts $file $text
  close $file
}
exit $failed
