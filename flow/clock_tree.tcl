# Designed pix_clk tree of mce, sourced by cts.tcl
#
# The tree is built as a structure rather than left to the tool's clustering. A root buffer sits at
# the port, a trunk runs to the centre of the logic west of the memory wall, and three buffered H
# levels fan out from there to a grid of taps (4, 16, then 64). At every tap each clock gate gets a
# clone of its own for the flops of that tap, and the ungated flops and the macros hang on leaf
# buffers there. A tap with many drivers gets further buffers beside it at the same level. Every
# flop is then the same number of stages from the port.

set block [ord::get_db_block]
set db [ord::get_db]

if {![info exists tree_columns]} {
  set tree_columns 8
}
if {![info exists tree_rows]} {
  set tree_rows 8
}
# At most 20 flops a leaf driver: with 24, several ICGx5 clones (the strongest gate) read up to
# 73.5 ps at their flops' clock pins at SS on global route wires, over the 68 ps that keeps them
# under the 60 ps limit at TT once extracted (see the clock leaf slew pass in groute.tcl).
if {![info exists leaf_limit]} {
  set leaf_limit 20
}

proc tree_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [tree_center [$iterm getInst]]
  }
  list $x $y
}

proc tree_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[string match ICG* $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF)} $name]} {
    return flop
  }
  return other
}

# Sinks of the port net
# Every sink is {x y iterm owner}, where owner is the clock gate that it sits behind, or "" for
# an ungated flop, or the macro's own name.
set port_bterm [$block findBTerm pix_clk]
set port_net [$port_bterm getNet]
set sinks {}
set gates {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  switch -- [tree_kind $inst] {
    flop {
      lappend sinks [concat [tree_pin_center $iterm] [list $iterm ""]]
    }
    macro {
      lappend sinks [concat [tree_pin_center $iterm] [list $iterm [$inst getName]]]
    }
    gate {
      if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} {
        error "clock_tree: pix_clk reaches [$inst getName] on [[$iterm getMTerm] getName]"
      }
      lappend gates $inst
      set gated_net [[$inst findITerm GCLK] getNet]
      if {$gated_net eq "NULL"} {
        continue
      }
      if {[llength [$gated_net getBTerms]] > 0} {
        error "clock_tree: [$gated_net getName] reaches a port"
      }
      foreach load [$gated_net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set kind [tree_kind [$load getInst]]
        if {$kind ni {flop macro}} {
          error "clock_tree: gate [$inst getName] drives [[$load getInst] getName], a $kind"
        }
        lappend sinks [concat [tree_pin_center $load] [list $load [$inst getName]]]
      }
    }
    default {
      error "clock_tree: pix_clk reaches [$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
puts "clock_tree: [llength $sinks] sinks, [llength $gates] clock gates"

# Tap grid over the flops
# The macros are left out of the span, so that no tap lands on the memory wall.
set flop_sinks {}
foreach sink $sinks {
  if {[tree_kind [[lindex $sink 2] getInst]] eq "flop"} {
    lappend flop_sinks $sink
  }
}
set xs [lmap sink $flop_sinks {lindex $sink 0}]
set ys [lmap sink $flop_sinks {lindex $sink 1}]
set region_x0 [tcl::mathfunc::min {*}$xs]
set region_x1 [tcl::mathfunc::max {*}$xs]
set region_y0 [tcl::mathfunc::min {*}$ys]
set region_y1 [tcl::mathfunc::max {*}$ys]
set region_width [expr {double($region_x1 - $region_x0)}]
set region_height [expr {double($region_y1 - $region_y0)}]
set center_x [expr {round($region_x0 + $region_width / 2)}]
set center_y [expr {round($region_y0 + $region_height / 2)}]
puts "clock_tree: sinks span [ord::dbu_to_microns [expr {round($region_width)}]] x\
  [ord::dbu_to_microns [expr {round($region_height)}]] um, centre at\
  [ord::dbu_to_microns $center_x] [ord::dbu_to_microns $center_y]"

proc tree_buffer {name master x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set master_obj [$inst getMaster]
  $inst setLocation [expr {$x - [$master_obj getWidth] / 2}] [expr {$y - [$master_obj getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Root buffer at the port, trunk to the centre
set trunk_net [odb::dbNet_create $block pix_clk_trunk]
$trunk_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set core [$block getCoreArea]
set pin_box [[lindex [$port_bterm getBPins] 0] getBBox]
set port_buffer [odb::dbInst_create $block [$db findMaster BUFx24_ASAP7_75t_L] clkbuf_port_pix_clk]
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk_net
$port_buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [$core yMin]
$port_buffer setPlacementStatus PLACED

# H levels
# Level k buffers sit at the centres of a 2^k x 2^k split of the region, so that each one drives
# an H of equal arms to its four children.
set level_masters {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set root [tree_buffer clkbuf_h0 [lindex $level_masters 0] $center_x $center_y $trunk_net]
set level [list [list $root $center_x $center_y]]
set step_x [expr {$region_width / 2}]
set step_y [expr {$region_height / 2}]
set depth 0
while {[expr {1 << (2 * ($depth + 1))}] <= $tree_columns * $tree_rows} {
  incr depth
  set step_x [expr {$step_x / 2}]
  set step_y [expr {$step_y / 2}]
  set next {}
  set index 0
  foreach parent $level {
    lassign $parent parent_inst x y
    set parent_net [[$parent_inst findITerm Y] getNet]
    foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
      set child_x [expr {round($x + $dx * $step_x)}]
      set child_y [expr {round($y + $dy * $step_y)}]
      set child [tree_buffer clkbuf_h${depth}_$index [lindex $level_masters $depth] $child_x $child_y $parent_net]
      lappend next [list $child $child_x $child_y]
      incr index
    }
  }
  set level $next
}
if {[llength $level] != $tree_columns * $tree_rows} {
  error "clock_tree: [llength $level] taps for a $tree_columns x $tree_rows grid"
}
puts "clock_tree: $depth H levels below the root, [llength $level] taps"

# Sinks by tap
proc tap_index {x y} {
  global region_x0 region_y0 region_width region_height tree_columns tree_rows
  set column [expr {max(0, min($tree_columns - 1, int(($x - $region_x0) / $region_width * $tree_columns)))}]
  set row [expr {max(0, min($tree_rows - 1, int(($y - $region_y0) / $region_height * $tree_rows)))}]
  list $column $row
}
foreach tap $level {
  lassign $tap inst x y
  lassign [tap_index $x $y] column row
  set tap_of($column,$row) $tap
}
foreach sink $sinks {
  lassign $sink x y iterm owner
  lassign [tap_index $x $y] column row
  lappend tap_sinks($column,$row,$owner) $sink
}

# Split a list of sinks into the given number of compact parts by recursive bisection
proc tree_bisect {sinks parts} {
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
    [tree_bisect [lrange $sorted 0 [expr {$cut - 1}]] $low_parts] \
    [tree_bisect [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Small groups
# A gate whose flops straddle a tap boundary leaves a few of them at the next tap, and a clone with
# one to five flops runs 8 to 12 ps ahead of the full clones beside it, more than the weakest gate
# can take back. Such a group joins the same gate's group at a neighbouring tap instead.
if {![info exists small_group]} {
  set small_group 6
}
set merged 0
foreach key [lsort [array names tap_sinks]] {
  if {![info exists tap_sinks($key)] || [llength $tap_sinks($key)] >= $small_group} {
    continue
  }
  lassign [split $key ,] column row owner
  set owner_inst [expr {$owner eq "" ? "NULL" : [$block findInst $owner]}]
  if {$owner_inst ne "NULL" && [tree_kind $owner_inst] eq "macro"} {
    continue
  }
  set group $tap_sinks($key)
  set group_x [expr {[tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 0}]]] / [llength $group]}]
  set group_y [expr {[tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[lmap sink $group {lindex $sink 1}]]] / [llength $group]}]
  set best ""
  set best_distance Inf
  foreach {dc dr} {-1 -1 0 -1 1 -1 -1 0 1 0 -1 1 0 1 1 1} {
    set other "[expr {$column + $dc}],[expr {$row + $dr}],$owner"
    if {![info exists tap_sinks($other)] || ![info exists tap_of([expr {$column + $dc}],[expr {$row + $dr}])]} {
      continue
    }
    lassign $tap_of([expr {$column + $dc}],[expr {$row + $dr}]) other_inst other_x other_y
    set distance [expr {abs($other_x - $group_x) + abs($other_y - $group_y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    set tap_sinks($best) [concat $tap_sinks($best) $group]
    unset tap_sinks($key)
    incr merged
  }
}
puts "clock_tree: $merged groups under $small_group sinks joined a neighbouring tap"

# Leaf drivers by tap
# A gate clone copies the gate's enable and test enable. Each group of sinks is split into
# compact parts of at most leaf_limit sinks, one driver each.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set macro_master [$db findMaster BUFx4_ASAP7_75t_L]
foreach key [lsort [array names tap_sinks]] {
  lassign [split $key ,] column row owner
  set group $tap_sinks($key)
  set parts [expr {([llength $group] + $leaf_limit - 1) / $leaf_limit}]
  foreach part [tree_bisect $group $parts] {
    set part_x [expr {[tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[lmap sink $part {lindex $sink 0}]]] / [llength $part]}]
    set part_y [expr {[tcl::mathfunc::round [::tcl::mathop::+ 0 {*}[lmap sink $part {lindex $sink 1}]]] / [llength $part]}]
    lappend tap_parts($column,$row) [list $part_x $part_y $part $owner]
  }
}

# Tap buffers
# One tap buffer driving thirty clones spread its arrivals over 16 to 20 ps at FF on the extracted
# tap net, more than any clone's own delay differs. A tap with more than tap_fanout drivers gets
# further buffers at the same level, fed from the same H arm, each serving the drivers on one side
# of the tap. Each buffer and its drivers are placed together, halfway between the tap and the
# middle of their sinks, so that every tap net stays a few microns long.
if {![info exists tap_fanout]} {
  set tap_fanout 8
}
set leaf_drivers {}
set driver_index 0
set extra_taps 0
foreach key [lsort [array names tap_parts]] {
  lassign [split $key ,] column row
  lassign $tap_of($column,$row) tap_inst tap_x tap_y
  set feed_net [[$tap_inst findITerm A] getNet]
  set entries {}
  set macro_entries {}
  foreach entry $tap_parts($key) {
    set part [lindex $entry 2]
    if {[llength $part] == 1 && [tree_kind [[lindex $part 0 2] getInst]] eq "macro"} {
      lappend macro_entries $entry
    } else {
      lappend entries $entry
    }
  }
  set buffers [expr {max(1, ([llength $entries] + $tap_fanout - 1) / $tap_fanout)}]
  set clusters [tree_bisect $entries $buffers]
  # Macro buffers stay on the tap's own buffer, since they stand at their macros.
  lset clusters 0 [concat [lindex $clusters 0] $macro_entries]
  set cluster_index 0
  foreach cluster $clusters {
    if {$cluster_index == 0} {
      set cluster_inst $tap_inst
    } else {
      set cluster_inst [tree_buffer "[$tap_inst getName]_$cluster_index" [[$tap_inst getMaster] getName] $tap_x $tap_y $feed_net]
      incr extra_taps
    }
    set cluster_net [[$cluster_inst findITerm Y] getNet]
    if {$buffers == 1} {
      set cluster_x $tap_x
      set cluster_y $tap_y
    } else {
      set placed [lrange $cluster 0 [expr {[llength $cluster] - [expr {$cluster_index == 0 ? [llength $macro_entries] : 0}] - 1}]]
      set cluster_x [expr {round(($tap_x + [::tcl::mathop::+ 0 {*}[lmap entry $placed {lindex $entry 0}]] / double([llength $placed])) / 2)}]
      set cluster_y [expr {round(($tap_y + [::tcl::mathop::+ 0 {*}[lmap entry $placed {lindex $entry 1}]] / double([llength $placed])) / 2)}]
    }
    set master_obj [$cluster_inst getMaster]
    $cluster_inst setLocation [expr {$cluster_x - [$master_obj getWidth] / 2}] [expr {$cluster_y - [$master_obj getHeight] / 2}]
    $cluster_inst setPlacementStatus PLACED
    incr cluster_index

    foreach entry $cluster {
      lassign $entry part_x part_y part owner
      set gate [expr {$owner eq "" ? "NULL" : [$block findInst $owner]}]
      if {$gate ne "NULL" && [tree_kind $gate] eq "gate"} {
        set name "[$gate getName]_tap${column}_${row}_$driver_index"
        set driver [odb::dbInst_create $block $gate_master $name]
        foreach pin {ENA SE} {
          set shared_net [[$gate findITerm $pin] getNet]
          if {$shared_net ne "NULL"} {
            [$driver findITerm $pin] connect $shared_net
          }
        }
        [$driver findITerm CLK] connect $cluster_net
        set output [$driver findITerm GCLK]
      } else {
        set master [expr {$owner eq "" ? $leaf_master : $macro_master}]
        set driver [odb::dbInst_create $block $master "clkbuf_leaf_${column}_${row}_$driver_index"]
        [$driver findITerm A] connect $cluster_net
        set output [$driver findITerm Y]
      }
      set net [odb::dbNet_create $block "[$driver getName]_net"]
      $net setSigType CLOCK
      $output connect $net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
      # A macro's buffer stands in front of its clock pin instead, since the frame memories' pins lie
      # up to 40 um east of their tap.
      set master_obj [$driver getMaster]
      set x $cluster_x
      set y $cluster_y
      if {[llength $part] == 1 && [tree_kind [[lindex $part 0 2] getInst]] eq "macro"} {
        lassign [lindex $part 0] x y
        set x [expr {$x - 3000}]
      }
      $driver setLocation [expr {$x - [$master_obj getWidth] / 2}] [expr {$y - [$master_obj getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend leaf_drivers $driver
      incr driver_index
    }
  }
}
puts "clock_tree: $extra_taps tap buffers added beside their taps, at most $tap_fanout drivers on a tap net"
puts "clock_tree: [llength $leaf_drivers] leaf drivers"

# Taps over empty ground are dropped
set unused 0
foreach tap $level {
  set inst [lindex $tap 0]
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr unused
  }
}
puts "clock_tree: $unused taps without sinks dropped"

# The original gates and their nets are left without sinks
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  if {$gated_net ne "NULL" && [llength [$gated_net getITerms]] == 0} {
    odb::dbNet_destroy $gated_net
  }
}
global_connect
