# Top ECO with routing: buffers for the routed wires' slew, capacitance and hold misses
# The threshold swaps of the stage before change no wire. What they cannot mend, a slew or capacitance miss that
# only the extracted wires show, or a hold miss, gets buffers here: the repair works on the extracted parasitics,
# the new buffers are legalized with every other cell held, the nets whose pins changed lose their wires, and the
# incremental global route and the detailed router route those nets again. A database without such misses passes
# through unchanged.
set input_db 5_eco.odb
set corners 1
source [file join [file dirname [info script]] top_load.tcl]

set block [ord::get_db_block]
set spef [file join $results 5_eco_input.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(TOP_CLOCK_WIRE_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_TRUNK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set fast [sta::find_scene fast]
set slow [sta::find_scene slow]

proc misses {} {
  global fast slow
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [expr {1e12 * [sta::worst_slack_scene $fast min]}] [expr {1e12 * [sta::worst_slack_scene $slow max]}]]
}
lassign [misses] slew_before cap_before hold_before setup_before
puts [format "ECO route: before, %d slew and %d capacitance misses, hold %.1f ps at FF, setup %.1f ps at SS" \
  $slew_before $cap_before $hold_before $setup_before]

# Paths from input ports whose hold at FF is below the port margin (see the ECO stage before), worst first
# Flat timing counts port budgets from the mean clock arrival of both levels, which in run T32 lay 55 ps ahead of a
# spine register's clock: -4.8 ps at FF from scan_in[48], where the top's own timing read +12.2 ps.
# A path starts at a port when, walking back from the endpoint, a port comes before any pin of a register, a
# partition, the monitor or another cell that is not plain logic.
set port_margin [expr {1e-12 * $::env(TOP_ECO_PORT_HOLD_MARGIN_PS)}]
set sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
proc starts_at_port {path_end} {
  global sequential
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} { return 1 }
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell] || [regexp $sequential $cell]} { return 0 }
  }
  return 0
}
proc port_hold_misses {} {
  global port_margin
  set found {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -endpoint_path_count 1] {
    if {[$path_end slack] >= $port_margin} continue
    if {[starts_at_port $path_end]} {
      lappend found $path_end
    }
  }
  return $found
}
set port_misses [llength [port_hold_misses]]
puts "ECO route: $port_misses paths from input ports below the hold margin at FF"
report_check_types -max_slew -max_capacitance -violators > [file join $reports eco_route_before.txt]

set report [open [file join $reports eco_route.txt] w]
puts $report [format "before_slew_misses %d\nbefore_cap_misses %d\nbefore_hold_ps %.1f\nbefore_setup_ps %.1f" \
  $slew_before $cap_before $hold_before $setup_before]
if {$slew_before == 0 && $cap_before == 0 && $hold_before >= 0.0 && $port_misses == 0} {
  puts $report "repair none"
  close $report
  puts "ECO route: nothing to repair, the database passes through"
  write_db [file join $results 5_eco_route.odb]
  exit
}

# Repair on the extracted wires
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Buffer the loads that a far driver reaches over a long wire
# The repair judges a net by its own estimate of the route, not by the routed wire. In run T15 a BUFx16f 75 um north
# of 28 scan-enable pins (all within 5 um of each other) gave them 334 ps of slew against 320 over an M2 and M3 route;
# the repair upsized drivers and left them at 334 ps. A buffer beside those loads takes the long wire's load down to
# one pin. The slew misses come from the report above, and a line of it that cannot be read stops the stage.
proc far_load_groups {report_file} {
  set channel [open $report_file]
  set lines [split [read $channel] \n]
  close $channel
  set groups [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![string match "*VIOLATED*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "ECO route: cannot read the slew report line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far_buffers 0
dict for {net_name pins} [far_load_groups [file join $reports eco_route_before.txt]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "ECO route: net $net_name of a slew-failing pin is not in the database"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [$driver getAvgXY] found dx dy
  # odb names keep the escapes of bus brackets, the timer's do not
  set names [lmap pin $pins {string map {\\ {}} [get_full_name $pin]}]
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$name ni $names} continue
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    incr count
  }
  if {$count != [llength $pins]} {
    error "ECO route: found $count of the [llength $pins] slew-failing pins of $net_name in the database"
  }
  set cx [expr {$sx / $count / $dbu}]
  set cy [expr {$sy / $count / $dbu}]
  set distance [expr {abs($cx - $dx / $dbu) + abs($cy - $dy / $dbu)}]
  if {$distance < $::env(TOP_ECO_FAR_LOAD_UM)} continue
  insert_buffer -buffer_cell $::env(TOP_ECO_LOAD_BUFFER) -load_pins $pins -location [list $cx $cy] \
    -buffer_name eco_load_$far_buffers
  puts [format "ECO route: %d loads of %s buffered at (%.1f, %.1f), %.1f um from their driver" \
    [llength $pins] $net_name $cx $cy $distance]
  incr far_buffers
}
puts "ECO route: $far_buffers far load groups buffered"

# The tree's root net from a clock port is repaired as a clock net: in run T10 the pclk port fed a buffer 320 um away.
repair_clock_nets -max_wire_length $::env(TOP_TRUNK_SPACING)
# No wire-length limit here: the extracted wires show each net's real slew, and every buffer costs a net to route.
# Under case analysis repair_design leaves the scan enable's net alone, so the test inputs are released meanwhile.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[expr {1e12 * [sta::worst_slack_scene $fast min]}] < 0.0} {
  repair_timing -hold -hold_margin 0
}

# Delay each port path below the margin by a buffer ahead of the cell that drives its endpoint, so that no new pin
# lands on the register's scan input, which the router could not reach in run T30 (DRT-1231)
set hold_buffers 0
for {set round 0} {$round < 3} {incr round} {
  # read every path before the first buffer, since a buffer leaves the found paths stale
  set loads {}
  foreach path_end [port_hold_misses] {
    set pins [[$path_end path] pins]
    set port ""
    foreach pin [lrange $pins 1 end] {
      if {[$pin is_top_level_port]} {
        set port [get_full_name $pin]
        break
      }
    }
    if {[[lindex $pins 1] is_top_level_port]} {
      puts "ECO route: $port drives [get_full_name [lindex $pins 0]] with no cell between, left as it is"
      continue
    }
    set load [lindex $pins 2]
    lappend loads [list $load [expr {1e12 * [$path_end slack]}] $port]
  }
  foreach entry $loads {
    lassign $entry load slack port
    insert_buffer -buffer_cell $::env(TOP_ECO_HOLD_BUFFER) -load_pins [list $load] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    puts [format "ECO route: hold buffer before %s, %.1f ps at FF from %s" [get_full_name $load] $slack $port]
    incr hold_buffers
  }
  if {[llength $loads] == 0} break
}
puts "ECO route: $hold_buffers hold buffers on paths from input ports"

# Legalize the new and changed cells with every other cell held
set changed {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Route the nets of the new and changed cells again
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $rerouted [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
    dict set rerouted [$net getName] 1
  }
}
puts "ECO route: [llength $changed] cells new or changed, [dict size $rerouted] nets to route again"
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc [file join $reports eco_route_drc.rpt] -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO route: detailed routing took [expr {[clock seconds] - $start}] s, $violations violations left"

# The estimate after the repair: extracted wires on the nets kept, the placement estimate on the new ones
lassign [misses] slew_after cap_after hold_after setup_after
puts $report "repair buffers"
puts $report "changed_cells [llength $changed]\nrerouted_nets [dict size $rerouted]\nroute_violations $violations"
puts $report [format "after_slew_misses %d\nafter_cap_misses %d\nafter_hold_ps %.1f\nafter_setup_ps %.1f" \
  $slew_after $cap_after $hold_after $setup_after]
foreach inst $changed {
  puts $report "cell [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts [format "ECO route: after, %d slew and %d capacitance misses, hold %.1f ps at FF, setup %.1f ps at SS" \
  $slew_after $cap_after $hold_after $setup_after]
if {$violations > 0} {
  error "ECO route: $violations routing violations left"
}

write_db [file join $results 5_eco_route.odb]
