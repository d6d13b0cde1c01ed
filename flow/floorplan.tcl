# Floorplan of mce

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)

# Technology and netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $design_dir/1_synth.v
link_design mce

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc to_dbu {microns} {
  global dbu
  expr {round($microns * $dbu)}
}

# Netlist area by kind
set macro_area 0.0
set flop_area 0.0
set logic_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[string match DFFHQN* [$master getName]]} {
    set flop_area [expr {$flop_area + $area}]
    incr flop_count
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}

# Scan swap factor
set scan_factor [expr {[master_area [$db findMaster SDFHx1_ASAP7_75t_R]] \
  / [master_area [$db findMaster DFFHQNx1_ASAP7_75t_R]]}]
set cell_area [expr {$logic_area + $flop_area * $scan_factor}]

# Core size at the target utilization
set utilization 0.53
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [$db findMaster TAPCELL_ASAP7_75t_R]
set tap_area [master_area $tap_master]
set tap_distance 25.0

# Core height steps in lcm(row, 2 sites), so a 3:2 core lands on both grids.
set a $row_height
set b [expr {2 * $site_width}]
while {$b != 0} {
  set t [expr {$a % $b}]
  set a $b
  set b $t
}
set height_step [expr {$row_height * 2 * $site_width / $a}]
set width_step [expr {$height_step * 3 / 2}]

set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_target [expr {($cell_area + $macro_area + $tap_estimate) / $utilization}]
  set steps [expr {int(ceil(sqrt($core_target * $dbu * $dbu / double($width_step * $height_step))))}]
  set rows [expr {$steps * $height_step / $row_height}]
  set taps_per_row [expr {ceil($steps * $width_step / double($dbu) / $tap_distance) + 2}]
  set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]
}
set target_steps $steps

# The frame memories stand upright against the east edge, so the core must hold one memory length.
# That outline is larger than the 53% one, and it sets the core. The 53% outline is reported for the record.
set frame_master [$db findMaster fakeram7_2048x39]
set frame_steps [expr {int(ceil(double([$frame_master getHeight]) / $height_step))}]
set steps [expr {max($target_steps, $frame_steps)}]
set core_width [expr {$steps * $width_step}]
set core_height [expr {$steps * $height_step}]
set rows [expr {$core_height / $row_height}]
set taps_per_row [expr {ceil($core_width / double($dbu) / $tap_distance) + 2}]
set tap_estimate [expr {$rows * $taps_per_row * $tap_area}]

# Margins keep the core ratio, so the die is 3:2 as well
set margin_y [expr {16 * $row_height}]
set margin_x [expr {$margin_y * 3 / 2}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts "floorplan: logic cells [format %.1f $logic_area] um2, $flop_count flops [format %.1f $flop_area] um2"
puts "floorplan: scan factor SDFHx1/DFFHQNx1 = [format %.4f $scan_factor], cells after scan [format %.1f $cell_area] um2"
puts "floorplan: [llength $macros] macros [format %.1f $macro_area] um2, taps about [format %.1f $tap_estimate] um2"
puts "floorplan: core [format %.3f [expr {$core_width / double($dbu)}]] x [format %.3f [expr {$core_height / double($dbu)}]] um\
  at [format %.1f [expr {100.0 * ($cell_area + $macro_area + $tap_estimate) * $dbu * $dbu / ($core_width * $core_height)}]]%"
puts "floorplan: margins [format %.3f [expr {$margin_x / double($dbu)}]] x [format %.3f [expr {$margin_y / double($dbu)}]] um,\
  die [format %.3f [expr {$die_width / double($dbu)}]] x [format %.3f [expr {$die_height / double($dbu)}]] um"

set target_core_width [expr {$target_steps * $width_step}]
set target_core_height [expr {$target_steps * $height_step}]
set target_die_area [expr {($target_core_width + 2 * $margin_x) * ($target_core_height + 2 * $margin_y) / double($dbu) / $dbu}]
puts "floorplan: the 53% outline is core [format %.3f [expr {$target_core_width / double($dbu)}]] x\
  [format %.3f [expr {$target_core_height / double($dbu)}]] um, die area [format %.1f $target_die_area] um2"
puts "floorplan: the frame memory outline is core [format %.3f [expr {$core_width / double($dbu)}]] x\
  [format %.3f [expr {$core_height / double($dbu)}]] um, die area\
  [format %.1f [expr {$die_width * double($die_height) / $dbu / $dbu}]] um2"

initialize_floorplan \
  -die_area [list 0 0 [expr {$die_width / double($dbu)}] [expr {$die_height / double($dbu)}]] \
  -core_area [list [expr {$margin_x / double($dbu)}] [expr {$margin_y / double($dbu)}] \
    [expr {($margin_x + $core_width) / double($dbu)}] [expr {($margin_y + $core_height) / double($dbu)}]] \
  -site asap7sc7p5t

# Routing tracks
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
set_routing_layers -signal M2-M7 -clock M2-M7

# Macro halo
# Each input pin of a macro should find about five hold buffers (BUFx2) in front of
# its pin edge. The strip along the edge plus its two corners must hold them at 70%.
set buffer_area [master_area [$db findMaster BUFx2_ASAP7_75t_R]]
set halo 0.0
foreach master_name {fakeram7_2048x39 fakeram7_256x32 fakeram7_64x28} {
  set master [$db findMaster $master_name]
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk"} {
      incr inputs
    }
  }
  set edge [expr {[$master getHeight] / double($dbu)}]
  set room [expr {5 * $inputs * $buffer_area / 0.7}]
  set width [expr {(-$edge + sqrt($edge * $edge + 8 * $room)) / 4}]
  puts "floorplan: $master_name $inputs inputs on a [format %.2f $edge] um edge need a halo of [format %.2f $width] um"
  set halo [expr {max($halo, $width)}]
}
set halo [expr {int(ceil($halo * $dbu / $row_height)) * $row_height}]
puts "floorplan: macro halo [format %.3f [expr {$halo / double($dbu)}]] um on every side"

# Macro lookup by name
proc macro_by_name {pattern} {
  global macros
  set found {}
  foreach inst $macros {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]

proc snap_x {x} {
  global site_width core_x
  expr {$core_x + int(floor(double($x - $core_x) / $site_width)) * $site_width}
}

proc snap_y {y} {
  global row_height core_y
  expr {$core_y + int(floor(double($y - $core_y) / $row_height)) * $row_height}
}

# Upright macros have their 24 nm M4 pins on a 48 nm pitch, so their origin must sit on the M4
# track grid as well as on a row: a multiple of 2.16 um from the die origin. Off that grid every
# pin lies between two tracks and the router leaves hundreds of markers at the pin edge.
set pin_step [to_dbu 2.16]

proc snap_pin_y {y} {
  global pin_step core_y
  expr {$core_y + int(floor(double($y - $core_y) / $pin_step)) * $pin_step}
}

# Location is the lower-left corner of the placed outline.
proc place_fixed {inst x y orient} {
  global halo
  $inst setOrient $orient
  if {$orient in {R0 MY MX R180}} {
    $inst setLocation [snap_x $x] [snap_pin_y $y]
  } else {
    $inst setLocation [snap_x $x] [snap_y $y]
  }
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}

proc outline {inst orient} {
  set master [$inst getMaster]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list [$master getHeight] [$master getWidth]]
  }
  return [list [$master getWidth] [$master getHeight]]
}

# Frame memories upright against the east edge, side by side in R0
# Memory A is the outer one, and its pins escape through the channel to B: an M4 stub, a via
# stack and M6 westward over B. The rows end at B, so nothing is placed in the channel.
set channel [to_dbu 5.4]
set frame_a [macro_by_name {u_frame_a[./\\]+u_ram$}]
set frame_b [macro_by_name {u_frame_b[./\\]+u_ram$}]
lassign [outline $frame_a R0] frame_width frame_height
if {$frame_height > $core_top - $core_y} {
  error "floorplan: core lower than the frame memory"
}
place_fixed $frame_a [expr {$core_right - $frame_width}] $core_y R0
set frame_a_x [[$frame_a getBBox] xMin]
place_fixed $frame_b [expr {$frame_a_x - $channel - $frame_width}] $core_y R0
set frame_b_x [[$frame_b getBBox] xMin]

foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set sites [expr {($frame_b_x - $row_x) / $spacing}]
  if {$sites >= [$row getSiteCount]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient $direction $sites $spacing
}

# Small memories in one column west of B, pins west
# The strip between the column and B holds the filter, the upsampler's frame memory side and the
# output registers. From the south: the line buffers beside B's read data, then lane 1 and lane 0
# tables around the height of the output pins.
set small_master [$db findMaster fakeram7_64x28]
set small_width [$small_master getWidth]
set small_height [$small_master getHeight]
set small_x [expr {$frame_b_x - $halo - [to_dbu 30.0] - $halo - $small_width}]
set small_pitch [expr {int(ceil(double($small_height + 2 * $halo + [to_dbu 4.32]) / $pin_step)) * $pin_step}]
set small_y [expr {$core_y + [to_dbu 12.96]}]
set column {}
for {set line 0} {$line < 3} {incr line} {
  lappend column "u_upsample\[./\\\\\]+g_line\\D*${line}\\D*u_line\[./\\\\\]+u_ram\$"
}
set table_count 0
foreach inst $macros {
  if {[regexp {u_lane\d\D+g_table} [$inst getName]]} {
    incr table_count
  }
}
set classes [expr {$table_count / 2}]
foreach lane {1 0} {
  for {set class 0} {$class < $classes} {incr class} {
    lappend column "u_lane${lane}\[./\\\\\]+g_table\\D*${class}\\D*u_table\[./\\\\\]+u_ram\$"
  }
}
if {$small_y + [llength $column] * $small_pitch > $core_top} {
  error "floorplan: the small memory column does not fit"
}
foreach pattern $column {
  place_fixed [macro_by_name $pattern] $small_x $small_y R0
  set small_y [expr {$small_y + $small_pitch}]
}

# Histogram pairs in the southwest quadrant
# The west bank of a pair is mirrored so that both pin edges face the shared channel.
set hist_master [$db findMaster fakeram7_256x32]
set hist_width [$hist_master getWidth]
set pair_channel [expr {2 * $halo + [to_dbu 1.62]}]
set pair_width [expr {2 * $hist_width + $pair_channel}]
set pair_pitch [expr {max(($core_right - $core_x) / 2 / 4, $pair_width + 2 * $halo + [to_dbu 2.16])}]
for {set set_index 0} {$set_index < 2} {incr set_index} {
  for {set bank 0} {$bank < 4} {incr bank} {
    set inst [macro_by_name "u_hist\[./\\\\\]+g_set\\D*${set_index}\\D+g_bank\\D*${bank}\\D*u_bank\[./\\\\\]+u_ram\$"]
    set pair [expr {$set_index * 2 + $bank / 2}]
    set pair_x [expr {$core_x + $halo + $pair * $pair_pitch}]
    if {$bank % 2 == 0} {
      place_fixed $inst $pair_x $core_y MY
    } else {
      place_fixed $inst [expr {$pair_x + $hist_width + $pair_channel}] $core_y R0
    }
  }
}

foreach inst $macros {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "floorplan: macro [$inst getName] has no place"
  }
}

# Pins by interface and edge
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die_x_max [ord::dbu_to_microns $die_width]
set die_y_max [ord::dbu_to_microns $die_height]
set ahb_east [expr {$die_x_max / 2}]
set corner [expr {[ord::dbu_to_microns $margin_x] + 8}]

set_io_pin_constraint -region left:[expr {$die_y_max / 3}]-[expr {$die_y_max * 2 / 3}] \
  -pin_names [ports {in_*}]
set_io_pin_constraint -region right:[expr {$die_y_max / 3}]-[expr {$die_y_max * 2 / 3}] \
  -pin_names [ports {out_*}]
set_io_pin_constraint -region bottom:0-$corner \
  -pin_names [ports {pix_clk pix_rst_n}]
set_io_pin_constraint -region top:0-$ahb_east \
  -pin_names [ports {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}]

# Each chain gets its own slice of the south edge, west to east, so that chain 0
# starts near the bus side and the pixel chains line up with their stripes.
set scan_slice [expr {($die_x_max - $corner - 2) / 8}]
set_io_pin_constraint -region bottom:$corner-[expr {$corner + $scan_slice}] \
  -pin_names [ports {scan_en test_mode scan_in[0] scan_out[0]}]
for {set chain 1} {$chain < 8} {incr chain} {
  set west [expr {$corner + $chain * $scan_slice}]
  set_io_pin_constraint -region bottom:$west-[expr {$west + $scan_slice}] \
    -pin_names [ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Rows, taps and endcaps
# Rows end four sites and one row from a macro, well inside its halo. The placer keeps
# logic out of the halo, and the rows there are left to the hold buffers.
set row_halo_x 0.216
set row_halo_y 0.27
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $row_halo_x -halo_width_y $row_halo_y

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $design_dir/2_floorplan.odb
