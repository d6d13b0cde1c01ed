# Spare cells of the layout for the hand-off views, one line each

source scripts/spares_used.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]

# Used spares, from a metal-only stage's report
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set used [read_spares_used $::env(SPARES_USED) views]
  dict for {name entry} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string match *_tie $name]} {
      error "views: $::env(SPARES_USED) lists $name, which is no spare of the layout"
    }
    if {[[$inst getMaster] getName] ne [dict get $entry master]} {
      error "views: $::env(SPARES_USED) gives $name as [dict get $entry master], the layout as [[$inst getMaster] getName]"
    }
  }
}

set file [open $::env(SPARES_FILE) w]
if {[dict size $used] > 0} {
  puts $file "# instance cluster kind master x_um y_um orientation use function"
} else {
  puts $file "# instance cluster kind master x_um y_um orientation"
}
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(spares_c[0-9]+)_(.*)$} [$inst getName] -> cluster kind]} {
    continue
  }
  regexp {^(.*)_[0-9]+$} $kind -> kind
  lassign [$inst getLocation] x y
  set line [format "%s %s %s %s %.3f %.3f %s" [$inst getName] $cluster $kind [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  if {[dict exists $used [$inst getName]]} {
    append line " used [dict get $used [$inst getName] function]"
  } elseif {[dict size $used] > 0} {
    append line [expr {$kind eq "tie" ? " tie -" : " free -"}]
  }
  lappend lines $line
  incr count
}
if {$count > 0} {
  puts $file [join [lsort $lines] \n]
}
close $file
if {[dict size $used] > 0} {
  puts "views: $count spare cells listed, [dict size $used] of them used"
} else {
  puts "views: $count spare cells listed"
}
