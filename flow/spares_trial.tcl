# Metal-only trial on a scratch copy of release 1.4
# One spare of each kind is wired into existing nets by connections alone: no cell is added, moved or
# resized and fill stays, so only the touched nets are routed again. The copy is never released.

source $::env(TECH_TCL)
set design_dir $::env(DESIGN_DIR)
set start_dir $::env(START_DIR)
set reports_dir $design_dir/reports
file mkdir $reports_dir

read_db $start_dir/6_final.odb
set block [ord::get_db_block]
set touched {}
set record {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "spares-trial: no instance $name"
  }
  return $inst
}
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
proc touch {net} {
  if {[lsearch -exact $::touched [$net getName]] < 0} {
    lappend ::touched [$net getName]
  }
}
# A spare and its tie net are dont_touch, which the database enforces, so a spare that a change takes
# into use loses dont_touch first.
proc connect {inst pin net} {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
  }
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Nearest spare of a kind
proc nearest_spare {inst kind} {
  set best ""
  foreach spare [$::block getInsts] {
    if {![regexp "^spares_c\[0-9\]+_${kind}\$" [$spare getName]]} {
      continue
    }
    if {$best eq "" || [distance $inst $spare] < [distance $inst $best]} {
      set best $spare
    }
  }
  return $best
}
proc nearest_register {inst} {
  set best ""
  foreach other [$::block getInsts] {
    if {![string match SDFH* [[$other getMaster] getName]] || [string match spares_* [$other getName]]} {
      continue
    }
    if {$best eq "" || [distance $inst $other] < [distance $inst $best]} {
      set best $other
    }
  }
  return $best
}
proc note {connection text} {
  lappend ::record [list $connection $text]
  puts "spares-trial: $connection: $text"
}
proc um {dbu} {
  format %.1f [ord::dbu_to_microns $dbu]
}

source flow/route_common.tcl
global_route -start_incremental

# A gate into a register's next state
# The STATUS flop of ECO 1 gets a spare NAND2 and inverter in front of its D, with the cluster's spare
# TIEHI on the second input, so the next state is unchanged and the path is longer by two gates.
set register [find_inst u_regs.table_reject_q_reg]
set nand [nearest_spare $register nand2_0]
regexp {^(spares_c[0-9]+)_} [$nand getName] -> prefix
set inverter [find_inst ${prefix}_inv_0]
set one [find_inst ${prefix}_one_0]
set next [[$register findITerm D] getNet]
set high [new_net spares_trial_one]
set nand_out [new_net spares_trial_nand]
set inverted [new_net spares_trial_next]
connect $one H $high
connect $nand A $next
connect $nand B $high
connect $nand Y $nand_out
connect $inverter A $nand_out
connect $inverter Y $inverted
connect $register D $inverted
note gate "[$nand getName] and [$inverter getName] ahead of [$register getName]/D, [um [distance $register $nand]] um away"

# A spare flop on a clock leaf and in a chain
# The spare flop of the same cluster joins the leaf and the chain of the register nearest to it, ahead
# of that register, and samples that register's output.
set flop [find_inst ${prefix}_flop_0]
set neighbour [nearest_register $flop]
set link [new_net spares_trial_chain]
connect $flop CLK [[$neighbour findITerm CLK] getNet]
connect $flop SE [[$neighbour findITerm SE] getNet]
connect $flop SI [[$neighbour findITerm SI] getNet]
connect $flop D [[$neighbour findITerm QN] getNet]
connect $flop QN $link
connect $neighbour SI $link
note flop "[$flop getName] on [[[$neighbour findITerm CLK] getNet] getName] ahead of [$neighbour getName] in its chain,\
  [um [distance $flop $neighbour]] um away"

# A buffer into a long net
# The signal net with the widest span that has loads near a cluster gets that cluster's BUFx4f in front
# of the loads within 20 um of it.
set widest ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0
      || [string match spares_* [$net getName]] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 3 || [llength $iterms] > 40} {
    continue
  }
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$widest eq "" || $span > $widest_span} {
    set widest $net
    set widest_span $span
  }
}
set driver ""
foreach iterm [$widest getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
set far ""
foreach iterm [$widest getITerms] {
  if {[$iterm isInputSignal] && ($far eq "" || [distance [$iterm getInst] $driver] > $far_distance)} {
    set far $iterm
    set far_distance [distance [$iterm getInst] $driver]
  }
}
set buffer [nearest_spare [$far getInst] bufx4_0]
set buffered [new_net spares_trial_buffered]
set moved 0
foreach iterm [$widest getITerms] {
  if {[$iterm isInputSignal] && [distance [$iterm getInst] $buffer] < 20000} {
    connect [$iterm getInst] [[$iterm getMTerm] getName] $buffered
    incr moved
  }
}
connect $buffer A $widest
connect $buffer Y $buffered
note buffer "[$buffer getName] on [$widest getName] ([um $widest_span] um span), $moved loads moved behind it"

# A tie onto a constant
# An input that a TIELO of the logic holds gets the nearest spare TIEHI, as a changed constant would.
set held ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && ![string match spares_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set held $iterm
        break
      }
    }
  }
  if {$held ne ""} {
    break
  }
}
set tie [nearest_spare [$held getInst] one_0]
set constant [new_net spares_trial_constant]
connect $tie H $constant
connect [$held getInst] [[$held getMTerm] getName] $constant
note tie "[$tie getName] onto [[$held getInst] getName]/[[$held getMTerm] getName], [um [distance $tie [$held getInst]]] um away"

# Routing of the touched nets
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

set_thread_count $::env(THREADS)
detailed_route \
  -output_drc $reports_dir/trial_drc.rpt \
  -droute_end_iter 40 \
  -verbose 1
set violations [detailed_route_num_drvs]
puts "spares-trial: [llength $touched] nets routed again, $violations router violations"

source scripts/wide_wires.tcl
set conflicts [wide_wire_conflicts $block $touched]
puts "spares-trial: [llength $conflicts] rerouted nets meet wide clock wires: $conflicts"

write_db $design_dir/6_final.odb
write_def $design_dir/6_final.def
write_verilog $design_dir/6_final.v

# Wire of each touched net
proc wire_report {net} {
  set length 0
  set vias 0
  set layers {}
  if {[$net getWire] ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set box [$shape cget -shape]
        if {[$box isVia]} {
          incr vias
        } else {
          incr length [expr {max([$box getDX], [$box getDY])}]
          lappend layers [[$shape cget -layer] getName]
        }
      }
    }
  }
  list [um $length] $vias [lsort -unique $layers]
}
set file [open $reports_dir/trial.rpt w]
foreach entry $record {
  puts $file "connection [lindex $entry 0]: [lindex $entry 1]"
}
foreach name [lsort $touched] {
  set net [$block findNet $name]
  lassign [wire_report $net] length vias layers
  puts $file [format "net %-34s pins %3d wire %7s um via shapes %4d layers %s" $name [llength [$net getITerms]] \
    $length $vias $layers]
}
puts $file "router violations $violations"
puts $file "wide clock wire conflicts [llength $conflicts]"
close $file
