# Top global placement
set input_db 2_scan.odb
source [file join [file dirname [info script]] top_load.tcl]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# place
set options [list -density $::env(TOP_PLACE_DENSITY)]
if {$::env(PLACE_TIMING)} {
  lappend options -timing_driven
}
set start [clock seconds]
global_placement {*}$options
puts "Place: global placement took [expr {[clock seconds] - $start}] s"

# report
estimate_parasitics -placement
set report [open [file join $reports place.txt] w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
close $report
report_worst_slack -max
report_tns

# connect the supplies of the buffers added here
global_connect

write_db [file join $results 3_place.odb]
