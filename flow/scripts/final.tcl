# Fill, netlist, DEF and parasitics
set corners {slow fast}
set input_db 5_route_fix.odb
source [file join [file dirname [info script]] load.tcl]

# fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database and DEF ahead of extraction, which drops the router's patches
set block [ord::get_db_block]
write_db [file join $results 6_final.odb]
write_def [file join $results 6_final.def]
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] [file join $results 6_final.v]

# extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $results 6_final.spef]

# time the extracted layout at both corners
# The parasitics come first: the constraints set the port budgets from the clock's mean arrival as it reads, which
# must be the extracted one.
read_spef -corner slow [file join $results 6_final.spef]
read_spef -corner fast [file join $results 6_final.spef]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set report [open [file join $reports final.txt] w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports final_worst_path.txt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $reports final_worst_hold.txt]
