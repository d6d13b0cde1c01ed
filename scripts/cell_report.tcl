# Placed cells of the final mce layout by origin, against the specification's planned size

set design_dir $::env(DESIGN_DIR)
set database $design_dir/6_final.odb
if {![file exists $database]} {
  puts "cell-report: no $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]

# Origin by name
# The flow names what it adds: the designed pix_clk tree (clkbuf_port, clkbuf_h*, clkbuf_leaf_* and
# the gate clones *_tap<column>_<row>_<n>), the tool's hclk tree (clkbuf_<n>_<n>_), hold and port
# buffers, the repair buffers of each resizer step, the cells of ECO 1 and the spare cells with their
# ties. Everything else came from synthesis.
set origins {
  clock_tree   {^clkbuf_|_tap\d+_\d+_\d+$}
  hold         {^hold\d+$}
  port         {^(input|output)\d+$|^port_buf_|^scan_out_buffer}
  repair       {^(place|rebuffer|load_slew|wire|split|max_length|max_cap|fanout)\d+$}
  repair_clone {^clone\d+$}
  eco1         {^eco1_|^eco_port_|^u_regs\.table_reject_q_reg$}
  spares       {^spares_c\d+_}
}
set counts [dict create synthesis 0 clock_tree 0 hold 0 port 0 repair 0 repair_clone 0 tie 0 eco1 0 spares 0]
set macros 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  set master_name [$master getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master_name]} {
    incr physical
    continue
  }
  set name [$inst getName]
  set origin synthesis
  foreach {key pattern} $origins {
    if {[regexp $pattern $name]} {
      set origin $key
      break
    }
  }
  if {$origin eq "synthesis" && [string match TIE* $master_name]} {
    set origin tie
  }
  dict incr counts $origin
}

set placed [::tcl::mathop::+ {*}[dict values $counts]]
puts [format "%-14s %7s %6s" origin cells share]
dict for {origin count} $counts {
  puts [format "%-14s %7d %5.1f%%" $origin $count [expr {100.0 * $count / $placed}]]
}
puts [format "%-14s %7d" placed $placed]
puts [format "%-14s %7d" macros $macros]
puts [format "%-14s %7d" "fill, decap, taps" $physical]
if {$placed == 0} {
  puts "cell-report: no placed cells"
  exit 1
}
