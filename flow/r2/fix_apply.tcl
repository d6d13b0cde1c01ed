# Setup sizes and hold buffers of release 2.0 on its routed database, as flow/r2/fix.tcl listed them

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set reports_dir $design_dir/reports

read_db $design_dir/5_route.odb
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach lib $libs($process) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]

set sizes {}
proc fix_size {cell master} {
  lappend ::sizes $cell $master
}
source $design_dir/5_fix_sizes.tcl
set endpoints {}
proc fix_hold {pin hold setup} {
  lappend ::endpoints $pin
}
source $design_dir/5_fix_hold.tcl

# Router markers that the route stage left
# Their nets lose their wires with the ones changed here and are routed again.
set marker_nets {}
set marker_file $reports_dir/5_route_drc.rpt
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  foreach {match net_name} [regexp -all -inline {net:(\S+)} [read $handle]] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend marker_nets $net_name
    }
  }
  close $handle
}
set marker_nets [lsort -unique $marker_nets]
puts "fix_apply: [llength $marker_nets] nets on the route stage's markers: $marker_nets"

if {[llength $endpoints] == 0 && [llength $sizes] == 0 && [llength $marker_nets] == 0} {
  puts "fix_apply: no sizing, no hold endpoint and no marker, the routed database goes on as it is"
  write_db $design_dir/5_fix.odb
  exit
}

# Buffers
# Each buffer stands on its endpoint's cell and is legalized with every other cell locked. The net
# that fed the pin and the new one lose their wires and are routed again.
source flow/route_common.tcl
global_route -start_incremental

set touched $marker_nets
set new_names {}

# Cells at M1 markers
# Two output pins that meet across a cell edge can leave an M1 spacing marker that the router does not
# clear (the first route of this netlist: MAJIxp5 and NAND5xp2 at 96.0, 53.0 um, through 40 iterations
# and again after a reroute). The east cell at each M1 marker moves two sites east where its row is free,
# and every net on it is routed again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved_cells 0
if {[file exists $marker_file]} {
  set handle [open $marker_file]
  set marker_text [read $handle]
  close $handle
  foreach {match first_net second_net x1 y1 x2 y2 layer} [regexp -all -inline \
      {srcs: net:(\S+) net:(\S+)\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $marker_text] {
    if {$layer ne "M1"} {
      continue
    }
    set marker_x [expr {round(($x1 + $x2) / 2.0 * [$block getDefUnits])}]
    set marker_y [expr {round(($y1 + $y2) / 2.0 * [$block getDefUnits])}]
    set east ""
    foreach net_name [list $first_net $second_net] {
      foreach iterm [[$block findNet $net_name] getITerms] {
        set box [[$iterm getInst] getBBox]
        if {[$box xMin] <= $marker_x + $site_width && [$box xMax] >= $marker_x - $site_width
            && [$box yMin] <= $marker_y && [$box yMax] >= $marker_y
            && ($east eq "" || [$box xMin] > [[$east getBBox] xMin])} {
          set east [$iterm getInst]
        }
      }
    }
    if {$east eq ""} {
      continue
    }
    set box [$east getBBox]
    set new_x [expr {[$box xMin] + 2 * $site_width}]
    set free 1
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $east && [[$other getMaster] getType] ne "CORE_SPACER"
          && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]
          && [$other_box xMin] < $new_x + [$box getDX] && [$other_box xMax] > $new_x} {
        set free 0
        break
      }
    }
    if {!$free} {
      puts "fix_apply: no room east of [$east getName] at the M1 marker, it stays"
      continue
    }
    $east setLocation $new_x [$box yMin]
    foreach iterm [$east getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
    incr moved_cells
    puts "fix_apply: [$east getName] ([[$east getMaster] getName]) moved two sites east, off the M1 marker"
  }
}

# Sizes
# A cell that steps up is legalized like a new one, and every net on it is routed again.
foreach {cell_name master} $sizes {
  replace_cell $cell_name $master
  set inst [$block findInst $cell_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  dict set new_names $cell_name 1
}
puts "fix_apply: [expr {[llength $sizes] / 2}] cells stepped up in drive"

set index 0
foreach name $endpoints {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set buffer_name hold_fix_$index
  set net_name hold_fix_${index}_net
  # insert_buffer appends a number to the names it is given, so the new cell and net are read back
  # from the pin.
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $buffer_name -net_name $net_name \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set new_net [$iterm getNet]
  set buffer ""
  foreach driver [$new_net getITerms] {
    if {[$driver isOutputSignal]} {
      set buffer [$driver getInst]
    }
  }
  if {$new_net eq $old_net || $buffer eq "" || ![string match ${buffer_name}* [$buffer getName]]} {
    error "fix_apply: no new buffer in front of $name"
  }
  lappend touched [$old_net getName] [$new_net getName]
  dict set new_names [$buffer getName] 1
  puts "fix_apply: [$buffer getName] (HB1xp67_ASAP7_75t_R) in front of $name"
  incr index
}

remove_fillers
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

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set_thread_count $::env(THREADS)
set droute_start [clock seconds]
detailed_route -output_drc $reports_dir/5_fix_drc.rpt -droute_end_iter 40 -verbose 1
puts "fix_apply: detailed route took [expr {[clock seconds] - $droute_start}] s"
set violations [detailed_route_num_drvs]
puts "fix_apply: [expr {[llength $sizes] / 2}] cells stepped up, [llength $endpoints] hold buffers, $violations router violations"

# Wide clock wires, as in the spare stage
source flow/r2/wide_wire_scan.tcl
wide_wire_mend $block $reports_dir/5_fix_drc_again.rpt fix_apply
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "fix_apply: $violations router violations"
}

write_db $design_dir/5_fix.odb
