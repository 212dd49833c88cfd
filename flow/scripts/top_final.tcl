# Top final views
set input_db 5_eco_route.odb
set corners 1
source [file join [file dirname [info script]] top_load.tcl]

set block [ord::get_db_block]

# fill the rows and connect the supplies of every cell
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

# write the database, netlist and DEF ahead of extraction
write_db [file join $results 6_final.odb]
write_verilog [file join $results 6_final.v]
write_def [file join $results 6_final.def]

# Extract parasitics
# The kit has one set of extraction rules, used for every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TOP_RCX_RULES)
write_spef [file join $results 6_final.spef]

# Report timing on the extracted wires
# The parasitics come first: the constraints set the port budgets from the clock's mean arrival as it reads, which
# must be the extracted one. Read the other way round, run T15 reported -1.3 ps of hold at FF on partition_4's
# symbol inputs, where the extracted arrival gives +7.1 ps.
foreach corner {slow fast} {
  read_spef -corner $corner [file join $results 6_final.spef]
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
}
set report [open [file join $reports final.txt] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report "${corner}_worst_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]"
  puts $report "${corner}_worst_hold_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]"
}
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "core_cells $cells"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
