# Top clock trees
set input_db 3_chains.odb
set corners 1
source [file join [file dirname [info script]] top_load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(TOP_CLOCK_WIRE_LAYERS)
set_routing_layers -signal $::env(TOP_MIN_ROUTING_LAYER)-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_TRUNK_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Find the spine, the partition clock pins and the monitor's clock-buffer zone
set partitions [partition_instances $block]
set spine_x0 [um [[[lindex $partitions 0] getBBox] xMax]]
set spine_x1 [um [[[lindex $partitions 1] getBBox] xMin]]
set spine_x [expr {($spine_x0 + $spine_x1) / 2.0}]
set die_y [um [[$block getDieArea] yMax]]
set monitor_box [[$block findInst u_thermal_monitor] getBBox]
set zone_y0 [expr {[um [$monitor_box yMin]] - $::env(MONITOR_CLOCK_ZONE)}]
set zone_y1 [expr {[um [$monitor_box yMax]] + $::env(MONITOR_CLOCK_ZONE)}]
set pair_y {}
for {set pair 0} {$pair < 4} {incr pair} {
  lappend pair_y [um [[[[lindex $partitions [expr {2 * $pair}]] findITerm clk] getBBox] yMin]]
}

# Lay out the clk trunk
# The trunk is a repeated line of TOP_TRUNK_BUFFER from the port to a split just north of the monitor's zone, then
# an H-tree down the spine: a branch north and a branch south, each with one repeater, a sub-split between the two
# pairs it serves, and one tap per pair that drives the pair's two partition clock pins. The split stands north of
# the pairs' centre, so the north branch jogs sideways in the spine by half the difference and both branches carry
# the same wire. The south branch crosses the zone on M7 without a buffer.
set port_box [[$block findBTerm clk] getBBox]
set port_x [um [$port_box xMin]]
set margin_y [expr {$die_y - 2.0}]
set split_y [expr {$zone_y1 + 4.0}]
set north_y [expr {([lindex $pair_y 0] + [lindex $pair_y 1]) / 2.0}]
set south_y [expr {([lindex $pair_y 2] + [lindex $pair_y 3]) / 2.0}]
set north_length [expr {$north_y - $split_y}]
set south_length [expr {$split_y - $south_y}]
set jog [expr {($south_length - $north_length) / 2.0}]
set over_zone [expr {$split_y - ($zone_y0 - 4.0)}]

# Place the repeaters of the line from the port to the split at equal spacing, none longer than TOP_TRUNK_SPACING
set feed_length [expr {($spine_x - $port_x) + ($margin_y - $split_y)}]
set segments [expr {int(ceil($feed_length / $::env(TOP_TRUNK_SPACING)))}]
set trunk [list clk_trunk_root clk $port_x $margin_y]
set driver clk_trunk_root
for {set segment 1} {$segment < $segments} {incr segment} {
  set distance [expr {$feed_length * $segment / $segments}]
  if {$distance <= $spine_x - $port_x} {
    set point [list [expr {$port_x + $distance}] $margin_y]
  } else {
    set point [list $spine_x [expr {$margin_y - ($distance - ($spine_x - $port_x))}]]
  }
  lappend trunk clk_trunk_feed_$segment $driver {*}$point
  set driver clk_trunk_feed_$segment
}
lappend trunk clk_trunk_split $driver $spine_x $split_y

# Place the two branches with the same wire to each repeater and each sub-split
lappend trunk \
  clk_trunk_south_repeater clk_trunk_split $spine_x [expr {$split_y - $over_zone}] \
  clk_trunk_south clk_trunk_south_repeater $spine_x $south_y \
  clk_trunk_north_repeater clk_trunk_split [expr {$spine_x + $jog}] [expr {$split_y + $over_zone - $jog}] \
  clk_trunk_north clk_trunk_north_repeater $spine_x $north_y
puts [format "Clock tree: feed %.1f um in %d segments, branches %.1f um, jog %.1f um" \
  $feed_length $segments [expr {$south_length}] $jog]

# Lay out the monitor's pclk feed
# In run T10 the tree builder fed the monitor's clock pin, 320 um south of the pclk port, from the port net itself:
# one wire to a stack of five repair buffers at y = 373 um, with 344 to 412 ps of slew at SS on the port net (the
# limit is 320). The port now drives two buffers beside it: pclk_root for the tree of the pclk registers, and the
# first of a repeated line of TOP_TRUNK_BUFFER, spaced as the clk trunk's feed, that runs down the spine to the edge
# of the monitor's zone, where its last buffer drives the monitor's clock pin.
set pclk_box [[$block findBTerm pclk] getBBox]
set pclk_x [expr {[um [$pclk_box xMin]] + 1.0}]
set monitor_clock_pin ""
foreach iterm [[$block findNet pclk] getITerms] {
  if {[[$iterm getInst] getName] eq "u_thermal_monitor"} {
    set monitor_clock_pin $iterm
  }
}
if {$monitor_clock_pin eq ""} {
  error "Clock tree: pclk reaches no clock pin of u_thermal_monitor"
}
lassign [$monitor_clock_pin getAvgXY] found pin_x pin_y
set pin_x [um $pin_x]
set pin_y [um $pin_y]
if {$pin_y < ([um [$monitor_box yMin]] + [um [$monitor_box yMax]]) / 2.0} {
  error "Clock tree: the monitor's clock pin at y = $pin_y um is not in its north half"
}
set end_x [expr {$pin_x + 3.0}]
set end_y [expr {$zone_y1 + 1.0}]
set pclk_length [expr {abs($end_x - $pclk_x) + ($margin_y - $end_y)}]
set pclk_segments [expr {int(ceil($pclk_length / $::env(TOP_TRUNK_SPACING)))}]
lappend trunk pclk_root pclk $pclk_x $margin_y
lappend trunk pclk_feed_0 pclk $pclk_x [expr {$margin_y - 1.5}]
set pclk_driver pclk_feed_0
for {set segment 1} {$segment <= $pclk_segments} {incr segment} {
  set distance [expr {$pclk_length * $segment / $pclk_segments}]
  set y [expr {max($margin_y - $distance, $end_y)}]
  set x [expr {$segment == $pclk_segments ? $end_x : $pclk_x}]
  lappend trunk pclk_feed_$segment $pclk_driver $x $y
  set pclk_driver pclk_feed_$segment
}
puts [format "Clock tree: pclk feed to the monitor %.1f um in %d segments" $pclk_length $pclk_segments]

# Sort the spine's flops to the pair nearest in height
set clk_net [$block findNet clk]
set sinks [$clk_net getITerms]
set flop_names [dict create]
set flop_pins [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[regexp {^partition_\d+$} [$inst getName]]} continue
  set y [um [lindex [$inst getLocation] 1]]
  set pair 0
  for {set other 1} {$other < 4} {incr other} {
    if {abs($y - [lindex $pair_y $other]) < abs($y - [lindex $pair_y $pair])} {
      set pair $other
    }
  }
  dict lappend flop_names $pair [$inst getName]
  dict lappend flop_pins $pair [[$iterm getMTerm] getName]
}
# A pair with no spine flop at its height gets no flop tap: in the 18 GBd grade's placement band none was near pair 3
set flop_pairs [lsort -integer [dict keys $flop_names]]

# Place the pair taps and the flop taps
# A pair's flop tap hangs on the pair's tap net, one stage below the partition clock pins, because the spine's own
# tree is about 80 ps shorter than the partition's.
for {set pair 0} {$pair < 4} {incr pair} {
  set branch [expr {$pair < 2 ? "clk_trunk_north" : "clk_trunk_south"}]
  lappend trunk clk_tap_$pair $branch $spine_x [lindex $pair_y $pair]
  if {$pair in $flop_pairs} {
    lappend trunk clk_flops_$pair clk_tap_$pair $spine_x [expr {[lindex $pair_y $pair] + 2.0}]
  }
}

# Move every clk sink to its tap: the pair's two partitions, and each flop to its pair's flop tap
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
foreach {name driver x y} $trunk {
  set inst [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  [$inst findITerm A] connect [$block findNet [expr {$driver in {clk pclk} ? $driver : "${driver}_out"}]]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}
set flop_loads {}
foreach pair $flop_pairs {
  set names [dict get $flop_names $pair]
  foreach name $names pin [dict get $flop_pins $pair] {
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet clk_flops_${pair}_out]
  }
  lappend flop_loads [llength $names]
}
foreach pair {0 1 2 3} {
  foreach index {0 1} {
    set iterm [[$block findInst partition_[expr {2 * $pair + $index}]] findITerm clk]
    $iterm disconnect
    $iterm connect [$block findNet clk_tap_${pair}_out]
  }
}
puts "Clock tree: flops by pair $flop_loads"
set pclk_loads 0
foreach iterm [[$block findNet pclk] getITerms] {
  set inst [$iterm getInst]
  if {[string match pclk_* [$inst getName]]} continue
  $iterm disconnect
  if {$iterm eq $monitor_clock_pin} {
    $iterm connect [$block findNet ${pclk_driver}_out]
  } else {
    $iterm connect [$block findNet pclk_root_out]
    incr pclk_loads
  }
}
puts "Clock tree: $pclk_loads pclk registers on pclk_root, the monitor on $pclk_driver"

# Legalize the trunk and fix it in place
# The legalizer moves only the new buffers, because every other cell is already legal.
detailed_placement
foreach {name driver x y} $trunk {
  set inst [$block findInst $name]
  [$block findInst $name] setPlacementStatus FIRM
  lassign [$inst getLocation] ix iy
  puts [format "Clock tree: %s at (%.3f, %.3f)" $name [um $ix] [um $iy]]
}

# Route the trunk at triple width and double spacing
# The tree builder's own rule would give its root nets double spacing alone. The trunk nets other than the tap
# nets drive buffers only, so the clock layer range puts them on M6 and M7. The deck bars widths that are an even
# multiple of the minimum (M6.W.3 and M7.W.3 on the double-width trunk of run T8), so the rule takes three times it.
create_ndr -name clock_trunk -width {M6 0.096 M7 0.096} -spacing {M6 0.064 M7 0.064}
foreach {name driver x y} $trunk {
  if {[string match clk_flops_* $name] || $name in [list pclk_root $pclk_driver]} continue
  assign_ndr -ndr clock_trunk -net ${name}_out
}
assign_ndr -ndr clock_trunk -net clk

# Build the balanced trees below the flop taps, and the pclk registers' tree
set tap_nets [lmap pair $flop_pairs {string cat clk_flops_ $pair _out}]
clock_tree_synthesis -clk_nets [concat $tap_nets pclk_root_out] -buf_list $::env(TOP_CTS_BUFFERS) \
  -root_buf $::env(TOP_TRUNK_BUFFER) -sink_clustering_enable \
  -sink_clustering_size $::env(TOP_CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(TOP_CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# Bring the tree's buffers back into the spine
# The tree builder puts branch points at the centres of its regions, many of them over a partition, and the
# legalizer then moved such a buffer to the die's edge or the partition's far side: in one trial, a branch below
# pair 1's tap crossed the 65 um partition four times and its flops came out 190 ps apart. Each buffer outside the
# spine goes to the centre of its loads, kept inside the spine.
set tree_buffers [concat $::env(TOP_CTS_BUFFERS) $::env(TOP_TRUNK_BUFFER)]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $tree_buffers || [$inst getPlacementStatus] eq "FIRM"} continue
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  if {[um $x] >= $spine_x0 && [um [expr {$x + $width}]] <= $spine_x1} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set sx [expr {$sx + $load_x}]
    set sy [expr {$sy + $load_y}]
    incr count
  }
  if {$count == 0} continue
  set new_x [expr {min(max($sx / $count, ($spine_x0 + 1.0) * $dbu), ($spine_x1 - 1.0) * $dbu - $width)}]
  $inst setLocation [expr {round($new_x)}] [expr {round($sy / $count)}]
  incr moved
}
puts "Clock tree: $moved tree buffers moved into the spine"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the partitions' own clock latency in their slow view
set channel [open $::env(PARTITION_LIB)]
set view [read $channel]
close $channel
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([^"]*)"\)} $view -> internal]} {
  error "Clock tree: no clock-tree latency in $::env(PARTITION_LIB)"
}
puts "Clock tree: partitions' own latency $internal ps"

# Level the trees by delay stages in front of their taps
# Port budgets count from the spine's flops, while the partitions capture inside, so each pair's flop tree and each
# pair's partition flops (pin arrival and own latency) should be clocked alike. The earliest group gets one more
# trunk buffer in front of its tap until every group is within one stage's delay of the latest. TOP_CTS_FLOP_OFFSET_PS
# is added to each flop group's arrival here, so that a negative offset levels the spine's flops later.
proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) < 1e9} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / max($count, 1)}]
}
set clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [get_full_name $pin] $pin
}
set groups [dict create]
for {set pair 0} {$pair < 4} {incr pair} {
  if {$pair in $flop_pairs} {
    set pins [lmap name [dict get $flop_names $pair] {dict get $clock_pins [string map {\\ {}} $name]/CLK}]
    dict set groups clk_flops_$pair [list $pins $::env(TOP_CTS_FLOP_OFFSET_PS)]
  }
  dict set groups clk_tap_$pair [list [get_pins "partition_[expr {2 * $pair}]/clk partition_[expr {2 * $pair + 1}]/clk"] $internal]
}
set stage_delay 40.0
for {set round 0} {$round < 40} {incr round} {
  set arrivals [dict map {tap group} $groups {
    lassign $group pins offset
    expr {[mean_arrival $pins] + $offset}
  }]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set earliest_tap ""
  dict for {tap arrival} $arrivals {
    if {$earliest_tap eq "" || $arrival < [dict get $arrivals $earliest_tap]} {
      set earliest_tap $tap
    }
  }
  if {$latest - [dict get $arrivals $earliest_tap] < $stage_delay} break
  set tap [$block findInst $earliest_tap]
  lassign [$tap getLocation] x y
  insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins [get_pins $earliest_tap/A] \
    -location [list [um $x] [um [expr {$y + 2000}]]] -buffer_name ${earliest_tap}_delay_$round
  estimate_parasitics -placement
}
dict for {tap arrival} $arrivals {
  if {[string match clk_flops_* $tap]} {
    set arrival [expr {$arrival - $::env(TOP_CTS_FLOP_OFFSET_PS)}]
  }
  puts [format "Clock tree: %s clocks its group at %.1f ps" $tap $arrival]
}
puts "Clock tree: [expr {$round}] delay stages added"

# Split the leaves whose clock-pin slew would pass the limit
# The tree builder's root and fanout buffers are the trunk's cell; the trunk itself is fixed and left alone.
source [file join [file dirname [info script]] clock_leaves.tcl]
repair_clock_leaves [concat $::env(TOP_CTS_BUFFERS) $::env(TOP_TRUNK_BUFFER)] $::env(CTS_LEAF_SLEW_PS) 6

# Delay the spine's early leaves
# The tree builder leaves a few branches a level short. In one trial 25 flops of pair 2 came 45 ps ahead of the
# rest, which alone set the skew. Each leaf whose earliest flop is more than TOP_CTS_TRIM_LEAD_PS ahead of the
# partitions' flops gets a trunk buffer in front of its own buffer, for up to three rounds.
estimate_parasitics -placement
set partition_flops [tcl::mathfunc::max {*}[lmap pair {0 1 2 3} {
  expr {[mean_arrival [get_pins "partition_[expr {2 * $pair}]/clk partition_[expr {2 * $pair + 1}]/clk"]] + $internal}
}]]
for {set round 0} {$round < 3} {incr round} {
  set leaves [dict create]
  foreach pair $flop_pairs {
    foreach name [dict get $flop_names $pair] {
      set net [[[$block findInst $name] findITerm CLK] getNet]
      set arrival [get_property [dict get $clock_pins [string map {\\ {}} $name]/CLK] arrival_max_rise]
      if {![dict exists $leaves $net] || $arrival < [dict get $leaves $net]} {
        dict set leaves $net $arrival
      }
    }
  }
  set early 0
  dict for {net arrival} $leaves {
    if {$arrival >= $partition_flops - $::env(TOP_CTS_TRIM_LEAD_PS)} continue
    set driver [[$net getFirstOutput] getInst]
    if {[$driver getPlacementStatus] eq "FIRM"} continue
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell $::env(TOP_TRUNK_BUFFER) -load_pins [get_pins [$driver getName]/A] \
      -location [list [um $x] [um $y]] -buffer_name [$driver getName]_trim_$round
    incr early
  }
  puts "Clock tree: trim round $round, $early early leaves delayed"
  if {!$early} break
  estimate_parasitics -placement
}
detailed_placement

# Hold the clock buffers beside their sinks
# Where the spine is full, the legalizer moved leaf buffers up to 65 um from their flops (run T5), and those flops'
# clock pins then passed the slew limit. A buffer that ended up more than TOP_CLOCK_BUFFER_REACH from the centre
# of its loads goes back there, out of the monitor's zone, and is held while the legalizer moves logic cells aside.
set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]
}]
proc clock_buffer_site {x y width} {
  global rows
  set best ""
  foreach row $rows {
    lassign $row x0 y0 x1 y1 step orient
    if {$x1 - $x0 < $width} continue
    set site_x [expr {$x0 + $step * round((min(max($x, $x0), $x1 - $width) - $x0) / double($step))}]
    if {$site_x + $width > $x1} {
      set site_x [expr {$site_x - $step}]
    }
    set cost [expr {abs($site_x - $x) + abs($y0 - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $site_x $y0 $orient $step]
    }
  }
  return [lrange $best 1 end]
}
set reach [expr {$::env(TOP_CLOCK_BUFFER_REACH) * $dbu}]
set held {}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    lassign [$inst getLocation] x y
    lappend taken [list $y $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" || [[$inst getMaster] getType] ne "CORE"} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found load_x load_y
    set sx [expr {$sx + $load_x}]
    set sy [expr {$sy + $load_y}]
    incr count
  }
  if {$count == 0} continue
  set width [[$inst getMaster] getWidth]
  set target_x [expr {$sx / $count - $width / 2.0}]
  set target_y [expr {$sy / $count}]
  lassign [$inst getLocation] x y
  if {abs($x - $target_x) + abs($y - $target_y) <= $reach} continue
  if {$target_y > $zone_y0 * $dbu && $target_y < $zone_y1 * $dbu} {
    set target_y [expr {$target_y - $zone_y0 * $dbu < $zone_y1 * $dbu - $target_y ? ($zone_y0 - 1.0) * $dbu : ($zone_y1 + 1.0) * $dbu}]
  }
  lassign [clock_buffer_site $target_x $target_y $width] site_x site_y orient step
  foreach span $taken {
    lassign $span span_y span_x0 span_x1
    if {$span_y == $site_y && $site_x < $span_x1 && $site_x + $width > $span_x0} {
      set site_x [expr {$span_x0 + $step * int(ceil(($span_x1 - $span_x0) / double($step)))}]
    }
  }
  lappend taken [list $site_y $site_x [expr {$site_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
puts "Clock tree: [llength $held] clock buffers held beside their sinks"
estimate_parasitics -placement
report_clock_skew

# Time with the tree from here on
# The constraints count port budgets from the mean clock arrival, which changes once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "Clock tree: before repair, setup [format %.1f [sta::worst_slack -max]] ps,\
hold [format %.1f [sta::worst_slack -min]] ps"

# Repair setup and hold at both corners
set start [clock seconds]
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN_PS)
# A hold repair that runs out of buffers (RSZ-0060) keeps what it inserted, and the report shows what is left.
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)} message]} {
  puts "Clock tree: hold repair stopped: $message"
}
detailed_placement

# Repair hold on the shift paths
# Scan enable high selects the chains. Their hold checks share the functional clock edges and do not depend on
# the period, so the functional session repairs them as the shift mode times them.
set_case_analysis 1 [get_ports scan_en]
estimate_parasitics -placement
puts "Clock tree: shift hold before repair [format %.1f [sta::worst_slack -min]] ps"
if {[catch {repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN_PS)} message]} {
  puts "Clock tree: shift hold repair stopped: $message"
}
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose
puts "Clock tree: repair and legalization took [expr {[clock seconds] - $start}] s"

# Report slack at both corners
estimate_parasitics -placement
set report [open [file join $reports cts.txt] w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report "${corner}_worst_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]"
  puts $report "${corner}_worst_hold_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]"
}
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
close $report
report_clock_arrivals [file join $reports cts.txt]
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports cts_worst_path.txt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $reports cts_worst_hold.txt]

# connect the supplies of the buffers added here
global_connect

write_db [file join $results 4_cts.odb]
