# Spare cells on the routed database of release 2.0
# Clusters of spare gates, a spare scan flop and spare tie cells go into the white space with every
# existing cell locked. Each cluster's inputs hang on its own TIELO, and only those tie nets are routed.
# Fill, extraction and the GDS follow in flow/final.tcl.

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $design_dir/5_fix.odb

# Corners
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $libs($process) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $set_rc

set db [ord::get_db]
set block [ord::get_db_block]
source flow/spares_mix.tcl

# Tiles
# The core is cut into tiles of 52 rows (14.04 um) square. A tile with a register or with 100 logic
# cells gets a cluster at the centroid of its registers (or of its cells). Other tiles get one on a
# grid of twice the pitch, at the tile's centre, where rows are free there, for buffers on long nets.
set tile [expr {52 * 270}]
set busy_cells 100
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows [expr {int(ceil(double([$core dy]) / $tile))}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend blocked [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
proc blocked {x y} {
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

proc tile_of {x y} {
  set column [expr {($x - [$::core xMin]) / $::tile}]
  set row [expr {($y - [$::core yMin]) / $::tile}]
  return "$column,$row"
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]
      || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [tile_of $x $y]
  if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend registers($key) [list $x $y]
  }
  lappend cells($key) [list $x $y]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

set anchors {}
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    set x0 [expr {[$core xMin] + $column * $tile}]
    set y0 [expr {[$core yMin] + $row * $tile}]
    set centre_x [expr {min($x0 + $tile / 2, ([$core xMax] + $x0) / 2)}]
    set centre_y [expr {min($y0 + $tile / 2, ([$core yMax] + $y0) / 2)}]
    if {[info exists registers($key)]} {
      lappend anchors [list $key registers {*}[centroid $registers($key)]]
    } elseif {[info exists cells($key)] && [llength $cells($key)] >= $busy_cells} {
      lappend anchors [list $key cells {*}[centroid $cells($key)]]
    } elseif {$column % 2 == 0 && $row % 2 == 0 && ![blocked $centre_x $centre_y]} {
      lappend anchors [list $key grid $centre_x $centre_y]
    }
  }
}
puts "spares: [llength $anchors] clusters on $columns x $tile_rows tiles of [ord::dbu_to_microns $tile] um"

# Cells
# Names carry the cluster and the kind, as spares_c012_nand2_1, and the cluster's tie is spares_c012_tie.
source flow/route_common.tcl
global_route -start_incremental

set new_insts {}
set tie_nets {}
set cluster 0
foreach anchor $anchors {
  lassign $anchor key reason x y
  set prefix [format spares_c%03d $cluster]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  lappend new_insts $tie
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  $tie_net setSigType SIGNAL
  [$tie findITerm L] connect $tie_net
  lappend tie_nets $tie_net
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend new_insts $inst
    }
  }
  set cluster_of($prefix) [list $key $reason $x $y]
  incr cluster
}
puts "spares: [llength $new_insts] cells in $cluster clusters"

# Placement
# Fill goes first and comes back in flow/final.tcl. Every existing cell is locked around the
# legalization and set back to its own status after it.
remove_fillers
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_names $name] && [$inst isPlaced]} {
    set status($name) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists status($name)]} {
    $inst setPlacementStatus $status($name)
  }
}
check_placement -verbose
global_connect

# Every spare and tie is dont_touch, and so are the tie nets, so that no later repair sizes,
# buffers or removes them.
foreach inst $new_insts {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

set file [open $reports_dir/5_spares_cells.rpt w]
set worst_move 0
foreach inst $new_insts {
  regexp {^(spares_c[0-9]+)_} [$inst getName] -> prefix
  lassign $cluster_of($prefix) key reason anchor_x anchor_y
  lassign [$inst getLocation] x y
  set move [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
  set worst_move [expr {max($worst_move, $move)}]
  puts $file [format "%-26s %-22s %-6s %-9s %9.3f %9.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    $key $reason [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $move]]
}
close $file
puts "spares: largest distance from a cluster's anchor [format %.3f [ord::dbu_to_microns $worst_move]] um"

# Routing of the tie nets
# After the spares are placed, the router can find no access point on some pins whose nets the stage
# does not touch, and it stops with DRT-1231. A second detailed route in the same session after that
# error starts from a broken state, so the stage writes every pin that the router named to
# 5_spares_access.txt and stops, and make runs it once more: those pins' nets then lose their wires
# ahead of the one route and are routed with the tie nets.
set access_file $reports_dir/5_spares_access.txt
set access_pins {}
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)/(\w+)$} $line -> inst_name term_name]} {
      lappend access_pins [list $inst_name $term_name]
    } elseif {[string trim $line] ne ""} {
      error "spares: unparsed line in $access_file: $line"
    }
  }
  close $handle
}
set names {}
foreach net $tie_nets {
  lappend names [$net getName]
}
foreach pin $access_pins {
  lassign $pin inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
    error "spares: no net on $inst_name/$term_name"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend names [$net getName]
  puts "spares: [$net getName] on $inst_name/$term_name loses its wire"
}
global_route -end_incremental

# The error carries only its number, so the router's output is kept to name the pin. tee takes the
# command as a list and substitutes nothing in it.
set_thread_count $::env(THREADS)
set droute_start [clock seconds]
set route [list detailed_route -output_drc $reports_dir/5_spares_drc.rpt -droute_end_iter 40 -verbose 1]
if {[catch {tee -variable route_output $route} message]} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  if {[llength $pins] > 0} {
    set handle [open $access_file a]
    foreach {match pin_name} $pins {
      puts $handle $pin_name
    }
    close $handle
    error "spares: detailed route stopped, no access point at [expr {[llength $pins] / 2}] pins, written to $access_file"
  }
  error "spares: detailed route failed: $message"
}
puts "spares: detailed route took [expr {[clock seconds] - $droute_start}] s"
set violations [detailed_route_num_drvs]
puts "spares: $violations router violations"

# Wide clock wires
# The route can move wires of nets that the stage never named, so every net is judged, and the nets of a
# conflict are routed again together.
source flow/r2/wide_wire_scan.tcl
wide_wire_mend $block $reports_dir/5_spares_drc_again.rpt spares
set violations [detailed_route_num_drvs]

set file [open $reports_dir/5_spares_summary.rpt w]
puts $file "clusters $cluster"
puts $file "cells added [llength $new_insts]"
puts $file "tie nets [llength $tie_nets]"
puts $file "router violations $violations"
close $file

write_db $design_dir/5_eco.odb
