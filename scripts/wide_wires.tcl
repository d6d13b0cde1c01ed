# Wide clock wires and the rerouted wires that meet them, on the database in memory

# Routing shapes wider than their layer's default, of every net with a non-default rule, as
# {net layer xMin yMin xMax yMax}
proc wide_wire_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        set box [$shape cget -shape]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$box isVia]} {
          continue
        }
        if {min([$box getDX], [$box getDY]) <= [$layer getWidth]} {
          continue
        }
        lappend shapes [list [$net getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Wires of the named nets that overlap a wide shape of another net, or come nearer to it than the
# layer's spacing, as {net other layer gap}
proc wide_wire_conflicts {block names} {
  set wide [wide_wire_shapes $block]
  set conflicts {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set layer [$shape cget -layer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set box [$shape cget -shape]
        foreach item $wide {
          lassign $item other other_layer x0 y0 x1 y1
          if {$other eq $name || [$other_layer getName] ne [$layer getName]} {
            continue
          }
          set gap_x [expr {max($x0 - [$box xMax], [$box xMin] - $x1, 0)}]
          set gap_y [expr {max($y0 - [$box yMax], [$box yMin] - $y1, 0)}]
          set gap [expr {max($gap_x, $gap_y)}]
          set overlap [expr {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1}]
          if {$overlap || $gap < [$layer getSpacing]} {
            lappend conflicts [list $name $other [$layer getName] [expr {$overlap ? -1 : $gap}]]
          }
        }
      }
    }
  }
  return [lsort -unique $conflicts]
}
