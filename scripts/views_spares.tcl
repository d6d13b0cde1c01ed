# Spare cells of the layout for the hand-off views, one line each

read_db $::env(DATABASE)
set block [ord::get_db_block]
set file [open $::env(SPARES_FILE) w]
puts $file "# instance cluster kind master x_um y_um orientation"
set count 0
foreach inst [$block getInsts] {
  if {![regexp {^(spares_c[0-9]+)_(.*)$} [$inst getName] -> cluster kind]} {
    continue
  }
  regexp {^(.*)_[0-9]+$} $kind -> kind
  lassign [$inst getLocation] x y
  lappend lines [format "%s %s %s %s %.3f %.3f %s" [$inst getName] $cluster $kind [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getOrient]]
  incr count
}
if {$count > 0} {
  puts $file [join [lsort $lines] \n]
}
close $file
puts "views: $count spare cells listed"
