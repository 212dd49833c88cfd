# Top global placement
set input_db 2_scan.odb
source [file join [file dirname [info script]] top_load.tcl]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Hold the spine's logic in a band centred on the monitor
# Global placement pulled the whole spine's logic north of the monitor in run T14 (median y of the vote, commit and
# proposal registers about 420 um against the monitor's 338), so the paths to the south pairs crossed up to 340 um
# twice. With TOP_PLACE_BAND_UTIL above 0, blockages above and below a band leave it just the room that the cells
# need at that utilization, and are removed once the cells are placed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_blockages {}
if {$::env(TOP_PLACE_BAND_UTIL) > 0} {
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set monitor_box [[$block findInst u_thermal_monitor] getBBox]
  set halo [expr {$::env(MONITOR_HALO) * $dbu}]
  set centre [expr {([$monitor_box yMin] + [$monitor_box yMax]) / 2}]
  set spine_width [expr {$::env(TOP_SPINE) * $dbu}]
  set gap [expr {[$monitor_box yMax] - [$monitor_box yMin] + 2 * $halo}]
  set height [expr {$gap + $cell_area * $dbu * $dbu / $::env(TOP_PLACE_BAND_UTIL) / $spine_width}]
  set band_y0 [expr {round($centre - $height / 2)}]
  set band_y1 [expr {round($centre + $height / 2)}]
  set die [$block getDieArea]
  lappend band_blockages [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $band_y0]
  lappend band_blockages [odb::dbBlockage_create $block [$die xMin] $band_y1 [$die xMax] [$die yMax]]
  puts [format "Place: %.0f um2 of cells held between y = %.1f and %.1f um" $cell_area \
    [expr {$band_y0 / double($dbu)}] [expr {$band_y1 / double($dbu)}]]
}

# place
set options [list -density $::env(TOP_PLACE_DENSITY)]
if {$::env(PLACE_TIMING)} {
  lappend options -timing_driven
}
set start [clock seconds]
global_placement {*}$options
puts "Place: global placement took [expr {[clock seconds] - $start}] s"
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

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
