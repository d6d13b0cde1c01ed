# Scan flop swap of mce

set design_dir $::env(DESIGN_DIR)
read_db $design_dir/2_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Swap DFFHQN for SDFH of the same drive and Vt
# SDFH has two more pins than DFFHQN, so swapMaster refuses it and the flop is rebuilt in place.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $others] > 0} {
  error "scan: flops without a scan twin: [join $others {, }]"
}
puts "scan: $swapped flops swapped to SDFH"

global_connect
write_db $design_dir/3_scan.odb
