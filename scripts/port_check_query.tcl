# Port isolation query of the port checks, with the buffer rule. The flow's own port pass sources
# scripts/port_query.tcl, which the released layouts were built with and which stays as it was.

# Point of the standard-cell rows nearest to (x, y), as {row x y}
# The east pins face the frame memories, and the rows there stop at memory B, 54.7 um short of the
# pins, so a cell "at the pin" is measured from this point and not from the pin itself.
proc port_row_point {block x y} {
  set best ""
  set best_distance ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set row_y [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($x - $row_x) + abs($y - $row_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $row $row_x $row_y]
      set best_distance $distance
    }
  }
  return $best
}

proc port_box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A master is a buffer when its Liberty cell has one input and one output whose function is that input
# (the BUFx and HB families of ASAP7). An inverter, a gate or a register is not, nor is a master that
# no Liberty file read so far holds.
proc port_buffer_master {name} {
  set cells [get_lib_cells -quiet */$name]
  expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}
}

# One record per port that misses isolation, as a dict: port, direction, net, reasons, driver, loads,
# masters (cell pin to master name), distance, offset, hpwl and pins (lengths in um, Manhattan).
# On release 1.2 the port buffers of flow/ports.tcl sit 0.2 to 0.7 um from the row point after
# legalisation, and the hold buffers in front of the bus inputs up to 9.3 um. A reach of 10 um passes
# both, leaves room to legalise new buffers among locked cells, and adds at most about 1.7 fF of wire.
# With buffers set, an output's driver and an input's loads must also be buffers, which needs Liberty
# read first.
proc port_isolation_misses {{reach 10.0} {buffers 0}} {
  if {$buffers && [llength [get_libs -quiet *]] == 0} {
    error "port query: no Liberty read, so no cell can be judged a buffer"
  }
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set misses {}
  set checked 0
  puts [format "%-14s %-6s %4s %9s %9s %9s  %-22s %s" port dir pins "pin-cell" "row-cell" hpwl status cells]
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [list [$bterm getName] $bterm]
  }
  foreach pair [lsort -dictionary -index 0 $ports] {
    lassign $pair port bterm
    set net [$bterm getNet]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set direction [expr {[$bterm getIoType] eq "OUTPUT" ? "output" : "input"}]
    lassign [port_box_centre [$bterm getBBox]] pin_x pin_y
    lassign [port_row_point $block $pin_x $pin_y] row row_x row_y

    # Cells on the port net
    set driver ""
    set loads {}
    set masters {}
    set unbuffered 0
    set x_min $pin_x
    set x_max $pin_x
    set y_min $pin_y
    set y_max $pin_y
    set distance 0
    set offset 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      dict set masters $name $master
      if {$direction eq "output" && [$iterm isOutputSignal]} {
        set driver $name
      } else {
        lappend loads $name
      }
      if {$buffers && ($direction eq "input" || [$iterm isOutputSignal]) && ![port_buffer_master $master]} {
        incr unbuffered
      }
      lassign [port_box_centre [$iterm getBBox]] x y
      set x_min [expr {min($x_min, $x)}]
      set x_max [expr {max($x_max, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set y_max [expr {max($y_max, $y)}]

      # The driver of an output, or the farthest load of an input
      if {$direction eq "output" && ![$iterm isOutputSignal]} {
        continue
      }
      lassign [port_box_centre [$inst getBBox]] cell_x cell_y
      set distance [expr {max($distance, abs($cell_x - $pin_x) + abs($cell_y - $pin_y))}]
      set offset [expr {max($offset, abs($cell_x - $row_x) + abs($cell_y - $row_y))}]
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    set hpwl [expr {($x_max - $x_min + $y_max - $y_min) / $dbu}]
    set distance [expr {$distance / $dbu}]
    set offset [expr {$offset / $dbu}]

    # The clock ports feed the roots of the designed trees, which the ECO keeps, and an input that no
    # logic reads has no first cell. Both are listed and not judged.
    if {[$net getSigType] eq "CLOCK" || ($direction eq "input" && [llength $loads] == 0)} {
      set kind [expr {[$net getSigType] eq "CLOCK" ? "clock root" : "no load"}]
      puts [format "%-14s %-6s %4d %9.2f %9.2f %9.2f  %-22s %s" $port $direction $pins $distance $offset $hpwl \
        "not judged, $kind" [port_cells $loads $masters]]
      continue
    }
    incr checked
    set reasons {}
    if {$direction eq "output" && $driver eq ""} {
      lappend reasons undriven
    } elseif {$pins > 1} {
      lappend reasons shared
    }
    if {($driver ne "" || [llength $loads] > 0) && $offset > $reach} {
      lappend reasons far
    }
    if {$unbuffered > 0} {
      lappend reasons "not a buffer"
    }
    set status [expr {[llength $reasons] ? "MISS [join $reasons ,]" : "ok"}]
    puts [format "%-14s %-6s %4d %9.2f %9.2f %9.2f  %-22s %s" $port $direction $pins $distance $offset $hpwl \
      $status [port_cells [concat $driver $loads] $masters]]
    if {[llength $reasons]} {
      lappend misses [dict create port $port direction $direction net [$net getName] reasons $reasons \
        driver $driver loads $loads masters $masters distance $distance offset $offset hpwl $hpwl pins $pins]
    }
  }
  set rule "cells within [format %.1f $reach] um of the rows' point nearest the pin"
  if {$buffers} {
    append rule ", each a buffer by its Liberty function"
  }
  puts "port query: $checked signal ports checked, [llength $misses] misses, $rule"
  return $misses
}

# Cell pins with their masters, as "u_x/A (BUFx2_ASAP7_75t_R) ..."
proc port_cells {names masters} {
  set cells {}
  foreach name $names {
    lappend cells "$name ([dict get $masters $name])"
  }
  join $cells
}
