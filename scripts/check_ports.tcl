# Port isolation check of the database named by DATABASE (run with openroad -exit)

source $::env(TECH_TCL)
read_db $::env(DATABASE)
foreach lib [concat $cell_libs(TT,RVT) $cell_libs(TT,LVT)] {
  read_liberty $lib
}
source [file join [file dirname [info script]] port_check_query.tcl]

set misses [port_isolation_misses 10.0 1]
foreach miss $misses {
  dict with miss {
    set cells [port_cells [concat $driver $loads] $masters]
    if {$cells eq ""} {
      set cells "no cell"
    }
    puts [format "MISS %s %s (%s): %s, %.2f um from the pin, %.2f um from the rows, half-perimeter %.2f um" \
      $direction $port [join $reasons ,] $cells $distance $offset $hpwl]
  }
}
if {[llength $misses] > 0} {
  puts "check-ports: FAIL ([llength $misses] misses)"
  exit 1
}
puts "check-ports: PASS"
