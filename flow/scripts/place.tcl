# Global placement
set input_db 2_scan.odb
source [file join [file dirname [info script]] load.tcl]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# place
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement {*}$options

# Keep clock buffers out of both inner corners
# OpenROAD has no blockage for clock buffers alone, so an exclusive region covers each corner. The logic
# cells that global placement put there join its group, except clock gates, and every cell added later (tree
# and repair buffers) is kept out by legalization, which also moves the clock gates out. The region is made after global placement, which diverges on
# a region with an empty group.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(KEEPOUT_SIZE) keepout_width keepout_height
set keepout_width [expr {round($keepout_width * $dbu)}]
set keepout_height [expr {round($keepout_height * $dbu)}]
set x0 [expr {[$core xMax] - $keepout_width}]
set corners [dict create \
  north [list $x0 [expr {[$core yMax] - $keepout_height}] [$core xMax] [$core yMax]] \
  south [list $x0 [$core yMin] [$core xMax] [expr {[$core yMin] + $keepout_height}]]]

# Give each corner its own region, so that legalization never moves a cell from one corner to the other
set kept 0
dict for {corner box} $corners {
  set region [odb::dbRegion_create $block clock_keepout_$corner]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region clock_keepout_${corner}_cells]
  lassign $box bx0 by0 bx1 by1
  foreach inst [$block getInsts] {
    # clock gates stay out of the group, so that legalization moves them out of the corner with the tree's buffers
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
      $group addInst $inst
      incr kept
    }
  }
}
puts "Place: $kept cells held in the clock-buffer keep-outs"

# report
estimate_parasitics -placement
set report [open [file join $reports place.txt] w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "keepout_cells $kept"
close $report
report_worst_slack -max
report_tns

# connect the supplies of the buffers added here
global_connect

write_db [file join $results 3_place.odb]
