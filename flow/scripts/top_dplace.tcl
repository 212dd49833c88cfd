# Top port buffers, repair, detailed placement and timing
set input_db 3_place.odb
source [file join [file dirname [info script]] top_load.tcl]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)
estimate_parasitics -placement

# Buffer every port but the clocks
# buffer_ports skips inputs under case analysis, so the test inputs get their buffers by insert_buffer.
set start [clock seconds]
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

# Keep the pclk registers together
# The placer pulled u_monitor_if.start_q, whose only load is the monitor's start pin, 290 um south of the other
# pclk registers, and its clock then came down a leaf wire of that length (467 ps of slew on the routed top of run
# T6). A pclk register farther than TOP_PCLK_REACH from the median of the pclk registers goes to that median, and
# the repair below buffers its data wire, which has the 4 ns period to spare.
set dbu [$block getDbUnitsPerMicron]
set registers {}
foreach iterm [[$block findNet pclk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  lappend registers $inst
}
set xs [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 0}]]
set ys [lsort -integer [lmap inst $registers {lindex [$inst getLocation] 1}]]
set median_x [lindex $xs [expr {[llength $xs] / 2}]]
set median_y [lindex $ys [expr {[llength $ys] / 2}]]
set reach [expr {$::env(TOP_PCLK_REACH) * $dbu}]
foreach inst $registers {
  lassign [$inst getLocation] x y
  if {abs($x - $median_x) + abs($y - $median_y) <= $reach} continue
  puts [format "Dplace: %s moved from (%.1f, %.1f) to the pclk registers' median (%.1f, %.1f)" [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$median_x / double($dbu)}] [expr {$median_y / double($dbu)}]]
  $inst setLocation $median_x $median_y
}

# Place the broadcast registers among the partitions they feed
# Global placement sees the same length for a net that spans the spine wherever its driver stands inside that span,
# so a register that feeds every partition settles beside its source. In runs P7 and T10 the configuration registers
# stood at the north end (cfg_flag_threshold_q[4] at y = 584 um) and reached partition_7's pins near y = 70 um
# through ten buffers (551 ps at SS), the worst path of flat timing (-11.3 ps). A register whose output, through
# buffers and inverters, reaches TOP_BROADCAST_PARTITIONS partitions or more and nothing else goes with those
# inverters to the centre of the pins it reaches, if its input has TOP_BROADCAST_SLACK_PS of setup slack here to
# cover the longer wire from its source. The buffers of its output tree, placed for the old position, are removed,
# and the repair below buffers both wires again. A register that also feeds the top's own logic stays: in one
# trial the reset register, whose tree of 500 buffers reaches every spine flop, came back from the repair as a
# chain of 30 buffers in series (-221 ps).
proc broadcast_tree {inst} {
  set cells {}
  set pins {}
  set others 0
  set front [list $inst]
  while {[llength $front]} {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          set load_inst [$load getInst]
          set master [$load_inst getMaster]
          if {$load_inst eq $inst} {
            # the register's own scan input, joined to its output until the chains are stitched
            continue
          } elseif {[$master isBlock]} {
            lappend pins $load
          } elseif {![regexp {^(BUF|INV)} [$master getName]]} {
            incr others
          } elseif {$load_inst ni $cells} {
            lappend cells $load_inst
            lappend next $load_inst
          }
        }
      }
    }
    set front $next
  }
  return [list $cells $pins $others]
}
# The monitor's clock-buffer zone holds no cells, so a centre inside it moves to the zone's nearer edge, and all such
# registers to the same edge: in run T11 the legalizer split them across the zone, and the scan enable's net that
# joined both halves read 413 ps of slew after extraction.
set monitor_box [[$block findInst u_thermal_monitor] getBBox]
set zone_y0 [expr {[$monitor_box yMin] - $::env(MONITOR_CLOCK_ZONE) * $dbu}]
set zone_y1 [expr {[$monitor_box yMax] + $::env(MONITOR_CLOCK_ZONE) * $dbu}]
set moves {}
foreach register [all_registers -cells] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] isBlock]} continue
  lassign [broadcast_tree $inst] cells pins others
  set partitions [lsort -unique [lmap pin $pins {[$pin getInst] getName}]]
  if {[llength $partitions] < $::env(TOP_BROADCAST_PARTITIONS)} continue
  if {$others > 0} {
    puts [format "Dplace: %s feeds %d partitions and stays, with %d loads of its own logic" [$inst getName] \
      [llength $partitions] $others]
    continue
  }
  set data_pin [get_pins -quiet [get_full_name $register]/D]
  if {[llength $data_pin] != 1} continue
  set input_slack [get_property $data_pin slack_max]
  if {$input_slack < $::env(TOP_BROADCAST_SLACK_PS)} {
    puts [format "Dplace: %s feeds %d partitions and stays, input slack %.1f ps" [$inst getName] \
      [llength $partitions] $input_slack]
    continue
  }
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
  set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
  set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
  if {$y > $zone_y0 && $y < $zone_y1} {
    set y [expr {$y - $zone_y0 < $zone_y1 - $y ? round($zone_y0 - 2 * $dbu) : round($zone_y1 + 2 * $dbu)}]
  }
  lappend moves [list $inst $cells $x $y [llength $partitions]]
}
set removed {}
foreach move $moves {
  lassign $move inst cells x y count
  set buffers [lmap cell $cells {
    if {![string match BUF* [[$cell getMaster] getName]]} continue
    set cell
  }]
  set inverters [lmap cell $cells {
    if {![string match INV* [[$cell getMaster] getName]]} continue
    set cell
  }]
  lassign [$inst getLocation] old_x old_y
  foreach cell [concat [list $inst] $inverters] {
    $cell setLocation $x $y
  }
  foreach buffer $buffers {
    if {[$buffer getName] ni $removed} {
      lappend removed [$buffer getName]
    }
  }
  puts [format "Dplace: %s feeds %d partitions, moved with %d inverters from (%.1f, %.1f) to (%.1f, %.1f)" \
    [$inst getName] $count [llength $inverters] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
# remove_buffers strips every buffer of the design when a name does not match, so the count is checked
proc buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
if {[llength $removed]} {
  set buffers_before [buffer_count]
  remove_buffers {*}$removed
  if {$buffers_before - [buffer_count] != [llength $removed]} {
    error "Dplace: [expr {$buffers_before - [buffer_count]}] buffers removed, [llength $removed] meant"
  }
}
puts "Dplace: [llength $moves] broadcast registers moved, [llength $removed] buffers of their trees removed"
detailed_placement
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then legalize
# Under case analysis repair_design leaves the scan enable's net alone, so the test inputs are released while
# their nets are buffered and held again afterwards.
unset_case_analysis [get_ports {scan_en test_mode}]
# The timer's estimate keeps a wire's input slew at its far end, while the extracted wire degrades it: on run T7's
# routed top, buffers 151 um apart on M3 read 36.7 ps of slew at global routing and 373 ps after extraction. Every
# top repair therefore keeps wires under TOP_MAX_WIRE_LENGTH.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# repair setup on the legal placement: the vote and the CORDIC span the spine
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
puts "Dplace: buffers, repair and legalization took [expr {[clock seconds] - $start}] s"

# Count the top's own cells
estimate_parasitics -placement
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# report slack at the slow corner with the derates and uncertainties of the constraints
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
report_checks -path_delay max -group_path_count 20 -format end > [file join $reports dplace_endpoints.txt]
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports dplace_worst_path.txt]

# report spine paths into and out of the partitions
set spine_inputs [get_pins {partition_*/common_* partition_*/commit_* partition_*/cfg_* partition_*/rst_n}]
set spine_outputs [get_pins {partition_*/trace_* partition_*/proposal_* partition_*/event_late*}]
report_checks -path_delay max -to $spine_inputs -group_path_count 10 -format end > [file join $reports spine_in.txt]
report_checks -path_delay max -to $spine_inputs -fields {slew cap fanout} -digits 1 >> [file join $reports spine_in.txt]
report_checks -path_delay max -from $spine_outputs -group_path_count 10 -format end > [file join $reports spine_out.txt]
report_checks -path_delay max -from $spine_outputs -fields {slew cap fanout} -digits 1 >> [file join $reports spine_out.txt]

# connect the supplies of the buffers added here
global_connect

write_db [file join $results 3_dplace.odb]
