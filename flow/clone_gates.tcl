# Clock gate cloning ahead of clock_tree_synthesis

# A gate that clocks a whole pipeline needs several buffer levels behind it, and the balanced tree
# then pads every other sink to that depth. Each gate with more than clone_gate_limit sinks is split
# into clones of the same master on the same CLK, ENA and SE nets, one per compact group of sinks.
# Logic is unchanged because every clone sees the same enable.
if {![info exists clone_gate_limit]} {
  set clone_gate_limit 48
}

set block [ord::get_db_block]

# Split a list of {x y iterm} into the given number of parts by recursive bisection across the
# longer side, with part sizes kept in proportion.
proc clone_gates_bisect {sinks parts} {
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set low_parts [expr {$parts / 2}]
  set cut [expr {([llength $sinks] * $low_parts + $parts / 2) / $parts}]
  return [concat \
    [clone_gates_bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [clone_gates_bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Gates to split
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  if {[llength [$gated_net getBTerms]] > 0} {
    error "clone_gates: [$gated_net getName] reaches a port"
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {[llength $sinks] > $clone_gate_limit} {
    lappend gates [list $inst $gated_net $sinks]
  }
}

# Clones
# The original gate and net keep the first group, clone k and net <net>_k take group k.
set clone_count 0
foreach item $gates {
  lassign $item gate gated_net sinks
  set master [$gate getMaster]
  set parts [expr {([llength $sinks] + $clone_gate_limit - 1) / $clone_gate_limit}]
  set groups [clone_gates_bisect $sinks $parts]
  set sizes {}

  for {set k 0} {$k < $parts} {incr k} {
    set group [lindex $groups $k]
    if {$k == 0} {
      set inst $gate
      set net $gated_net
    } else {
      set inst_name "[$gate getName]_clone$k"
      set net_name "[$gated_net getName]_$k"
      if {[$block findInst $inst_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        error "clone_gates: $inst_name or $net_name exists already"
      }
      set inst [odb::dbInst_create $block $master $inst_name]
      foreach pin {CLK ENA SE} {
        set shared_net [[$gate findITerm $pin] getNet]
        if {$shared_net ne "NULL"} {
          [$inst findITerm $pin] connect $shared_net
        }
      }
      set net [odb::dbNet_create $block $net_name]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      incr clone_count
    }

    # Gate at the centroid of its group
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 0]
      incr sum_y [lindex $sink 1]
    }
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend sizes [llength $group]
  }
  puts "clone_gates: [$gate getName] [llength $sinks] sinks in $parts groups of\
    [tcl::mathfunc::min {*}$sizes] to [tcl::mathfunc::max {*}$sizes]"
}
puts "clone_gates: [llength $gates] gates over $clone_gate_limit sinks, $clone_count clones added"
global_connect

# Enable nets
# An enable now reaches every clone of its gate across a whole unit (over 900 ps of slew at SS on
# the lane pipeline gate), and the later timing repair does not fix slew, so the nets are repaired
# here before the tree is built.
estimate_parasitics -placement
repair_design
detailed_placement
