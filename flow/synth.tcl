# Synthesis of mce for delay at the SS corner, RVT only
yosys -import

source $::env(TECH_TCL)
set out $::env(SYNTH_DIR)
set threads $::env(THREADS)

set cell_libs_ss $cell_libs(SS,RVT)
set seq_lib [lsearch -inline $cell_libs_ss *_SEQ_*]
set liberty_args {}
foreach lib [concat $cell_libs_ss $macro_libs] {
  lappend liberty_args -liberty $lib
}

# Cells that synthesis must not pick. Scan flops, clock gates and latches come only from the RTL wrappers and
# the scan stage, DFFHQx4 has no scan twin, and ABC takes the HB delay cells for buffers unless barred.
set dont_use {
  *x1p*_ASAP7_75t_* *xp33_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* DFFL* SDF* ICG* DHL* DLL* HB*
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Libraries and RTL
foreach lib [concat $cell_libs_ss $macro_libs] {
  read_liberty -lib $lib
}
read_slang -j $threads --keep-hierarchy --top mce {*}$::env(SYNTH_INCLUDES) {*}$::env(SYNTH_FILES)
hierarchy -check -top mce

# Generic synthesis and mapping, used for the per-unit copy and the flat netlist
proc map_cells {} {
  upvar dont_use_args dont_use_args liberty_args liberty_args seq_lib seq_lib out out

  synth -top mce -flatten -run coarse:check -extra-map +/choices/kogge-stone.v {*}$::env(SYNTH_ARGS)
  opt -purge

  # Flops take the name of the register they hold
  yosys rename -wire -suffix _reg {t:$_*DFF*}

  dfflibmap -liberty $seq_lib {*}$dont_use_args
  opt

  setundef -zero
  abc -script $out/abc.script -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
  splitnets
  opt_clean -purge
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
  opt_clean -purge
}

# ABC script and conditions
# ABC does not buffer. With the upright frame memories, placement met timing with and without ABC's
# own buffering (2,800 BUFx2), so high-fanout nets are left to repair_design.
set script [open $out/abc.script w]
puts $script [string map [list {{D}} "-D $::env(ABC_DELAY_PS)"] $::env(ABC_SCRIPT)]
close $script
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constr "set_load 3.0"
close $constr

# Per-unit figures from a copy that keeps the units apart
if {$::env(UNIT_STAT)} {
  design -save elaborated
  setattr -mod -set keep_hierarchy 1 mce/t:* %M
  map_cells
  tee -q -o $out/reports/synth_units.txt stat {*}$liberty_args
  design -load elaborated
}

# Flat netlist
map_cells

tee -o $out/reports/synth_check.txt check -mapped
check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v

# Unit table below the flat figures. Each unit module was mapped alone, so the counts can differ a little from
# the flat netlist, whose optimization crosses unit boundaries.
if {$::env(UNIT_STAT)} {
  set source [open $out/reports/synth_units.txt]
  set text [read $source]
  close $source
  set report [open $out/reports/synth_stat.txt a]
  puts $report "\n=== units (mapped with the units kept apart) ===\n"
  puts $report [format "%-24s %8s %12s %7s %12s" unit cells area_um2 macros macro_um2]
  foreach section [lrange [split [string map {"\n=== " \x01} $text] \x01] 1 end] {
    set module [lindex [split $section " "] 0]
    if {$module eq "design"} continue
    set unit [lindex [split $module .] end]
    if {$unit eq "mce"} { set unit "mce (top level)" }
    set cells 0
    set macros 0
    set macro_area 0.0
    regexp {\n\s*(\d+)\s+\S+\s+cells\n} $section -> cells
    regexp {Chip area for module '[^']*': ([0-9.]+)} $section -> area
    foreach {-> count cell_area} [regexp -all -inline {\n\s*(\d+)\s+([0-9.eE+]+)\s+fakeram7_\w+} $section] {
      incr macros $count
      set macro_area [expr {$macro_area + $cell_area}]
    }
    puts $report [format "%-24s %8d %12.1f %7d %12.1f" $unit $cells $area $macros $macro_area]
  }
  close $report
}
