# Not part of the build or CI. This stage runs at commit 1193c8f, where the Makefile calls it between route_fix and
# final; the layout that the clock-leaf split at the tree stage gives no longer needs it.
#
# Clock leaves split on the routed wires
# Each tree net that the check of the routed wires lists gets a second buffer of its driver's cell, fed from the
# same net as the driver, for the half of its sinks on one side of the longer side of their box, as the tree stage
# splits its leaves. Both buffers keep their depth in the tree. The new and moved buffers are legalized with every
# other cell held, and the nets they touch are routed again on an incremental global route. A database with nothing
# listed passes through unchanged.
set input_db 5_route_fix.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set names {}
set channel [open [file join $reports clock_check.txt]]
foreach line [split [read $channel] \n] {
  if {[regexp {^net (\S+)$} $line -> name]} {
    lappend names $name
  } elseif {[regexp {^nets_over (\d+)$} $line -> count]} {
    set expected $count
  }
}
close $channel
if {![info exists expected] || $expected != [llength $names]} {
  error "Clock fix: clock_check.txt does not list the nets that it counts"
}
set report [open [file join $reports clock_fix.txt] w]
puts $report "split_nets [llength $names]"
if {[llength $names] == 0} {
  close $report
  puts "Clock fix: no leaf over the target, the database passes through"
  write_db [file join $results 5_clock_fix.odb]
  exit
}

# split each listed net across the longer side of its sinks' box
set changed {}
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Clock fix: net $name is not in the database"
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[$iterm isInputSignal]} {
      lassign [$inst getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  if {$driver eq "" || [llength $points] < 2} {
    error "Clock fix: net $name has no driver or fewer than two sinks"
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  set moving [lrange $points $half end]
  set staying [lrange $points 0 [expr {$half - 1}]]

  # the new buffer at the centre of the sinks it takes, the old one at the centre of those it keeps
  set parent [[$driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_routed_split]
  set new_net [odb::dbNet_create $block [$net getName]_routed_split]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $new_net
  foreach group [list $moving $staying] inst [list $buffer $driver] {
    set sx 0
    set sy 0
    foreach point $group {
      incr sx [lindex $point 1]
      incr sy [lindex $point 2]
    }
    $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $inst setPlacementStatus PLACED
  }
  foreach point $moving {
    set iterm [lindex $point 0]
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $pin] connect $new_net
  }
  lappend changed $buffer $driver
  lappend touched $parent $net $new_net
  puts "Clock fix: $name split, [llength $moving] sinks to [$buffer getName]"
  puts $report "split $name [llength $moving] [llength $staying]"
}

# legalize the new and moved buffers with every other cell held
set held {}
foreach inst [$block getInsts] {
  if {$inst in $changed || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# route the touched nets again, with every other wire kept
# The router's first iteration re-checks every tile of the block and finds spacing violations beside wires that it
# had left clean (126 and 147 on run P12's and run P13's databases); it cleared those in four more iterations on
# run P13's, so the stage allows ten.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc [file join $reports clock_fix_drc.rpt] -verbose 1 -droute_end_iter 10
set violations [detailed_route_num_drvs]
puts "Clock fix: detailed routing took [expr {[clock seconds] - $start}] s, $violations violations left"
puts $report "route_violations $violations"
close $report
if {$violations > 0} {
  error "Clock fix: $violations routing violations left"
}

write_db [file join $results 5_clock_fix.odb]
