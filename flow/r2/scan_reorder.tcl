# Scan chain reorder by clock leaf, sourced by the clock tree stage once both trees are legalized

set reorder_start [clock milliseconds]
set reorder_mutation [expr {[info exists ::env(SCAN_REORDER_MUTATE)] ? $::env(SCAN_REORDER_MUTATE) : ""}]
if {$reorder_mutation ni {"" drop_flop swap_end cross_si}} {
  error "scan_reorder: unknown SCAN_REORDER_MUTATE '$reorder_mutation'"
}

proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Bus bits may be stored with escaped brackets
proc reorder_port {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan_reorder: no port $name"
}

# Source of a scan net, walked back through buffers: {flop inst buffers} or {port name buffers}
proc reorder_source {net} {
  set buffers {}
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [string map {\\ ""} [$bterm getName]] $buffers]
      }
    }
    set driver [reorder_driver $net]
    if {$driver eq "NULL"} {
      error "scan_reorder: net [$net getName] on a scan path has no driver"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $buffers]
    }
    if {![regexp {^(BUF|HB)} $master_name]} {
      error "scan_reorder: net [$net getName] on a scan path is driven by [$inst getName] ($master_name)"
    }
    if {[llength $buffers] >= 50} {
      error "scan_reorder: more than 50 buffers in a row in front of net [$net getName]"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: buffer [$inst getName] on a scan path has no input"
    }
  }
}

# Chain in shift order, from scan_out back to scan_in
# Returns the flops and, for each flop, the buffers between its predecessor and its SI.
proc reorder_trace {chain} {
  global reorder_owner
  set net [[reorder_port "scan_out\[$chain\]"] getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [reorder_driver $net]}]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne "scan_out_buffer_$chain"} {
    error "scan_reorder: scan_out\[$chain\] is not driven by scan_out_buffer_$chain"
  }
  set net [[[$driver getInst] findITerm A] getNet]
  if {$net eq "NULL"} {
    error "scan_reorder: scan_out_buffer_$chain has no input"
  }
  lassign [reorder_source $net] kind source buffers
  set flops {}
  set paths {}
  while {$kind eq "flop"} {
    set name [$source getName]
    if {[info exists reorder_owner($name)]} {
      error "scan_reorder: $name is reached twice, on chains $reorder_owner($name) and $chain"
    }
    set reorder_owner($name) $chain
    lappend flops $source
    set net [[$source findITerm SI] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: SI of $name is unconnected"
    }
    lassign [reorder_source $net] kind source buffers
    lappend paths $buffers
  }
  if {$source ne "scan_in\[$chain\]"} {
    error "scan_reorder: chain $chain traces back to port $source"
  }
  if {[llength $flops] == 0} {
    error "scan_reorder: chain $chain holds no flop"
  }
  list [lreverse $flops] [lreverse $paths]
}

# Clock root of a clock pin, traced back through buffers, inverters and clock gates
proc reorder_clock_root {net} {
  global reorder_root_of
  set key [$net getName]
  if {[info exists reorder_root_of($key)]} {
    return $reorder_root_of($key)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [reorder_driver $net]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set input ""
    if {[string match ICG* $master_name]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set input A
    }
    if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
      set root [reorder_clock_root [[$inst findITerm $input] getNet]]
    }
  }
  set reorder_root_of($key) $root
  return $root
}

# A synchronizer's first stage, by instance name or by the name of its output net
proc reorder_is_meta {inst} {
  if {[string match *meta_q* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[string match *meta_q* [$net getName]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"
            && [string match *meta_q* [[$output getNet] getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# Functional sinks of a flop output, through buffers, with the SI pins left out
proc reorder_functional {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set sinks {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        lappend sinks "port [$bterm getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master_name [[$load getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name] && $pin eq "SI"} {
          continue
        }
        if {[regexp {^(BUF|HB)} $master_name] && [[$load findITerm Y] getNet] ne "NULL"} {
          lappend next [[$load findITerm Y] getNet]
        } else {
          lappend sinks "[$load getName]/$pin"
        }
      }
    }
    set frontier $next
  }
  lsort $sinks
}

# Short open path from first to last over points {key x y}: nearest neighbour, then 2-opt with both
# ends held
proc reorder_path {points first last} {
  foreach point $points {
    lassign $point key x y
    set point_x($key) $x
    set point_y($key) $y
  }
  if {$first eq $last} {
    return [list $first]
  }
  set order [list $first]
  set left {}
  foreach point $points {
    set key [lindex $point 0]
    if {$key ne $first && $key ne $last} {
      lappend left $key
    }
  }
  set current $first
  while {[llength $left] > 0} {
    set best 0
    set best_distance Inf
    set index 0
    foreach key $left {
      set distance [expr {abs($point_x($key) - $point_x($current)) + abs($point_y($key) - $point_y($current))}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set current [lindex $left $best]
    lappend order $current
    set left [lreplace $left $best $best]
  }
  lappend order $last

  set count [llength $order]
  for {set sweep 0} {$sweep < 20} {incr sweep} {
    set improved 0
    for {set i 1} {$i < $count - 2} {incr i} {
      set a [lindex $order [expr {$i - 1}]]
      set b [lindex $order $i]
      for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
        set c [lindex $order $j]
        set d [lindex $order [expr {$j + 1}]]
        set old [expr {abs($point_x($a) - $point_x($b)) + abs($point_y($a) - $point_y($b))
          + abs($point_x($c) - $point_x($d)) + abs($point_y($c) - $point_y($d))}]
        set new [expr {abs($point_x($a) - $point_x($c)) + abs($point_y($a) - $point_y($c))
          + abs($point_x($b) - $point_x($d)) + abs($point_y($b) - $point_y($d))}]
        if {$new < $old} {
          set order [concat [lrange $order 0 [expr {$i - 1}]] [lreverse [lrange $order $i $j]] \
            [lrange $order [expr {$j + 1}] end]]
          set b [lindex $order $i]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $order
}

proc reorder_nearest {flops x y} {
  global reorder_x reorder_y
  set best ""
  set best_distance Inf
  foreach flop $flops {
    set distance [expr {abs($reorder_x($flop) - $x) + abs($reorder_y($flop) - $y)}]
    if {$distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

proc reorder_same_leaf {flops} {
  global reorder_leaf
  set same 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    if {$reorder_leaf($previous) eq $reorder_leaf($flop)} {
      incr same
    }
  }
  return $same
}

proc reorder_length {flops} {
  global reorder_x reorder_y
  set length 0
  foreach previous [lrange $flops 0 end-1] flop [lrange $flops 1 end] {
    incr length [expr {abs($reorder_x($flop) - $reorder_x($previous)) + abs($reorder_y($flop) - $reorder_y($previous))}]
  }
  ord::dbu_to_microns $length
}

# Trace
set reorder_chains {}
array unset reorder_owner
for {set chain 0} {$chain < 8} {incr chain} {
  lappend reorder_chains [reorder_trace $chain]
}
set reorder_unchained {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists reorder_owner([$inst getName])]} {
    lappend reorder_unchained [$inst getName]
  }
}
if {[llength $reorder_unchained] > 0} {
  error "scan_reorder: [llength $reorder_unchained] SDFH flops on no chain, first [lindex $reorder_unchained 0]"
}

# Leaf driver, clock root and place of every flop
# A flop whose clock net has no driving instance hangs on the port, so the net stands for its leaf.
array unset reorder_root_of
foreach chain_data $reorder_chains {
  foreach flop [lindex $chain_data 0] {
    set clock_net [[$flop findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      error "scan_reorder: CLK of [$flop getName] is unconnected"
    }
    set driver [reorder_driver $clock_net]
    set reorder_leaf($flop) [expr {$driver eq "NULL" ? [$clock_net getName] : [[$driver getInst] getName]}]
    set reorder_root($flop) [reorder_clock_root $clock_net]
    set box [$flop getBBox]
    set reorder_x($flop) [expr {([$box xMin] + [$box xMax]) / 2}]
    set reorder_y($flop) [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# New order of each chain
# Each leaf's flops go in one run, and the runs follow a short path over the middles of their
# flops from the first flop's leaf to the last flop's leaf. The leaf drivers of one tap stand
# together near the tap, so their own places would not tell the runs apart.
set reorder_plans {}
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $reorder_chains $chain 0]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set parts [dict create]
  foreach flop $flops {
    dict lappend parts $reorder_leaf($flop) $flop
  }

  # When both ends hang on the same leaf, that leaf is split into a run after the first flop and a
  # run before the last, each flop going to the nearer end.
  set first_part $reorder_leaf($first)
  set last_part $reorder_leaf($last)
  if {$first_part eq $last_part && [dict size $parts] > 1} {
    set shared [dict get $parts $first_part]
    dict unset parts $first_part
    set first_part "$reorder_leaf($first) (start)"
    set last_part "$reorder_leaf($last) (end)"
    dict set parts $first_part [list $first]
    dict set parts $last_part {}
    foreach flop $shared {
      if {$flop eq $first || $flop eq $last} {
        continue
      }
      set to_first [expr {abs($reorder_x($flop) - $reorder_x($first)) + abs($reorder_y($flop) - $reorder_y($first))}]
      set to_last [expr {abs($reorder_x($flop) - $reorder_x($last)) + abs($reorder_y($flop) - $reorder_y($last))}]
      dict lappend parts [expr {$to_first <= $to_last ? $first_part : $last_part}] $flop
    }
    dict lappend parts $last_part $last
  }

  set points {}
  dict for {part members} $parts {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x $reorder_x($flop)
      incr sum_y $reorder_y($flop)
    }
    set reorder_part_x($part) [expr {$sum_x / [llength $members]}]
    set reorder_part_y($part) [expr {$sum_y / [llength $members]}]
    lappend points [list $part $reorder_part_x($part) $reorder_part_y($part)]
  }
  set part_order [reorder_path $points $first_part $last_part]

  # Inside a run the path enters at the flop nearest the previous one and leaves at the flop nearest
  # the middle of the next run.
  set plan {}
  set part_count [llength $part_order]
  for {set index 0} {$index < $part_count} {incr index} {
    set part [lindex $part_order $index]
    set members [dict get $parts $part]
    if {$index == 0} {
      set entry $first
    } else {
      set previous [lindex $plan end]
      set candidates [expr {[llength $members] > 1 ? [lsearch -all -inline -not -exact $members $last] : $members}]
      set entry [reorder_nearest $candidates $reorder_x($previous) $reorder_y($previous)]
    }
    if {$index == $part_count - 1} {
      set leave $last
    } else {
      set next [lindex $part_order [expr {$index + 1}]]
      set others [expr {[llength $members] > 1 ? [lsearch -all -inline -not -exact $members $entry] : $members}]
      set leave [reorder_nearest $others $reorder_part_x($next) $reorder_part_y($next)]
    }
    set points {}
    foreach flop $members {
      lappend points [list $flop $reorder_x($flop) $reorder_y($flop)]
    }
    set plan [concat $plan [reorder_path $points $entry $leave]]
  }
  lappend reorder_plans $plan
  array unset reorder_part_x
  array unset reorder_part_y
}

# Broken plans for the self-test
switch -- $reorder_mutation {
  drop_flop {
    set plan [lindex $reorder_plans 3]
    set middle [expr {[llength $plan] / 2}]
    lset reorder_plans 3 [lreplace $plan $middle $middle]
    puts "scan_reorder: self-test drops [[lindex $plan $middle] getName] from chain 3"
  }
  swap_end {
    set plan [lindex $reorder_plans 3]
    lset reorder_plans 3 [concat [lrange $plan 0 end-2] [lindex $plan end] [lindex $plan end-1]]
    puts "scan_reorder: self-test swaps the last two flops of chain 3"
  }
}

# Plan checks
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $reorder_chains $chain 0]
  set plan [lindex $reorder_plans $chain]
  if {[llength $plan] != [llength $flops]} {
    error "scan_reorder: chain $chain plan has [llength $plan] flops for [llength $flops]"
  }
  if {[lsort [lmap flop $plan {$flop getName}]] ne [lsort [lmap flop $flops {$flop getName}]]} {
    error "scan_reorder: chain $chain plan does not hold the same flops"
  }
  if {[lindex $plan 0] ne [lindex $flops 0]} {
    error "scan_reorder: chain $chain plan starts on [[lindex $plan 0] getName], not [[lindex $flops 0] getName]"
  }
  if {[lindex $plan end] ne [lindex $flops end]} {
    error "scan_reorder: chain $chain plan ends on [[lindex $plan end] getName], not [[lindex $flops end] getName]"
  }
  if {[reorder_is_meta [lindex $plan end]]} {
    error "scan_reorder: chain $chain ends on synchronizer first stage [[lindex $plan end] getName]"
  }
  set roots [lsort -unique [lmap flop $plan {set reorder_root($flop)}]]
  set expected [expr {$chain == 0 ? "hclk" : "pix_clk"}]
  if {$roots ne $expected} {
    error "scan_reorder: chain $chain is clocked from [join $roots {, }], not $expected"
  }

  # Runs per leaf: one each, and two for a leaf that holds both ends
  array unset reorder_runs
  set previous ""
  foreach flop $plan {
    if {$reorder_leaf($flop) ne $previous} {
      incr reorder_runs($reorder_leaf($flop))
      set previous $reorder_leaf($flop)
    }
  }
  set end_leaf $reorder_leaf([lindex $plan end])
  foreach leaf [array names reorder_runs] {
    set allowed [expr {$leaf eq $end_leaf && $reorder_leaf([lindex $plan 0]) eq $end_leaf ? 2 : 1}]
    if {$reorder_runs($leaf) > $allowed} {
      error "scan_reorder: chain $chain visits leaf $leaf $reorder_runs($leaf) times"
    }
  }
  set reorder_groups($chain) [array size reorder_runs]
}

# Functional sinks of every flop before the rewiring
foreach chain_data $reorder_chains {
  foreach flop [lindex $chain_data 0] {
    set reorder_sinks($flop) [reorder_functional $flop]
  }
}

# Rewire
# A flop whose predecessor changes takes its SI straight from the new predecessor's QN net. The
# buffers that fed its old SI connection become candidates for removal.
set reorder_rewired 0
set reorder_candidates [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [lindex $reorder_chains $chain] flops paths
  set plan [lindex $reorder_plans $chain]
  set position 0
  foreach flop $flops {
    set reorder_old_previous($flop) [expr {$position == 0 ? "port" : [lindex $flops [expr {$position - 1}]]}]
    set reorder_old_path($flop) [lindex $paths $position]
    incr position
  }
  foreach previous [lrange $plan 0 end-1] flop [lrange $plan 1 end] {
    if {$reorder_old_previous($flop) eq $previous} {
      continue
    }
    set net [[$previous findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan_reorder: QN of [$previous getName] is unconnected"
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    foreach buffer $reorder_old_path($flop) {
      dict set reorder_candidates [$buffer getName] $buffer
    }
    incr reorder_rewired
  }
}

# Dead buffers
# Hold buffers can sit in a row, so removal repeats until no candidate is left without a load.
set reorder_removed 0
set removed_one 1
while {$removed_one} {
  set removed_one 0
  dict for {name buffer} $reorder_candidates {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        continue
      }
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    dict unset reorder_candidates $name
    incr reorder_removed
    set removed_one 1
  }
}

# Broken netlist for the self-test
if {$reorder_mutation eq "cross_si"} {
  set victim [lindex $reorder_plans 3 [expr {[llength [lindex $reorder_plans 3]] / 2}]]
  set donor [lindex $reorder_plans 5 [expr {[llength [lindex $reorder_plans 5]] / 2}]]
  set scan_input [$victim findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$donor findITerm QN] getNet]
  puts "scan_reorder: self-test moves SI of [$victim getName] to QN of [$donor getName]"
}

# Netlist checks
# The chains are traced again and must follow the plan, and every flop output must reach the same
# functional sinks as before.
array unset reorder_owner
set reorder_table {}
set reorder_total 0
set reorder_before 0
set reorder_after 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex [reorder_trace $chain] 0]
  set plan [lindex $reorder_plans $chain]
  if {[lmap flop $flops {$flop getName}] ne [lmap flop $plan {$flop getName}]} {
    error "scan_reorder: chain $chain does not follow its plan after the rewiring"
  }
  if {[reorder_is_meta [lindex $flops end]]} {
    error "scan_reorder: chain $chain ends on synchronizer first stage [[lindex $flops end] getName]"
  }
  foreach flop $flops {
    if {[reorder_functional $flop] ne $reorder_sinks($flop)} {
      error "scan_reorder: functional loads of [$flop getName] changed"
    }
  }
  set old [lindex $reorder_chains $chain 0]
  set before [reorder_same_leaf $old]
  set after [reorder_same_leaf $flops]
  incr reorder_total [llength $flops]
  incr reorder_before $before
  incr reorder_after $after
  lappend reorder_table [format "%5d  %-7s %6d %7d %8d %8d %10.0f %10.0f" $chain $reorder_root([lindex $flops 0]) \
    [llength $flops] $reorder_groups($chain) $before $after [reorder_length $old] [reorder_length $flops]]
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![info exists reorder_owner([$inst getName])]} {
    incr unchained
  }
}
if {$unchained > 0} {
  error "scan_reorder: $unchained SDFH flops left on no chain"
}

# Report
puts [format "%5s  %-7s %6s %7s %8s %8s %10s %10s" chain clock flops leaves before after "um before" "um after"]
puts [join $reorder_table \n]
puts "scan_reorder: $reorder_total flops on 8 chains, $reorder_after of [expr {$reorder_total - 8}] shift steps on\
  one leaf ($reorder_before before), $reorder_rewired SI pins rewired, $reorder_removed dead buffers removed,\
  [format %.1f [expr {([clock milliseconds] - $reorder_start) / 1000.0}]] s"
