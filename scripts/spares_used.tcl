# List of used spares written by a metal-only stage (reports/5_spares_used.rpt)

# Returns a dict from spare name to master, function and a dict of pin to net. Fields are split on
# blanks rather than read as a Tcl list, because escaped net names (u_hist.update_weight\[0\]) must
# keep their backslashes to match getName.
proc read_spares_used {path tool} {
  set used {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string match #* [lindex $fields 0]]} {
      continue
    }
    lassign $fields name master function
    set pins {}
    set parsed [expr {[regexp {^spares_c[0-9]+_} $name] && [llength $fields] >= 4
      && ![string match *=* $master] && ![string match *=* $function]}]
    foreach field [lrange $fields 3 end] {
      if {![regexp {^([^=]+)=(.+)$} $field -> pin net] || [dict exists $pins $pin]} {
        set parsed 0
        break
      }
      dict set pins $pin $net
    }
    if {!$parsed} {
      close $file
      error "$tool: unparsed line in $path: $line"
    }
    if {[dict exists $used $name]} {
      close $file
      error "$tool: $path lists $name twice"
    }
    dict set used $name [dict create master $master function $function pins $pins]
  }
  close $file
  if {[dict size $used] == 0} {
    error "$tool: $path lists no used spare"
  }
  return $used
}
