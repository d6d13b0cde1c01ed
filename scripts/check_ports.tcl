# Port isolation check of the database named by DATABASE (run with openroad -exit)

read_db $::env(DATABASE)
source [file join [file dirname [info script]] port_query.tcl]

set misses [port_isolation_misses]
foreach miss $misses {
  dict with miss {
    set cells [concat $driver $loads]
    if {[llength $cells] == 0} {
      set cells "no cell"
    }
    puts [format "MISS %s %s (%s): %s, %.2f um from the pin, %.2f um from the rows, half-perimeter %.2f um" \
      $direction $port [join $reasons ,] [join $cells] $distance $offset $hpwl]
  }
}
if {[llength $misses] > 0} {
  puts "check-ports: FAIL ([llength $misses] misses)"
  exit 1
}
puts "check-ports: PASS"
