# Floorplan
source [file join [file dirname [info script]] load.tcl]

# read the netlist
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog [file join $results 1_synth.v]
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(SITE)] ne "NULL"} {
    set site [$lib findSite $::env(SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)

# snap a length in um to a grid in um
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Sizing
# Cell area counts flops at the size of their scan twin and one buffer per port but the clock.
set scan_master [$db findMaster $::env(SCAN_FLOP)]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[$master getName] in $::env(SCAN_PLAIN_FLOPS)} {
    set master $scan_master
    incr flops
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set ports [expr {[llength [$block getBTerms]] - 1}]
set buffer_area [expr {$ports * [$buffer_master getWidth] * [$buffer_master getHeight] / double($dbu * $dbu)}]
set placed_area [expr {($cell_area + $buffer_area) * (1.0 + $::env(REPAIR_GROWTH))}]
puts [format "Floorplan: cells %.1f um2 (%d flops as scan flops), port buffers %.1f um2, macros %.1f um2" \
  $cell_area $flops $buffer_area $macro_area]

# core of a given area at the set aspect ratio, snapped to sites and rows
proc core_box {area} {
  global site_width row_height margin
  set width [expr {sqrt($area / $::env(ASPECT))}]
  set width [snap $width $site_width]
  set height [snap [expr {$width * $::env(ASPECT)}] $row_height]
  return [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
}

proc die_box {core} {
  global margin
  lassign $core x0 y0 x1 y1
  return [list 0 0 [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Measure the share of taps and end caps on the first outline
lassign $::env(FIRST_OUTLINE) width height
set core [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
initialize_floorplan -die_area [die_box $core] -core_area $core -site $::env(SITE)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $::env(TAP_CELL)} {
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    odb::dbInst_destroy $inst
  }
}
lassign $core x0 y0 x1 y1
set tap_share [expr {$tap_area / (($x1 - $x0) * ($y1 - $y0))}]
puts [format "Floorplan: taps and end caps take %.2f%% of the first outline" [expr {100 * $tap_share}]]

# Size the core for the utilization target
set target $::env(UTILIZATION)
set core [core_box [expr {($placed_area + $macro_area) / ($target - $tap_share)}]]
initialize_floorplan -die_area [die_box $core] -core_area $core -site $::env(SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
lassign $core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Floorplan: core %.3f x %.3f um" $core_width $core_height]

# Order the SRAMs by the symbol bits they store
# Each SRAM's first data input is traced back to the symbol input bit that it carries.
proc traced_bit {inst} {
  set frontier [list [[$inst findITerm wdata_in\[0\]] getNet]]
  set seen {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^cr_symbols\\?\[(\d+)\\?\]$} [$bterm getName] -> bit]} {
          return $bit
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return -1
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_NAME)} {
    set bit [traced_bit $inst]
    if {$bit < 0} {
      error "Floorplan: no symbol input reaches [$inst getName]"
    }
    lappend srams [list [expr {$bit / 64}] [$inst getName] $inst]
  }
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 6} {
  error "Floorplan: expected six SRAMs, found [llength $srams]"
}

# Place the SRAMs as three back-to-back pairs in the middle of the width, SRAM 0 and 1 at the north
# The west SRAM of each pair faces its pins to the ports, the east one (MY) to the spine.
set sram_master [$db findMaster $::env(SRAM_NAME)]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set channel $::env(SRAM_CHANNEL)
set bay [expr {($core_height - 3 * $sram_height - 2 * $channel) / 2.0}]
if {$bay < 5.0} {
  error "Floorplan: bays of [format %.2f $bay] um at the ends of the SRAM stack are too short"
}
set west_x [snap [expr {$core_x0 + ($core_width - 2 * $sram_width) / 2.0}] 0.108]
foreach {index name inst} [concat {*}$srams] {
  set pair [expr {$index / 2}]
  set top [expr {$core_y1 - $bay - $pair * ($sram_height + $channel)}]
  set y [snap [expr {$top - $sram_height}] 0.144]
  if {$index % 2 == 0} {
    set x $west_x
    set orient R0
  } else {
    set x [expr {$west_x + $sram_width}]
    set orient MY
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: SRAM %d %s at (%.3f, %.3f) %s" $index $name $x $y $orient]
}

# Cut rows around the SRAMs and insert taps and end caps
lassign $::env(SRAM_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo_x -halo_width_y $halo_y

suppress_message PPL 70

# Place symbol pins on the outer (west) edge, lane by lane from X lane 0 at the north
# Each lane has its 12 input bits and then its 12 output bits. Phase and valid sit in the middle.
set pin_layer $::env(PIN_LAYER)
set symbol_pins {}
for {set lane 0} {$lane < 32} {incr lane} {
  if {$lane == 16} {
    for {set bit 0} {$bit < 24} {incr bit} {
      lappend symbol_pins "cr_phase\[$bit\]"
    }
    lappend symbol_pins cr_valid dm_valid
  }
  foreach bus {cr_symbols dm_symbols} {
    for {set bit [expr {12 * $lane}]} {$bit < 12 * $lane + 12} {incr bit} {
      lappend symbol_pins "$bus\[$bit\]"
    }
  }
}
set die_height [expr {$core_y1 + $margin}]
set die_width [expr {$core_x1 + $margin}]
set pitch $::env(SYMBOL_PIN_PITCH)
set track_offset 0.012
set track_pitch 0.048
set start [expr {$die_height / 2.0 + ([llength $symbol_pins] - 1) * $pitch / 2.0}]
set start [expr {$track_offset + floor(($start - $track_offset) / $track_pitch) * $track_pitch}]
set y $start
foreach pin $symbol_pins {
  place_pin -pin_name $pin -layer $pin_layer -location [list 0 $y] -pin_size {0.24 0.024} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "Floorplan: %d symbol pins on the west edge from y = %.3f to %.3f um" \
  [llength $symbol_pins] $start [expr {$y + $pitch}]]

# Place the clock pin on the east edge in the middle of the north channel
set clock_y [expr {$core_y1 - $bay - $sram_height - $channel / 2.0}]
set clock_y [expr {$track_offset + round(($clock_y - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk -layer $pin_layer -location [list $die_width $clock_y] -pin_size {0.24 0.024} \
  -force_to_die_boundary

# Place spine pins on the east edge, centred and grouped by interface, clear of the clock pin
set spine_pins {}
foreach pattern {trace_phase* trace_flag* trace_acquiring* event_late* proposal_valid* proposal_quadrant* common_phase* common_valid* \
    commit_valid* commit_quadrant* cfg_* rst_n scan_en test_mode scan_in* scan_out*} {
  set group {}
  foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[string match $pattern $name] && $name ni $spine_pins} {
      lappend group $name
    }
  }
  lappend spine_pins {*}[lsort -dictionary $group]
}
set pitch $::env(SPINE_PIN_PITCH)
set y [expr {$die_height / 2.0 + [llength $spine_pins] * $pitch / 2.0}]
set y [expr {$track_offset + floor(($y - $track_offset) / $track_pitch) * $track_pitch}]
foreach pin $spine_pins {
  if {abs($y - $clock_y) < $pitch} {
    set y [expr {$y - 2 * $pitch}]
  }
  place_pin -pin_name $pin -layer $pin_layer -location [list $die_width $y] -pin_size {0.24 0.024} \
    -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
puts [format "Floorplan: %d spine pins on the east edge, clock at y = %.3f um" [llength $spine_pins] $clock_y]

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "Floorplan: port [$bterm getName] has no place"
  }
}

# Routing layers
$block setMinRoutingLayer [[[$db getTech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
$block setMaxRoutingLayer [[[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Report and save
set used [expr {$placed_area + $macro_area + $tap_share * $core_width * $core_height}]
set report [open [file join $reports floorplan.txt] w]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "port_buffer_area_um2 %.1f" $buffer_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "planned_utilization %.4f" [expr {$used / ($core_width * $core_height)}]]
puts $report [format "sram_bays_um %.3f" $bay]
close $report
puts [format "Floorplan: planned utilization %.2f%%" [expr {100 * $used / ($core_width * $core_height)}]]
write_db [file join $results 2_floorplan.odb]
