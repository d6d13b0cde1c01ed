# Spare cells of a layout against the spares stage's list, and against a change's list of used spares

source flow/spares_mix.tcl
source scripts/spares_used.tcl
set database $::env(DATABASE)
set list_file $::env(SPARES_LIST)
set reach_um $::env(SPARES_REACH_UM)

read_db $database
set block [ord::get_db_block]
set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}

# Expected cells, from the stage's report
set expected {}
set file [open $list_file]
while {[gets $file line] >= 0} {
  if {[llength $line] < 2} {
    continue
  }
  lassign $line name master
  if {![regexp {^spares_c[0-9]+_} $name]} {
    error "check-spares: unparsed line in $list_file: $line"
  }
  dict set expected $name $master
}
close $file
if {[dict size $expected] == 0} {
  error "check-spares: $list_file lists no spare"
}

# Used spares, from a metal-only stage's report
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used_file $::env(SPARES_USED)
  set used [read_spares_used $used_file check-spares]
  dict for {name entry} $used {
    if {![dict exists $expected $name]} {
      error "check-spares: $used_file lists $name, which $list_file does not"
    }
    if {[string match *_tie $name]} {
      error "check-spares: $used_file lists $name, which is its cluster's tie and not a spare"
    }
    set master [dict get $expected $name]
    if {[dict get $entry master] ne $master} {
      error "check-spares: $used_file gives $name as [dict get $entry master], $list_file as $master"
    }
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
      error "check-spares: no master $master in the database"
    }
    foreach pin [dict keys [dict get $entry pins]] {
      set mterm [$library_master findMTerm $pin]
      if {$mterm eq "NULL" || [$mterm getSigType] in {POWER GROUND}} {
        error "check-spares: $used_file lists $name/$pin, but $master has no such signal pin"
      }
    }
  }
}

# Mix of every cluster in the list
foreach name [dict keys $expected] {
  regexp {^(spares_c[0-9]+)_(.*)$} $name -> prefix kind
  dict lappend clusters $prefix $kind
}
set kinds {tie}
foreach {kind master count} $spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend kinds ${kind}_$index
  }
}
dict for {prefix found} $clusters {
  if {[lsort $found] ne [lsort $kinds]} {
    miss "$prefix lists [lsort $found], not the mix [lsort $kinds]"
  }
}

# Chains
# Every scan chain is traced from its output port back to its input port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
set chained {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    dict set chained [$inst getName] 1
    set next [$inst findITerm SI]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      break
    }
    set net [$next getNet]
  }
}
if {[dict size $chained] < 100} {
  error "check-spares: scan chains not traced ([dict size $chained] cells)"
}

# Each spare and tie
set core [$block getCoreArea]
set found 0
dict for {name master} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    miss "$name ($master) is not in the layout"
    continue
  }
  incr found
  regexp {^(spares_c[0-9]+)_(.*)$} $name -> prefix kind
  if {[[$inst getMaster] getName] ne $master} {
    miss "$name is [[$inst getMaster] getName], not $master"
  }
  if {![$inst isPlaced]} {
    miss "$name is not placed"
  } else {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
        || [$box yMax] > [$core yMax]} {
      miss "$name lies outside the core"
    }
  }
  set tie [$block findInst ${prefix}_tie]
  set tie_net ""
  if {$tie ne "NULL" && [[$tie findITerm L] getNet] ne "NULL"} {
    set tie_net [[$tie findITerm L] getNet]
  }

  # A used spare has exactly the listed pins connected, on the listed nets, and need not be dont_touch.
  if {[dict exists $used $name]} {
    set pins [dict get $used $name pins]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net_name ""
        set place "open"
      } elseif {$tie_net ne "" && [$net getName] eq [$tie_net getName]} {
        set net_name [$net getName]
        set place "on the tie net $net_name"
      } else {
        set net_name [$net getName]
        set place "on $net_name"
      }
      if {[dict exists $pins $pin]} {
        if {$net_name ne [dict get $pins $pin]} {
          miss "$name/$pin is $place, the list puts it on [dict get $pins $pin]"
        }
      } elseif {$net_name ne ""} {
        miss "$name/$pin is $place, the list leaves it open"
      }
    }
    continue
  }

  if {![$inst isDoNotTouch]} {
    miss "$name is not dont_touch"
  }
  if {[dict size $used] > 0 && $kind eq "tie" && $tie_net ne "" && ![$tie_net isDoNotTouch]} {
    miss "tie net [$tie_net getName] is not dont_touch"
  }
  if {[dict exists $chained $name]} {
    miss "$name is on a scan chain"
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        miss "$name/$pin is not tied"
      } elseif {$tie_net eq "" || [$net getName] ne [$tie_net getName]} {
        miss "$name/$pin is on [$net getName], not on ${prefix}_tie"
      }
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        miss "$name/$pin is on the clock net [$net getName]"
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set others 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set load_name [[$load getInst] getName]
        if {$kind ne "tie" || ![string match ${prefix}_* $load_name]} {
          incr others
          if {$kind eq "tie"} {
            miss "$name drives $load_name/[[$load getMTerm] getName] outside its cluster"
          }
        }
      }
      incr others [llength [$net getBTerms]]
      if {$kind ne "tie" && $others > 0} {
        miss "$name/$pin is not open: [$net getName] has $others other pins"
      }
    }
  }
}

# Clock nets
# A clock net is every net that a clock tree buffer or a clock port drives, so a spare flop wired to a
# leaf is found even where the net is not marked as a clock.
foreach net [$block getNets] {
  set driver [driver_of $net]
  set clocked [expr {[$net getSigType] eq "CLOCK"}]
  if {$driver ne "" && [string match clkbuf* [[$driver getInst] getName]]} {
    set clocked 1
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in {pix_clk hclk}} {
      set clocked 1
    }
  }
  if {!$clocked} {
    continue
  }
  foreach iterm [$net getITerms] {
    set owner [[$iterm getInst] getName]
    if {[regexp {^spares_c[0-9]+_} $owner] && ![dict exists $used $owner]} {
      miss "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on the clock net [$net getName]"
    }
  }
}

# Spares in the layout that the list lacks
foreach inst [$block getInsts] {
  if {[regexp {^spares_c[0-9]+_} [$inst getName]] && ![dict exists $expected [$inst getName]]} {
    miss "[$inst getName] is in the layout but not in the list"
  }
}

# Reach
# For each kind, the largest Manhattan distance from a register to the nearest placed free spare of
# that kind, between cell centres. A used spare flop counts as a register.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set registers {}
set spares_of {}
foreach inst [$block getInsts] {
  if {[regexp {^spares_c[0-9]+_} [$inst getName]] && ![dict exists $used [$inst getName]]} {
    if {[$inst isPlaced]} {
      regexp {^spares_c[0-9]+_(.*)$} [$inst getName] -> kind
      regexp {^(.*)_[0-9]+$} $kind -> kind
      dict lappend spares_of $kind [centre $inst]
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    lappend registers [list [$inst getName] {*}[centre $inst]]
  }
}
set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
set free [expr {[dict size $used] > 0 ? "free " : ""}]
puts [format "%-6s %8s %8s  %s" kind [expr {$free eq "" ? "spares" : "free"}] "reach um" "farthest register"]
set reach_kinds {tie}
foreach {kind master count} $spare_mix {
  lappend reach_kinds $kind
}
foreach kind $reach_kinds {
  if {![dict exists $spares_of $kind]} {
    miss "no placed ${free}spare of kind $kind"
    continue
  }
  set spares [dict get $spares_of $kind]
  set worst -1
  set worst_name ""
  foreach register $registers {
    lassign $register name x y
    set nearest ""
    foreach spare $spares {
      lassign $spare sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name $name
    }
  }
  puts [format "%-6s %8d %8.3f  %s" $kind [llength $spares] [ord::dbu_to_microns $worst] $worst_name]
  if {$worst > $reach} {
    miss "$worst_name is [format %.3f [ord::dbu_to_microns $worst]] um from the nearest $free$kind spare, over $reach_um um"
  }
}

# Share of the placed standard cells, fill, decap and taps aside
set placed 0
set placed_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  incr placed
  set placed_area [expr {$placed_area + $area}]
  if {[regexp {^spares_c[0-9]+_} [$inst getName]]} {
    incr spare_count
    set spare_area [expr {$spare_area + $area}]
  }
}
puts [format "check-spares: %d spares and ties of %d placed cells (%.2f%%), %.1f of %.1f um2 of cell area (%.2f%%)" \
  $spare_count $placed [expr {100.0 * $spare_count / $placed}] $spare_area $placed_area \
  [expr {100.0 * $spare_area / $placed_area}]]
if {[dict size $used] > 0} {
  set spare_total [llength [lsearch -all -inline -not [dict keys $expected] *_tie]]
  puts "check-spares: [dict size $used] spares used and [expr {$spare_total - [dict size $used]}] free, as $used_file lists"
}
puts "check-spares: [llength $registers] registers, $found of [dict size $expected] listed cells found, $misses misses"
if {$misses > 0} {
  puts "check-spares: FAIL"
  exit 1
}
puts "check-spares: PASS"
