# Port buffers, repair and detailed placement
set input_db 3_place.odb
source [file join [file dirname [info script]] load.tcl]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement

# Buffer every port but the clock
# buffer_ports skips inputs under case analysis, so the test inputs get their buffers by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set net [[$block findBTerm $port] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne $::env(PORT_BUFFER)} {
      incr loads
    }
  }
  if {[llength [$net getITerms]] > 0 && $loads == [llength [$net getITerms]]} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer \
      -net_name ${port}_buffered
  }
}

# One tie cell per load pin
# Synthesis gives each constant one tie cell. The SRAMs' write masks made one net of 384 pins along the
# six pin edges, whose wiring shorted to an SRAM's VSS pin in detailed routing. Tie nets that drive a
# port are left to the scan stitching, which removes them.
set tie_ports {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match TIE* [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] > 2} {
      set lib_cell [get_lib_cells */[$master getName]]
      lappend tie_ports "[get_name [get_property $lib_cell library]]/[$master getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach tie_port [lsort -unique $tie_ports] {
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_port
}
# the original tie cells are left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 \
        && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# Repair slew, capacitance and fanout, then legalize
# The scan enable drives every scan flop. Under case analysis repair_design leaves its net alone, so the
# test inputs are released while their nets are buffered and held again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# repair setup on the legal placement, since legalization moves cells by up to 15 um beside the macros
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# report
estimate_parasitics -placement
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set report [open [file join $reports dplace.txt] w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
puts $report "placed_cells $cells"
puts $report "cell_area_um2 [format %.1f $cell_area]"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > [file join $reports dplace_endpoints.txt]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports dplace_worst_path.txt]

# connect the supplies of the buffers added here
global_connect

write_db [file join $results 3_dplace.odb]
