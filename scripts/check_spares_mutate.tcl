# Bad copy of a layout with spares, for the spare check's self-test
# Each fault is one that a later change could make: a spare output wired into the logic, a spare flop
# on a clock leaf, a spare removed, one that lost dont_touch, a spare flop on a scan chain, and the
# spare flops gone from around one register.

read_db $::env(DATABASE)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "check-spares-mutate: no instance $name"
  }
  return $inst
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest_register {inst} {
  lassign [centre $inst] x y
  set best ""
  foreach other [$::block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [string match spares_* [$other getName]]} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($x - $ox) + abs($y - $oy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# The spares and their tie nets are dont_touch, which the database enforces, so each fault below is
# made with dont_touch lifted and then set again.
proc unlock {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}
proc lock {inst} {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match spares_* [[$iterm getNet] getName]]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Spare output into a register's next state
set spare [find_inst spares_c000_nand2_0]
set register [nearest_register $spare]
unlock $spare
[$spare findITerm Y] connect [[$register findITerm D] getNet]
lock $spare

# Spare flop on the clock leaf of the nearest register
set spare [find_inst spares_c001_flop_0]
set register [nearest_register $spare]
unlock $spare
[$spare findITerm CLK] disconnect
[$spare findITerm CLK] connect [[$register findITerm CLK] getNet]
lock $spare

# Spare removed
set spare [find_inst spares_c002_bufx4_0]
unlock $spare
odb::dbInst_destroy $spare

# Spare without dont_touch
[find_inst spares_c003_inv_1] setDoNotTouch 0

# Spare flop stitched into a chain ahead of the nearest register
set spare [find_inst spares_c004_flop_0]
set register [nearest_register $spare]
set scan_in [[$register findITerm SI] getNet]
unlock $spare
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $scan_in
[$register findITerm SI] disconnect
set link [odb::dbNet_create $block spares_mutate_link]
[$spare findITerm QN] connect $link
[$register findITerm SI] connect $link
lock $spare

# Spare flops removed around one register
set register [find_inst [[nearest_register [find_inst spares_c100_flop_0]] getName]]
lassign [centre $register] x y
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^spares_c[0-9]+_flop_0$} [$inst getName]]} {
    lassign [centre $inst] sx sy
    if {abs($x - $sx) + abs($y - $sy) < 40000} {
      unlock $inst
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "check-spares-mutate: $removed spare flops removed around [$register getName]"

write_db $::env(BAD_DATABASE)
