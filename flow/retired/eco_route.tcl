# Partition ECO with routing: hold misses of the extracted layout
# Not part of the build or CI, and not a working repair. It was tried as a stage between route_fix and final on run
# P19's routed database (commit 1f699c9, with ECO_HOLD_MARGIN_PS = 4 and the stage's make rules, which were taken out
# again). The repair put one hold buffer on the path from scan_in[0] and routed 2 nets again, but the detailed router's
# first iteration then checked the whole layout and stood at 633,768 violations at 80% after ten minutes, so the run
# was stopped. The global route's hold margin (GRT_HOLD_MARGIN_PS) took its place.
#
# The global route's estimate and the extracted wires can differ by about 12 ps of clock skew at a flop (run P19:
# +10.1 ps at the global route, -1.9 ps extracted, at a scan input behind its port buffer). The repair works on the
# extracted parasitics, the new cells are legalized with every other cell held, the nets of the new and changed cells
# lose their wires, and the incremental global route and the detailed router route those nets again. A database
# without a hold miss passes through unchanged.
set corners 1
set input_db 5_route_fix.odb
source [file join [file dirname [info script]] load.tcl]

# extract and time at both corners
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $results 5_eco_input.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(REPAIR_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

set hold_before [sta::worst_slack -min]
set setup_before [sta::worst_slack -max]
puts [format "ECO route: before, hold %.1f ps at FF, setup %.1f ps at SS" $hold_before $setup_before]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $reports eco_route_hold_before.txt]
set report [open [file join $reports eco_route.txt] w]
puts $report [format "before_hold_ps %.1f\nbefore_setup_ps %.1f" $hold_before $setup_before]
if {$hold_before >= 0.0} {
  puts $report "repair none"
  close $report
  puts "ECO route: nothing to repair, the database passes through"
  write_db [file join $results 5_eco_route.odb]
  exit
}

# repair hold on the extracted wires
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)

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
set hold_after [sta::worst_slack -min]
set setup_after [sta::worst_slack -max]
puts $report "repair hold"
puts $report "changed_cells [llength $changed]\nrerouted_nets [dict size $rerouted]\nroute_violations $violations"
puts $report [format "after_hold_ps %.1f\nafter_setup_ps %.1f" $hold_after $setup_after]
foreach inst $changed {
  puts $report "cell [$inst getName] [[$inst getMaster] getName]"
}
close $report
puts [format "ECO route: after, hold %.1f ps at FF, setup %.1f ps at SS" $hold_after $setup_after]
if {$violations > 0} {
  error "ECO route: $violations routing violations left"
}

write_db [file join $results 5_eco_route.odb]
