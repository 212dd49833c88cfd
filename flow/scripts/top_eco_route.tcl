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
report_check_types -max_slew -max_capacitance -violators > [file join $reports eco_route_before.txt]

set report [open [file join $reports eco_route.txt] w]
puts $report [format "before_slew_misses %d\nbefore_cap_misses %d\nbefore_hold_ps %.1f\nbefore_setup_ps %.1f" \
  $slew_before $cap_before $hold_before $setup_before]
if {$slew_before == 0 && $cap_before == 0 && $hold_before >= 0.0} {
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
# The tree's root net from a clock port is repaired as a clock net: in run T10 the pclk port fed a buffer 320 um away.
repair_clock_nets -max_wire_length $::env(TOP_TRUNK_SPACING)
# No wire-length limit here: the extracted wires show each net's real slew, and every buffer costs a net to route.
# Under case analysis repair_design leaves the scan enable's net alone, so the test inputs are released meanwhile.
# A net that the repair changes is routed again, and its new route can be worse than the estimate that the repair
# judged it by: in run T15 the repair upsized the driver of 28 scan-enable pins in a 78 um column to BUFx16f, which
# the estimate put under the 320 ps limit, and the routed net read 334 ps. The margin makes the repair split such a
# net rather than lean on a larger driver.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {[expr {1e12 * [sta::worst_slack_scene $fast min]}] < 0.0} {
  repair_timing -hold -hold_margin 0
}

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
