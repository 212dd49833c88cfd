# Top floorplan
source [file join [file dirname [info script]] top_load.tcl]

# read the netlist
foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_verilog [file join $results 1_synth.v]
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Find the partitions and the monitor
set partitions [partition_instances $block]
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set monitor [$block findInst u_thermal_monitor]
if {$monitor eq "NULL" || [[$monitor getMaster] getName] ne "thermal_monitor"} {
  error "Floorplan: no thermal_monitor instance u_thermal_monitor"
}
set monitor_master [$monitor getMaster]
set monitor_width [um [$monitor_master getWidth]]
set monitor_height [um [$monitor_master getHeight]]
puts [format "Floorplan: partition %.3f x %.3f um, monitor %.3f x %.3f um" \
  $partition_width $partition_height $monitor_width $monitor_height]

# Size the die from the partition
# The spine takes up the rounding of the width, so that the die is on the site and track grid.
set strip $::env(TOP_STRIP)
set channel $::env(TOP_CHANNEL)
set die_width [snap_up [expr {2 * $strip + 2 * $partition_width + $::env(TOP_SPINE)}] 0.432]
set die_height [snap_up [expr {2 * $strip + 4 * $partition_height + 3 * $channel}] [expr {2 * $row_height}]]
set spine_x0 [expr {$strip + $partition_width}]
set spine_x1 [expr {$die_width - $strip - $partition_width}]
set spine_width [expr {$spine_x1 - $spine_x0}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
  -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, spine %.3f um" $die_width $die_height $spine_width]

# Place the partitions in four mirrored pairs, pair 0 at the north
# Even partitions sit on the west (R0), odd ones on the east (MY), so every copy faces its symbol pins outward.
# Heights are on the 0.048 um M4 track pitch, so that partition pins and die pins share tracks.
set partition_rows {}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> index
  set pair [expr {$index / 2}]
  set y [snap [expr {$die_height - $strip - $partition_height - $pair * ($partition_height + $channel)}] 0.048]
  if {$index % 2 == 0} {
    set x $strip
    set orient R0
  } else {
    set x [expr {$die_width - $strip - $partition_width}]
    set orient MY
  }
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  dict set partition_rows $pair $y
  puts [format "Floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# Check the channels between pairs
for {set pair 0} {$pair < 3} {incr pair} {
  set gap [expr {[dict get $partition_rows $pair] - [dict get $partition_rows [expr {$pair + 1}]] - $partition_height}]
  if {$gap > $::env(TOP_CHANNEL_MAX) || $gap < 0} {
    error [format "Floorplan: channel below pair %d is %.3f um, limit %.1f" $pair $gap $::env(TOP_CHANNEL_MAX)]
  }
  puts [format "Floorplan: channel below pair %d is %.3f um" $pair $gap]
}

# Place the monitor mid-spine, centred on the channel between pairs 1 and 2
# That channel's middle is the die's middle within the track snap, and centring on it splits the clock-buffer zone
# evenly over the partitions' 30 um keep-outs above and below.
set channel_middle [expr {([dict get $partition_rows 1] + [dict get $partition_rows 2] + $partition_height) / 2.0}]
set monitor_x [snap [expr {($spine_x0 + $spine_x1 - $monitor_width) / 2.0}] 0.048]
set monitor_y [snap [expr {$channel_middle - $monitor_height / 2.0}] 0.048]
$monitor setOrient R0
$monitor setLocation [dbu $monitor_x] [dbu $monitor_y]
$monitor setPlacementStatus FIRM
puts [format "Floorplan: u_thermal_monitor at (%.3f, %.3f)" $monitor_x $monitor_y]

# Keep cells out of the monitor's halo
set halo $::env(MONITOR_HALO)
set halo_box [list [expr {$monitor_x - $halo}] [expr {$monitor_y - $halo}] \
  [expr {$monitor_x + $monitor_width + $halo}] [expr {$monitor_y + $monitor_height + $halo}]]
lassign $halo_box halo_x0 halo_y0 halo_x1 halo_y1
odb::dbBlockage_create $block [dbu $halo_x0] [dbu $halo_y0] [dbu $halo_x1] [dbu $halo_y1]

# Keep every cell out of the monitor's clock-buffer zone, clipped to the spine
# OpenROAD has no blockage for clock buffers alone. An exclusive region holding the logic failed the legalizer's
# own region check in its top row (DPL-0008), so the zone holds no rows and a hard blockage instead, which keeps
# tree and repair buffers out along with the logic. The spine has room to spare. Where the zone reaches over
# partitions 2 to 5, their own keep-outs cover it.
set zone $::env(MONITOR_CLOCK_ZONE)
set zone_x0 [expr {max($monitor_x - $zone, $spine_x0)}]
set zone_x1 [expr {min($monitor_x + $monitor_width + $zone, $spine_x1)}]
set zone_y0 [expr {$monitor_y - $zone}]
set zone_y1 [expr {$monitor_y + $monitor_height + $zone}]
odb::dbBlockage_create $block [dbu $zone_x0] [dbu $zone_y0] [dbu $zone_x1] [dbu $zone_y1]

# Check that the monitor's LEF blocks signal routing over it below M7
# Its M5 obstruction stops short of the pin edge, so that the pins stay reachable from the north.
set blocked {}
foreach box [$monitor_master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  if {$layer ni $blocked} {
    error "Floorplan: the monitor's LEF has no obstruction on $layer"
  }
}

# Create rows in the strips and the spine only
# Rows stop short of the partitions by their halo and leave out the monitor's zone. Channels between pairs hold
# no cells, since they carry only routing. The first and last row are left out, because rails on the die edge lose
# their vias.
foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
set partition_halo $::env(TOP_PARTITION_HALO)
set west_strip [list 0 [expr {$strip - $partition_halo}]]
set east_strip [list [expr {$die_width - $strip + $partition_halo}] $die_width]
set spine [list [expr {$spine_x0 + $partition_halo}] [expr {$spine_x1 - $partition_halo}]]
set rows [expr {int(floor($die_height / $row_height + 1e-9))}]
set row_count 0

proc add_row {name x0 x1 y orient} {
  global block site site_width row_count
  set x0 [snap_up $x0 $site_width]
  set sites [expr {int(floor(($x1 - $x0) / $site_width + 1e-9))}]
  if {$sites < 8} {
    return
  }
  odb::dbRow_create $block $name $site [dbu $x0] [dbu $y] $orient HORIZONTAL $sites [$site getWidth]
  incr row_count
}

for {set index 1} {$index < $rows - 1} {incr index} {
  set y0 [expr {$index * $row_height}]
  set y1 [expr {$y0 + $row_height}]
  set orient [expr {$index % 2 == 0 ? "R0" : "MX"}]
  if {$y1 <= $strip - $partition_halo + 1e-6 || $y0 >= $die_height - $strip + $partition_halo - 1e-6} {
    add_row ROW_${index}_full 0 $die_width $y0 $orient
    continue
  }
  add_row ROW_${index}_west {*}$west_strip $y0 $orient
  add_row ROW_${index}_east {*}$east_strip $y0 $orient
  lassign $spine x0 x1
  if {$y1 > $zone_y0 && $y0 < $zone_y1} {
    add_row ROW_${index}_spine_west $x0 $zone_x0 $y0 $orient
    add_row ROW_${index}_spine_east $zone_x1 $x1 $y0 $orient
  } else {
    add_row ROW_${index}_spine $x0 $x1 $y0 $orient
  }
}
puts "Floorplan: $row_count rows in the strips and the spine"

# Insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

suppress_message PPL 70

# Place symbol pins on the die edge beside each partition
# Every top symbol port connects straight to one partition pin on the partition's outer edge. The die pin takes the
# same height and layer, so that its wire runs straight across the strip.
set pin_layer $::env(PIN_LAYER)
set symbol_pins 0
foreach inst $partitions {
  set box [$inst getBBox]
  set outer_x [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
  set die_x [expr {[$inst getOrient] eq "R0" ? 0 : $die_width}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set ports [$net getBTerms]
    if {[llength $ports] != 1} continue
    set port [lindex $ports 0]
    set name [$port getName]
    if {![regexp {^(cr|dm)\d_} $name]} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box xMin] != $outer_x && [$pin_box xMax] != $outer_x} {
      error "Floorplan: [$inst getName]/[[$iterm getMTerm] getName] is not on the partition's outer edge"
    }
    set y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $die_x $y] -pin_size {0.24 0.024} \
      -force_to_die_boundary
    incr symbol_pins
  }
}
puts "Floorplan: $symbol_pins symbol pins beside their partitions"

# Place clk and rst_n on the north edge near the northwest corner
set track_offset 0.012
set track_pitch 0.048
set x [expr {$track_offset + round(($::env(TOP_CLOCK_PIN_X) - $track_offset) / $track_pitch) * $track_pitch}]
foreach pin {clk rst_n} {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + 4 * $track_pitch}]
}

# Place APB, interrupt and test pins on the north edge at the spine, centred
set north_pins {pclk presetn apb_psel apb_penable apb_pwrite}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend north_pins "apb_paddr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_pins "apb_pwdata\[$bit\]" "apb_prdata\[$bit\]"
}
lappend north_pins apb_pready apb_pslverr irq test_mode scan_en
for {set chain 0} {$chain < 52} {incr chain} {
  lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch [expr {4 * $track_pitch}]
set span [expr {([llength $north_pins] - 1) * $pitch}]
if {$span > $spine_width} {
  error [format "Floorplan: %d north pins need %.2f um, the spine has %.2f" [llength $north_pins] $span $spine_width]
}
set x [expr {($spine_x0 + $spine_x1 - $span) / 2.0}]
set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
foreach pin $north_pins {
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -pin_size {0.024 0.24} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
puts [format "Floorplan: %d pins on the north edge at the spine, %.2f um" [llength $north_pins] $span]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Floorplan: port [$bterm getName] has no place"
  }
}

# Routing layers
$block setMinRoutingLayer [[$tech findLayer $::env(TOP_MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $::env(TOP_MAX_ROUTING_LAYER)] getRoutingLevel]
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER)

# Report and save
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL)} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set report [open [file join $reports floorplan.txt] w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "partition_um %.3f %.3f" $partition_width $partition_height]
puts $report [format "spine_um %.3f %.3f" $spine_x0 $spine_x1]
foreach inst $partitions {
  set box [$inst getBBox]
  puts $report [format "%s %.3f %.3f %s" [$inst getName] [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}
puts $report [format "u_thermal_monitor %.3f %.3f R0" $monitor_x $monitor_y]
puts $report [format "monitor_halo_um %.3f %.3f %.3f %.3f" {*}$halo_box]
puts $report [format "monitor_clock_zone_um %.3f %.3f %.3f %.3f" $zone_x0 $zone_y0 $zone_x1 $zone_y1]
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "row_area_um2 %.1f" $row_area]
puts $report [format "row_utilization %.4f" [expr {$cell_area / $row_area}]]
close $report
puts [format "Floorplan: %d cells, %.1f um2 in %.1f um2 of rows (%.1f%%)" $cells $cell_area $row_area \
  [expr {100 * $cell_area / $row_area}]]
write_db [file join $results 2_floorplan.odb]
