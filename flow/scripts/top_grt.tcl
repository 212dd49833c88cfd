# Top global routing
set input_db 4_cts.odb
set corners 1
source [file join [file dirname [info script]] top_load.tcl]

# constraints and wire models
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(TOP_CLOCK_WIRE_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)

# Buffer the partition inputs that lie far from their drivers
# The partition's view limits its data inputs to 80 ps of transition, and the estimate used by the repair below keeps
# a wire's input slew at its far end. In run T8 six cfg pins of partitions 6 and 7 reached 192 ps after extraction
# with 0.08 ns in the estimate. Each input pin farther than TOP_PIN_REACH from its driver gets a buffer of its own
# beside it, so that the last wire is short. The repair rounds below buffer nets again, so every round ends with
# this pass: in run T10 a repair moved the driver of partition_4's cfg_acquire_rate[0] 60 um away after the pass,
# and the pin read 140.7 ps at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set reach [expr {$::env(TOP_PIN_REACH) * $dbu}]
set pin_buffers 0
proc buffer_far_pins {} {
  global block dbu centre_x reach pin_buffers
  set added 0
  foreach partition [partition_instances $block] {
    foreach iterm [$partition getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] in {clk scan_en test_mode}} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      lassign [[$driver getInst] getLocation] driver_x driver_y
      set box [$iterm getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= $reach} continue
      set step [expr {$pin_x < $centre_x ? 1.5 : -1.5}]
      set name pin_buffer_$pin_buffers
      insert_buffer -buffer_cell $::env(TOP_PIN_BUFFER) \
        -load_pins [get_pins [$partition getName]/[[$iterm getMTerm] getName]] \
        -location [list [expr {$pin_x / double($dbu) + $step}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      incr pin_buffers
      incr added
    }
  }
  return $added
}
set added [buffer_far_pins]
detailed_placement
check_placement -verbose
global_connect
puts "Global route: $added partition input pins buffered"

# Route signals on M2 to M7, the clock trunk on M6 and M7
# Supplies alone use M8 and M9. The trunk's range holds for every clock net above the leaf nets.
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_TRUNK_LAYERS)
foreach {layer adjustment} $::env(TOP_ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -guide_file [file join $results route.guide] -congestion_iterations 100 \
  -congestion_report_file [file join $reports congestion.rpt] -verbose
puts "Global route: took [expr {[clock seconds] - $start}] s"

# Repair on the routed parasitics, then route the whole top again
# The repair works on the last route's parasitics, and each pass below routes every net again. In run T6 the
# incremental routing inside the repair stopped twice with GRT-0228 (an edge usage of 65535, on M6 and on M4), and
# before that, in run T4, nets that the repair changed kept their old guides. The slew margin covers the routed
# wire's detours. In run T6 one round left -62.1 ps on the second pass against about 0 on the first, because the
# repair could not see how the next pass would route the nets it changed; a second round repairs on the second
# pass's parasitics, where most nets keep their routes.
estimate_parasitics -global_routing
for {set round 1} {$round <= $::env(TOP_GRT_REPAIR_ROUNDS)} {incr round} {
  puts "Global route: round $round before repair, setup [format %.1f [sta::worst_slack -max]] ps,\
hold [format %.1f [sta::worst_slack -min]] ps"
  set start [clock seconds]
  repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH) -slew_margin $::env(TOP_SLEW_MARGIN) -cap_margin $::env(TOP_SLEW_MARGIN)
  # Removing buffers would bring back wires longer than TOP_MAX_WIRE_LENGTH: in run T11 a 162 um net was left
  # with 327 ps of slew after extraction once the setup repair had removed 41 buffers.
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS) -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(TOP_GRT_HOLD_MARGIN_PS)
  puts "Global route: round $round repair took [expr {[clock seconds] - $start}] s, setup\
[format %.1f [sta::worst_slack -max]] ps on this pass's parasitics"

  # Buffer the partition inputs whose drivers the repair moved away, and legalize the new buffers
  puts "Global route: round $round, [buffer_far_pins] more partition input pins buffered"
  detailed_placement
  check_placement -verbose
  global_connect

  # A full pass gives every net new guides, the repair's buffers included (8.5 minutes in run T5)
  set start [clock seconds]
  global_route -guide_file [file join $results route.guide] -congestion_iterations 100 \
    -congestion_report_file [file join $reports congestion_final.rpt] -verbose
  puts "Global route: pass [expr {$round + 1}] took [expr {[clock seconds] - $start}] s"
  estimate_parasitics -global_routing
}
puts "Global route: after [expr {$round - 1}] repair rounds, setup [format %.1f [sta::worst_slack -max]] ps,\
hold [format %.1f [sta::worst_slack -min]] ps"

# Check antennas
# The kit's technology LEF has no antenna rules, so this check finds nothing to hold a net to.
check_antennas -report_file [file join $reports antenna.txt]

# Report slack at both corners
set report [open [file join $reports grt.txt] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report "${corner}_worst_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]"
  puts $report "${corner}_worst_hold_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]"
}
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports grt_worst_path.txt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $reports grt_worst_hold.txt]

write_db [file join $results 5_grt.odb]
