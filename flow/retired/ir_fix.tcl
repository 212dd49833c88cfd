# Not part of the build or CI, and not a working repair. It was tried on run P18's routed database between
# route_fix and final, with CLOCK_SPREAD_REACH_UM = 1.0, IR_FIX_ATTEMPTS = 4 and IR_FIX_MARGIN_UM = 2.0 set for it.
# It moved clkbuf_sram_4 two rows down, and the detailed router then stopped with DRT-1231 at
# held_octet_data[68]_reg/SI beside the new site, also with the nets of every cell within 2 um routed again.
# Tcl's catch sees only the code DRT-1231, not the pin, so the retry below never finds the pin's net.
#
# SRAM clock buffers off shared rail ends
# Each SRAM's clock buffer stands at the end of a row beside the SRAM stack, where the rails are fed from one side
# only. In run P18 a register-tree leaf buffer stood in the next row, on the same VDD rail and at the same end, and
# the two drew 0.405% of drop there against the limit of 0.4%. An SRAM clock buffer with another clock driver that
# close moves two rows away from it, onto a rail of its own, and its two nets are routed again with every other wire
# kept. A database without such a pair passes through unchanged.
set input_db 5_route_fix.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round($::env(CLOCK_SPREAD_REACH_UM) * $dbu)}]
set report [open [file join $reports ir_fix.txt] w]

# output net of a standard cell, if it is a clock net
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# find the SRAM clock buffers and every other clock driver
set sram_buffers {}
set clock_drivers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      foreach driver_term [$net getITerms] {
        if {[$driver_term isOutputSignal] && [$driver_term getInst] ni $sram_buffers} {
          lappend sram_buffers [$driver_term getInst]
        }
      }
    }
  } elseif {![$master isFiller] && [clock_output $inst] ne ""} {
    lappend clock_drivers $inst
  }
}
if {[llength $sram_buffers] == 0} {
  error "IR fix: no SRAM clock buffer found"
}

# move each SRAM clock buffer that shares a rail end with another clock driver
set moved {}
foreach buffer $sram_buffers {
  lassign [$buffer getLocation] x y
  foreach other $clock_drivers {
    if {$other eq $buffer} continue
    lassign [$other getLocation] other_x other_y
    if {abs($other_x - $x) > $reach || abs($other_y - $y) > $row_height} continue
    set step [expr {$other_y > $y ? -2 * $row_height : 2 * $row_height}]
    $buffer setLocation $x [expr {$y + $step}]
    lappend moved $buffer
    puts $report "moved [$buffer getName] from ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) beside\
      [$other getName], by [expr {$step / double($dbu)}] um"
    puts "IR fix: [$buffer getName] beside [$other getName] moves [expr {$step / double($dbu)}] um"
    break
  }
}
puts $report "moved_buffers [llength $moved]"
if {[llength $moved] == 0} {
  close $report
  puts "IR fix: no SRAM clock buffer shares a rail end, the database passes through"
  write_db [file join $results 5_ir_fix.odb]
  exit
}

# legalize the moved buffers with every other cell held in place
set held {}
foreach inst [$block getInsts] {
  if {$inst in $moved || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach buffer $moved {
  lassign [$buffer getLocation] x y
  puts $report "placed [$buffer getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
}

# Route the nets of every cell within IR_FIX_MARGIN_UM of a moved buffer again, since the buffer's new site can sit
# under their wires and take their pins' access points (DRT-1231 on an untouched neighbour otherwise). The nets of
# any violation left lose their wires too, and the route runs again, up to IR_FIX_ATTEMPTS times.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set nets {}
set margin [expr {round($::env(IR_FIX_MARGIN_UM) * $dbu)}]
foreach buffer $moved {
  set box [$buffer getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
}

# nets named in a router's violation report
proc violation_nets {report_file} {
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set names {}
  foreach line $lines {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} continue
    foreach source [lrange [split $line] 1 end] {
      if {[string match "net:*" $source]} {
        lappend names [string range $source 4 end]
      }
    }
  }
  return [lsort -unique $names]
}

set violations -1
for {set attempt 1} {$attempt <= $::env(IR_FIX_ATTEMPTS)} {incr attempt} {
  global_route -start_incremental
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "IR fix: net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "IR fix: attempt $attempt routes [llength [lsort -unique $nets]] nets again"
  set drc [file join $reports ir_fix_drc.rpt]
  if {[catch {detailed_route -output_drc $drc -verbose 1 -droute_end_iter 8} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "IR fix: pin $pin_name of DRT-1231 has no net in the database"
    }
    lappend nets [[$iterm getNet] getName]
    puts $report "attempt $attempt access $pin_name"
    continue
  }
  set violations [detailed_route_num_drvs]
  puts $report "attempt $attempt violations $violations"
  puts "IR fix: attempt $attempt leaves $violations violations"
  if {$violations == 0} break
  set nets [concat $nets [violation_nets $drc]]
}
puts $report "route_violations $violations"
close $report
if {$violations != 0} {
  error "IR fix: $violations routing violations left after moving [llength $moved] buffers"
}
write_db [file join $results 5_ir_fix.odb]
