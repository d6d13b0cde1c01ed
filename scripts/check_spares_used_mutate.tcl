# Good and bad copies of a layout with some spares used, and their lists, for the spare check's self-test
# The good copy has three spares of cluster 41 wired as a metal-only change wires them. The bad copy adds
# a used NAND2 of cluster 42 still on its tie at B, a free inverter of cluster 43 without dont_touch, the
# tie net of cluster 44 without dont_touch, and the bad list takes every NAND2 around one register.

read_db $::env(DATABASE)
set block [ord::get_db_block]
set folder $::env(SELFTEST_DIR)

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "check-spares-used-mutate: no instance $name"
  }
  return $inst
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Next-state nets of the registers nearest a cell, as logic inputs for its spares, and those registers
proc nearest_registers {inst count} {
  lassign [centre $inst] x y
  set candidates {}
  foreach other [$::block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [string match spares_* [$other getName]]} {
      continue
    }
    set net [[$other findITerm D] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [centre $other] ox oy
    lappend candidates [list [expr {abs($x - $ox) + abs($y - $oy)}] $net $other]
  }
  set nets {}
  set registers {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance net register
    if {$net ni $nets} {
      lappend nets $net
      lappend registers $register
    }
    if {[llength $nets] == $count} {
      break
    }
  }
  return $registers
}
proc logic_nets {inst count} {
  set nets {}
  foreach register [nearest_registers $inst $count] {
    lappend nets [[$register findITerm D] getNet]
  }
  return $nets
}

# Wires a spare's pins to nets by name, creating any net that is missing. The spare and its cluster's tie
# net must have dont_touch lifted first, or odb refuses the change (ODB-0369, ODB-0372).
proc wire {name connections} {
  set inst [find_inst $name]
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $net_name} {
      continue
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block $net_name]
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
}
proc tie_net {cluster} {
  [[find_inst ${cluster}_tie] findITerm L] getNet
}

# Line of the used list for a spare, with every signal pin and its intended net
proc used_line {name function connections} {
  set inst [find_inst $name]
  set line "$name [[$inst getMaster] getName] $function"
  foreach {pin net_name} $connections {
    append line " $pin=$net_name"
  }
  return $line
}

# Good copy
set cluster spares_c041
set tie [[tie_net $cluster] getName]
lassign [logic_nets [find_inst ${cluster}_nand2_0] 2] first second
set nand [list A [$first getName] B [$second getName] Y eco2_selftest_term]
set inverter [list A $tie Y eco2_selftest_one]
set nor [list A eco2_selftest_term B $tie Y eco2_selftest_out]

[tie_net $cluster] setDoNotTouch 0
foreach kind {nand2_0 inv_0 nor2_0} {
  [find_inst ${cluster}_$kind] setDoNotTouch 0
}
wire ${cluster}_nand2_0 $nand
wire ${cluster}_inv_0 $inverter
wire ${cluster}_nor2_0 $nor
[tie_net $cluster] setDoNotTouch 1

set good_lines [list "# spare master function pin=net ..." \
  [used_line ${cluster}_nand2_0 selftest_term $nand] \
  [used_line ${cluster}_inv_0 constant_one $inverter] \
  [used_line ${cluster}_nor2_0 selftest_out $nor]]
write_db $folder/spares_used_good.odb

# Bad copy
# The NAND2 of cluster 42 is listed with B on a logic net but left on the tie net.
set cluster spares_c042
set tie [[tie_net $cluster] getName]
lassign [logic_nets [find_inst ${cluster}_nand2_0] 2] first second
set fault [list A [$first getName] B [$second getName] Y eco2_selftest_fault]
[tie_net $cluster] setDoNotTouch 0
[find_inst ${cluster}_nand2_0] setDoNotTouch 0
wire ${cluster}_nand2_0 [list A [$first getName] Y eco2_selftest_fault]
[tie_net $cluster] setDoNotTouch 1
set bad_lines [linsert $good_lines end [used_line ${cluster}_nand2_0 selftest_fault $fault]]

[find_inst spares_c043_inv_1] setDoNotTouch 0
[tie_net spares_c044] setDoNotTouch 0
write_db $folder/spares_used_bad.odb

# The NAND2 spares within 40 um of the register nearest cluster 100 are listed as used but left on their
# ties, so that register is out of reach of a free NAND2.
lassign [nearest_registers [find_inst spares_c100_nand2_0] 1] register
lassign [centre $register] x y
set radius [expr {40 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![regexp {^(spares_c[0-9]+)_nand2_[0-9]+$} [$inst getName] -> cluster]} {
    continue
  }
  lassign [centre $inst] spare_x spare_y
  if {abs($x - $spare_x) + abs($y - $spare_y) < $radius && [lsearch -glob $bad_lines "[$inst getName] *"] < 0} {
    set tie [[tie_net $cluster] getName]
    lappend bad_lines [used_line [$inst getName] held [list A $tie B $tie]]
  }
}

# Lists
# Besides the good and bad lists, each of the last four must stop the check with an error.
set lists [dict create \
  good [join $good_lines \n] \
  bad [join $bad_lines \n] \
  empty "# spare master function pin=net ..." \
  unparsed "[lindex $good_lines 1]\nspares_c041_inv_1 INVx1_ASAP7_75t_R A=spares_c041_tie_lo" \
  unknown_spare "[lindex $good_lines 1]\nspares_c999_inv_0 INVx1_ASAP7_75t_R constant_one A=spares_c999_tie_lo" \
  unknown_master "[lindex $good_lines 1]\nspares_c041_inv_1 INVx2_ASAP7_75t_R constant_one A=spares_c041_tie_lo"]
dict for {name text} $lists {
  set file [open $folder/spares_used_$name.rpt w]
  puts $file $text
  close $file
}
puts "check-spares-used-mutate: copies and lists written to $folder"
