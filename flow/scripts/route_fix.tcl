# Routing repair
# The detailed router can stop with a few violations left that no later iteration of its own clears. In run P12 it
# dropped the register tree's trunk from M5 to M4 just inside an SRAM's M4 blockage and kept that short through 64
# iterations. The nets of every violation lose their wires here and are routed again on an incremental global route,
# with every other wire kept. Only a repair that leaves no violation is kept: on run P12's database the router found
# new spacing violations next to wires that it had left clean, so a repair that ends with any violation left writes
# the route stage's database through, and the sign-off's routing check judges it. A database without violations
# passes through unchanged.
set input_db 5_route.odb
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set report [open [file join $reports route_fix.txt] w]

# Read the nets of a router's violation report. A line that names sources but no net stops the stage.
proc violation_nets {report_file} {
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  foreach line $lines {
    set line [string trim $line]
    if {![string match "srcs:*" $line]} continue
    set found 0
    foreach source [lrange [split $line] 1 end] {
      if {[string match "net:*" $source]} {
        set name [string range $source 4 end]
        if {$name ni $nets} {
          lappend nets $name
        }
        set found 1
      }
    }
    if {!$found} {
      error "Route fix: no net in the violation sources '$line'"
    }
  }
  return $nets
}

# take the count from the route stage's report, and the nets from the router's own list when it has any
set channel [open [file join $reports route.txt]]
set route_text [read $channel]
close $channel
if {![regexp {router_violations (\d+)} $route_text -> route_violations]} {
  error "Route fix: no violation count in route.txt"
}
set nets {}
if {$route_violations > 0} {
  set nets [violation_nets [file join $reports route_drc.rpt]]
  if {[llength $nets] == 0} {
    error "Route fix: $route_violations violations counted, but the router's list names no net"
  }
}
puts $report "route_violations_before $route_violations\nviolation_nets [llength $nets]"
if {$route_violations == 0} {
  puts $report "repair none"
  close $report
  puts "Route fix: no violations, the database passes through"
  write_db [file join $results 5_route_fix.odb]
  exit
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# remove the wires of the given nets
proc unroute {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "Route fix: net $name of a violation is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    puts "Route fix: $name to be routed again"
  }
}

# Route the nets again, with four of the router's iterations: its first iteration checks every tile, which took
# 13 minutes on run P12, and each later one only the tiles with violations. A pin that loses its access point to the
# wires kept beside it stops the router with DRT-1231; its net is then routed again too, in a further attempt.
set violations -1
for {set attempt 1} {$attempt <= $::env(ROUTE_FIX_ATTEMPTS)} {incr attempt} {
  global_route -start_incremental
  unroute $block $nets
  global_route -end_incremental
  set start [clock seconds]
  if {[catch {detailed_route -output_drc [file join $reports route_fix_drc.rpt] -verbose 1 -droute_end_iter 4} message]} {
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin_name]} {
      error $message
    }
    set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm $pin_name]
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "Route fix: pin $pin_name of DRT-1231 has no net in the database"
    }
    lappend nets [[$iterm getNet] getName]
    puts "Route fix: attempt $attempt stopped at pin $pin_name without access point"
    puts $report "attempt $attempt access $pin_name"
    continue
  }
  set violations [detailed_route_num_drvs]
  puts "Route fix: attempt $attempt took [expr {[clock seconds] - $start}] s, $violations violations left"
  puts $report "attempt $attempt violations $violations"
  break
}
puts $report "route_violations $violations"
if {$violations != 0} {
  puts $report "repair dropped"
  close $report
  puts "Route fix: [expr {$violations < 0 ? "no attempt finished" : "$violations violations left"}],\
    the route stage's database is kept"
  file copy -force [file join $results 5_route.odb] [file join $results 5_route_fix.odb]
  exit
}
puts $report "repair kept"
close $report
write_db [file join $results 5_route_fix.odb]
