# Every routed net against the wide clock wires, on the database in memory
# An incremental detailed route can move wires of nets that the stage never named, and on release 2.0's
# second layout the spare stage's route left one of them (net20191) shorted to the 0.12 um M5 wire of
# clkbuf_h1_0_net, where wide_wire_conflicts, which looks at the named nets alone, saw nothing. This
# scan judges the wires of every net by the same rule.

source scripts/wide_wires.tcl

# Conflicts as {net other layer gap}, gap -1 for an overlap
proc wide_wire_scan {block} {
  set tile [expr {2 * [$block getDefUnits]}]

  # Wide shapes by layer and 2 um tile, each padded by its layer's spacing
  set buckets [dict create]
  set wide_count 0
  foreach item [wide_wire_shapes $block] {
    lassign $item other layer x0 y0 x1 y1
    set pad [$layer getSpacing]
    set layer_name [$layer getName]
    for {set tile_x [expr {($x0 - $pad) / $tile}]} {$tile_x <= ($x1 + $pad) / $tile} {incr tile_x} {
      for {set tile_y [expr {($y0 - $pad) / $tile}]} {$tile_y <= ($y1 + $pad) / $tile} {incr tile_y} {
        dict lappend buckets $layer_name,$tile_x,$tile_y [list $other $x0 $y0 $x1 $y1]
      }
    }
    incr wide_count
  }
  if {$wide_count == 0} {
    error "wide_wire_scan: no wide clock wire found, so nothing can be judged"
  }

  set conflicts {}
  set net_count 0
  set shape_count 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    incr net_count
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        incr shape_count
        set box [$shape cget -shape]
        set layer_name [$layer getName]
        set spacing [$layer getSpacing]
        set box_x0 [$box xMin]
        set box_y0 [$box yMin]
        set box_x1 [$box xMax]
        set box_y1 [$box yMax]
        for {set tile_x [expr {$box_x0 / $tile}]} {$tile_x <= $box_x1 / $tile} {incr tile_x} {
          for {set tile_y [expr {$box_y0 / $tile}]} {$tile_y <= $box_y1 / $tile} {incr tile_y} {
            if {![dict exists $buckets $layer_name,$tile_x,$tile_y]} {
              continue
            }
            foreach item [dict get $buckets $layer_name,$tile_x,$tile_y] {
              lassign $item other x0 y0 x1 y1
              if {$other eq $name} {
                continue
              }
              set gap [expr {max($x0 - $box_x1, $box_x0 - $x1, $y0 - $box_y1, $box_y0 - $y1, 0)}]
              set overlap [expr {$x0 < $box_x1 && $box_x0 < $x1 && $y0 < $box_y1 && $box_y0 < $y1}]
              if {$overlap || $gap < $spacing} {
                lappend conflicts [list $name $other $layer_name [expr {$overlap ? -1 : $gap}]]
              }
            }
          }
        }
      }
    }
  }
  set conflicts [lsort -unique $conflicts]
  puts "wide_wire_scan: $net_count routed nets, $shape_count shapes against $wide_count wide clock shapes,\
    [llength $conflicts] conflicts"
  return $conflicts
}

# Each conflict's net and the clock net that it meets lose their wires and are routed again, up to three
# rounds, with the scan after each route. A conflict left after that stops the stage.
proc wide_wire_mend {block report label} {
  set conflicts [wide_wire_scan $block]
  set round 0
  while {[llength $conflicts] > 0 && $round < 3} {
    incr round
    set again {}
    foreach conflict $conflicts {
      lappend again [lindex $conflict 0] [lindex $conflict 1]
    }
    set again [lsort -unique $again]
    global_route -start_incremental
    foreach name $again {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter 40 -verbose 1
    set conflicts [wide_wire_scan $block]
    puts "$label: round $round routed $again again, [detailed_route_num_drvs] router violations,\
      [llength $conflicts] conflicts with wide clock wires left"
  }
  if {[llength $conflicts] > 0} {
    error "$label: nets still meet wide clock wires: $conflicts"
  }
}
