# Liberty timing model of mce at one corner, from its stand-alone functional SDC

source $::env(TECH_TCL)
set views_dir $::env(VIEWS_DIR)
set reports_dir $::env(REPORTS_DIR)
set corner $::env(CORNER)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

read_db $::env(DATABASE)

# One corner loaded
# With several corners in one session the fast model takes the slow clock-to-output and hides hold
# misses at the SoC, so each corner is written in a session of its own.
foreach lib $libs($corner) {
  read_liberty $lib
}

# Constraints without the block environment
# The model must not hold the 10 fF port loads and the BUFx4 drivers of sign-off, or the SoC's real
# loads and drivers would come on top of them.
set source_sdc $views_dir/mce_func_$corner.sdc
set model_sdc $reports_dir/views_model_$corner.sdc
set input [open $source_sdc]
set output [open $model_sdc w]
foreach line [split [read $input] "\n"] {
  if {![regexp {^(set_load|set_driving_cell) } $line]} {
    puts $output $line
  }
}
close $input
close $output
read_sdc $model_sdc

if {$spef ne ""} {
  read_spef $spef
  set parasitics "parasitics from [file tail $spef]"
} else {
  source $set_rc
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate of parasitics"
}

# Model
# write_timing_model leaves the derates out, so the SoC applies its own to the model as to any cell.
# The supply pins come out as signal inputs and are rewritten as pg_pins.
set model $views_dir/mce_$corner.lib
write_timing_model -library_name mce_$corner -cell_name mce $reports_dir/views_model_$corner.lib
set handle [open $reports_dir/views_model_$corner.lib]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "views: no nom_voltage in the model"
}
set comment "mce at $corner, written by scripts/views_model.tcl for [file tail $::env(DATABASE)], $parasitics"
regsub {comment\s*:\s*"";} $text "comment : \"$comment\";" text
regsub {(\n\s*nom_voltage[^\n]*)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {supply kind} {VDD primary_power VSS primary_ground} {
  set pattern "pin\\(\"$supply\"\\) \\{\[^\}\]*\\}"
  if {![regsub $pattern $text "pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $kind;\n    }" text]} {
    error "views: $supply pin not found in the model"
  }
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
