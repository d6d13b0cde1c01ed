# Floorplan and scan check of the placed mce (run with openroad -exit)

set design_dir $::env(DESIGN_DIR)
set misses {}

proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS $text"
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# The placed database, or a later one named by DATABASE (the ECO's final database)
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
  set stages {}
} else {
  set database $design_dir/4_place.odb
  set stages {2_floorplan 3_scan 4_place}
}
foreach stage $stages {
  if {![file exists $design_dir/$stage.odb]} {
    puts "MISS no $design_dir/$stage.odb"
    exit 1
  }
}
if {![file exists $database]} {
  puts "MISS no $database"
  exit 1
}

read_db $database
set block [ord::get_db_block]

# Selftest mutations on the loaded copy
if {[info exists ::env(CHECK_MUTATE)]} {
  foreach mutation $::env(CHECK_MUTATE) {
    switch -- $mutation {
      mirror_macro {
        set inst [$block findInst u_filter.u_frame_a.u_ram]
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
      }
      move_pin {
        set die [$block getDieArea]
        place_pin -pin_name in_valid -layer M5 -pin_size {0.024 0.084} -force_to_die_boundary \
          -location [list [ord::dbu_to_microns [expr {[$die xMax] / 2}]] [ord::dbu_to_microns [$die yMax]]]
      }
      default {
        error "unknown mutation $mutation"
      }
    }
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set margin_west [expr {[$core xMin] - [$die xMin]}]
set margin_east [expr {[$die xMax] - [$core xMax]}]
set margin_south [expr {[$core yMin] - [$die yMin]}]
set margin_north [expr {[$die yMax] - [$core yMax]}]
puts "die [microns [$die dx]] x [microns [$die dy]] um, core [microns [$core dx]] x [microns [$core dy]] um"
if {abs($die_ratio - 1.5) > 0.001} {
  miss "die ratio [format %.4f $die_ratio] is not 3:2"
}
if {abs($core_ratio - 1.5) > 0.001} {
  miss "core ratio [format %.4f $core_ratio] is not 3:2"
}
if {$margin_west != $margin_east || $margin_south != $margin_north
    || abs(double($margin_west) / $margin_south - 1.5) > 0.001} {
  miss "core margins [microns $margin_west] [microns $margin_east] [microns $margin_south] [microns $margin_north] are not 3:2"
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts "utilization after placement [format %.1f [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]%"

# Macros
set site_width 54
set row_height 270
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  break
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Edge of a macro outline that holds its signal pins
proc pin_edge {inst} {
  set box [$inst getBBox]
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set x0 [$pin_box xMin]
    set y0 [$pin_box yMin]
    set x1 [$pin_box xMax]
    set y1 [$pin_box yMax]
    if {$x0 == [$box xMin]} {
      lappend edges west
    } elseif {$x1 == [$box xMax]} {
      lappend edges east
    } elseif {$y0 == [$box yMin]} {
      lappend edges south
    } elseif {$y1 == [$box yMax]} {
      lappend edges north
    } else {
      lappend edges inside
    }
  }
  set edges [lsort -unique $edges]
  return [expr {[llength $edges] == 1 ? $edges : "mixed"}]
}

set hist {}
set tables {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set edge [pin_edge $inst]
  if {![$inst isFixed]} {
    miss "$name is not fixed"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
    miss "$name is off the placement grid"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    miss "$name has no halo"
    continue
  }
  if {[$halo xMin] < 1000 || [$halo yMin] < 1000 || [$halo xMax] < 1000 || [$halo yMax] < 1000} {
    miss "$name halo under 1 um"
  }
  switch -regexp -- $name {
    {u_frame_[ab]} {
      if {$orient ne "R0" || $edge ne "west"} {
        miss "$name is $orient with pins $edge, expected R0 with pins west"
      }
      if {[$box yMin] - [$core yMin] >= $row_height} {
        miss "$name is not on the south core edge"
      }
    }
    {u_hist} {
      if {[$box getDY] < [$box getDX] || $edge ni {east west}} {
        miss "$name is $orient with pins $edge, expected upright with pins east or west"
      }
      lappend hist $inst
    }
    {u_line|u_table} {
      if {$orient ne "R0"} {
        miss "$name is $orient, expected R0"
      }
      if {[regexp {u_lane(\d)} $name -> lane]} {
        lappend tables [list $lane [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    default {
      miss "$name is not a known macro"
    }
  }
}

# Memory A flush with the east core edge, B beside it across a channel of a few microns
set frame_a [$block findInst u_filter.u_frame_a.u_ram]
set frame_b [$block findInst u_filter.u_frame_b.u_ram]
if {$frame_a eq "NULL" || $frame_b eq "NULL"} {
  miss "frame memories not found"
} else {
  if {[$core xMax] - [[$frame_a getBBox] xMax] >= $site_width} {
    miss "frame memory A is not flush with the east core edge"
  }
  set channel [expr {[[$frame_a getBBox] xMin] - [[$frame_b getBBox] xMax]}]
  if {$channel < 2000 || $channel > 8000} {
    miss "channel between frame memories is [microns $channel] um, expected 2 to 8"
  }

  # Nothing east of B but memory A
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      continue
    }
    if {[[$inst getBBox] xMax] > [[$frame_b getBBox] xMax]} {
      miss "[$inst getName] stands east of frame memory B"
    }
  }
}

# Every macro pin on its layer's tracks
foreach inst $macros {
  set off 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set grid [$block findTrackGrid $layer]
      if {$grid eq "NULL"} {
        miss "no tracks on [$layer getName]"
        continue
      }
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set center [expr {([$rect yMin] + [$rect yMax]) / 2}]
        set tracks [$grid getGridY]
      } else {
        set center [expr {([$rect xMin] + [$rect xMax]) / 2}]
        set tracks [$grid getGridX]
      }
      if {[lsearch -exact -integer -sorted $tracks $center] < 0} {
        incr off
        set off_layer [$layer getName]
      }
    }
  }
  if {$off > 0} {
    miss "[$inst getName] has $off pins off the $off_layer tracks"
  }
}

# Histogram macros face a partner across a shared channel, in the southwest
foreach inst $hist {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set partner 0
  foreach other $hist {
    set other_box [$other getBBox]
    if {$edge eq "east" && [pin_edge $other] eq "west" && [$other_box yMin] == [$box yMin]
        && [$other_box xMin] > [$box xMax] && [$other_box xMin] - [$box xMax] < 10000} {
      set partner 1
    }
    if {$edge eq "west" && [pin_edge $other] eq "east" && [$other_box yMin] == [$box yMin]
        && [$box xMin] > [$other_box xMax] && [$box xMin] - [$other_box xMax] < 10000} {
      set partner 1
    }
  }
  if {!$partner} {
    miss "[$inst getName] has no face-to-face partner"
  }
  if {[$box yMax] > [$core yMin] + [$core dy] / 2} {
    miss "[$inst getName] is not in the south half"
  }
}

# Lane 0 tables above lane 1 tables
set sum(0) 0.0
set sum(1) 0.0
set count(0) 0
set count(1) 0
foreach table $tables {
  lassign $table lane center
  set sum($lane) [expr {$sum($lane) + $center}]
  incr count($lane)
}
if {$count(0) == 0 || $count(0) != $count(1) || $sum(0) / $count(0) <= $sum(1) / $count(1)} {
  miss "lane 0 tables ($count(0)) are not a column above the lane 1 tables ($count(1))"
}

# Keep-outs: only taps and buffers may stand in a macro halo, which is the room left for hold buffers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[$master getType] eq "CORE_WELLTAP" || [regexp {^(BUF|HB)} $master_name]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [$macro getHalo]
    if {$halo eq "NULL"} {
      continue
    }
    set outline [$macro getBBox]
    if {[$box xMax] > [$outline xMin] - [$halo xMin] && [$box xMin] < [$outline xMax] + [$halo xMax]
        && [$box yMax] > [$outline yMin] - [$halo yMin] && [$box yMin] < [$outline yMax] + [$halo yMax]} {
      miss "[$inst getName] ($master_name) inside the halo of [$macro getName]"
    }
  }
}

# Pins by interface and edge
proc port_group {name} {
  switch -regexp -- $name {
    {^(in_valid|in_ready|in_data|in_sof|in_eol)} {return pixel_in}
    {^(out_valid|out_ready|out_data|out_sof|out_eol)} {return pixel_out}
    {^(pix_clk|pix_rst_n)$} {return pixel_clock}
    {^(hclk|hresetn|hsel|haddr|htrans|hwrite|hsize|hwdata|hready|hreadyout|hrdata|hresp)} {return ahb}
    {^(scan_en|test_mode|scan_in|scan_out)} {return test}
    {^(VDD|VSS)$} {return supply}
  }
  return unknown
}

set die_width [$die dx]
set die_height [$die dy]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set group [port_group $name]
  set layers {}
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
      lappend boxes $box
    }
  }
  set layers [lsort -unique $layers]
  if {$group eq "supply"} {
    if {$layers ne "M9"} {
      miss "supply pin $name on $layers, expected M9 only"
    }
    continue
  }
  if {[llength $boxes] != 1} {
    miss "$name has [llength $boxes] pin shapes"
    continue
  }
  set box [lindex $boxes 0]
  set level [[$box getTechLayer] getRoutingLevel]
  if {$level < 1 || $level > 7} {
    miss "$name on $layers, outside M1 to M7"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge inside
  }
  set middle [expr {$y > $die_height / 4 && $y < $die_height * 3 / 4}]
  switch -- $group {
    pixel_in {set good [expr {$edge eq "west" && $middle}]}
    pixel_out {set good [expr {$edge eq "east" && $middle}]}
    pixel_clock {set good [expr {$edge in {south west} && $x < 20000 && $y < 20000}]}
    ahb {set good [expr {$edge eq "north" && $x < $die_width / 2}]}
    test {set good [expr {$edge eq "south"}]}
    default {set good 0}
  }
  if {!$good} {
    miss "$name ($group) is on the $edge edge at [microns $x] [microns $y]"
  }
}

# Routing layers
if {[$block getMaxRoutingLayer] > 7} {
  miss "signal routing allowed up to layer [$block getMaxRoutingLayer]"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  set high 0
  while {!$high && [$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
        set high 1
        break
      }
    }
  }
  if {$high} {
    miss "signal net [$net getName] routed above M7"
  }
}

# Scan chains
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc through_buffers {net} {
  set master_name ""
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc is_meta {inst} {
  if {[string match *meta_q* [$inst getName]]} {
    return 1
  }
  set nets [list [[$inst findITerm QN] getNet]]
  set net [lindex $nets 0]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  foreach net $nets {
    if {$net ne "NULL" && [string match *meta_q* [$net getName]]} {
      return 1
    }
  }
  return 0
}

# Scan inputs and the output port reached from a net through buffers and inverters
proc chain_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $loads $ports]
}

proc find_port {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $candidate]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  return NULL
}

# Spare flops stay off the chains with every input tied, which make check-spares judges.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^spares_c[0-9]+_} [$inst getName]]} {
    if {[string match SDFH* $master_name]} {
      incr spare_flops
    }
    continue
  }
  if {[string match SDFH* $master_name]} {
    incr scan_flops
    set root [through_buffers [[$inst findITerm SE] getNet]]
    if {$root ne "scan_en"} {
      miss "[$inst getName] SE is driven from '$root', not scan_en"
    }
  } elseif {[regexp {^(DFF|SDF)} $master_name]} {
    miss "[$inst getName] is a $master_name, not a scan flop"
  }
}

set stitched 0
set pixel_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [find_port "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    miss "no port scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ends {}
  while {1} {
    lassign [chain_loads $net] loads ends
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      miss "chain $chain forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    set last [lindex $loads 0]
    incr length
    if {$length > $scan_flops} {
      miss "chain $chain loops"
      break
    }
    set root [through_buffers [[$last findITerm CLK] getNet]]
    if {($chain == 0 && $root ne "hclk") || ($chain > 0 && $root ne "pix_clk")} {
      miss "chain $chain holds [$last getName] clocked from '$root'"
    }
    set net [[$last findITerm QN] getNet]
  }
  set expected [string map {[ \\[ ] \\]} "scan_out\[$chain\]"]
  if {"scan_out\[$chain\]" ni $ends && $expected ni $ends} {
    miss "chain $chain reaches '$ends', not scan_out\[$chain\]"
  }
  if {$last ne "" && [is_meta $last]} {
    miss "chain $chain ends on synchronizer first stage [$last getName]"
  }
  puts "chain $chain: $length flops"
  incr stitched $length
  if {$chain > 0} {
    lappend pixel_lengths $length
  }
}
if {$stitched != $scan_flops} {
  miss "chains hold $stitched of $scan_flops scan flops"
}
if {$spare_flops > 0} {
  puts "spare flops off the chains: $spare_flops"
}
if {[llength $pixel_lengths] == 7} {
  set sorted [lsort -integer $pixel_lengths]
  if {[lindex $sorted end] - [lindex $sorted 0] > 1} {
    miss "pixel chains differ by more than one flop: $pixel_lengths"
  }
}

if {[llength $misses] > 0} {
  puts "check_floorplan: [llength $misses] misses"
  exit 1
}
puts "check_floorplan: pass"
exit 0
