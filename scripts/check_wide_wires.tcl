# Wide clock wires against the nets that an ECO routed, on the database named by DATABASE and the net
# list named by NETS (run with openroad -exit)

read_db $::env(DATABASE)
source [file join [file dirname [info script]] wide_wires.tcl]

set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $names] == 0} {
  puts "check-wide-wires: FAIL, no nets in $::env(NETS)"
  exit 1
}

set conflicts [wide_wire_conflicts [ord::get_db_block] $names]
foreach conflict $conflicts {
  lassign $conflict name other layer gap
  set text [expr {$gap < 0 ? "overlaps" : "is [ord::dbu_to_microns $gap] um from"}]
  puts "MISS $name on $layer $text the wide wire of $other"
}
if {[llength $conflicts] > 0} {
  puts "check-wide-wires: FAIL ([llength $conflicts] conflicts among [llength $names] nets)"
  exit 1
}
puts "check-wide-wires: PASS, [llength $names] nets clear of the wide clock wires"
