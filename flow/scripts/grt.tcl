# Global routing and repair
set corners {slow fast}
set input_db 4_shift.odb
source [file join [file dirname [info script]] load.tcl]

# constraints and wire models
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

# leave part of each layer to the detailed router
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# route
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# repair on the routed estimate, then route the changed nets again
global_route -start_incremental
if {$::env(SLEW_MARGIN) > 0} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS)
set bypassed {}
if {$::env(GATE_ENABLE_BYPASS)} {
  source [file join [file dirname [info script]] gate_enables.tcl]
  set bypassed [bypass_gate_enable_holds $::env(HOLD_CELLS)]
  if {[llength $bypassed]} {
    repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS)
  }
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports congestion_repair.rpt]
check_placement -verbose
global_connect

# ASAP7's technology LEF has no antenna rules, so this only confirms that
check_antennas -report_file [file join $reports antenna.txt]

# report
estimate_parasitics -global_routing
set report [open [file join $reports grt.txt] w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
close $report
if {$::env(GATE_ENABLE_BYPASS)} {
  report_gate_enable_bypass [gate_enable_copies]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports grt_worst_path.txt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $reports grt_worst_hold.txt]

write_db [file join $results 5_grt.odb]
