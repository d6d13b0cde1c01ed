# Routing layers and the clock leaf slew measure of mce, shared by the clock leaf and global route
# stages

# Layers
# M1 holds the cell pins and the rails, and M8 and M9 carry power only. M2 takes most of the pin
# access between the rails, so it keeps half its tracks in reserve. With these settings the first
# global route used 36% of M2, 22% of M3 and under 17% above, with no overflow.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Worst slew at the flop clock pins that a clock leaf driver feeds, on either edge
proc leaf_worst_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [[[$load getInst] getMaster] isBlock]} {
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}
