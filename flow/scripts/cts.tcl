# Clock tree
set corners {slow fast}
set input_db 3_chains.odb
source [file join [file dirname [info script]] load.tcl]

# constraints and wire models
read_sdc $::env(SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(REPAIR_DONT_USE)
unset_dont_use $::env(HOLD_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own and clocks them well ahead of the flops, so each SRAM is
# hung on a register leaf beside it once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins held off the tree"

# build the tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets

# Move tree buffers that landed on an SRAM to the side of their loads
# The tree builder puts branch points at the centres of its sub-regions, some of them inside the SRAM column.
# Legalized to the nearest side, such a buffer can end up across the column from its loads, and the branch then
# crosses the column through a channel. Its wire took 100 ps more than the tree's estimate after global routing.
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set key [$box yMin]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] x0 y0 x1 y1
    dict set columns $key [list [expr {min($x0, [$box xMin])}] $y0 [expr {max($x1, [$box xMax])}] $y1]
  } else {
    dict set columns $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS) || [$inst getPlacementStatus] eq "FIRM"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {key column} $columns {
    lassign $column column_x0 column_y0 column_x1 column_y1
    if {$x < $column_x0 || $x > $column_x1 || $y < $column_y0 || $y > $column_y1} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} break
    set sum 0
    set count 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found load_x load_y
        set sum [expr {$sum + $load_x}]
        incr count
      }
    }
    if {$count == 0} break
    set width [expr {[$box xMax] - [$box xMin]}]
    if {$sum / $count < ($column_x0 + $column_x1) / 2} {
      set new_x [expr {$column_x0 - $width - 2 * $dbu}]
    } else {
      set new_x [expr {$column_x1 + 2 * $dbu}]
    }
    $inst setLocation $new_x [$box yMin]
    incr moved
    break
  }
}
puts "Clock tree: $moved buffers moved off the SRAMs toward their loads"

# Give each SRAM a clock buffer of its own at the depth of the nearest register leaf
# Each SRAM's two clock pins load 50 fF, as much as a hundred flops, so on a register leaf they pushed its flops'
# clock-pin slew to 90 ps in run P4 (limit 60). The buffer takes the leaf's input, so the SRAM is clocked at the
# leaf's depth.
proc ungated {inst clock_net} {
  while {1} {
    set input [[$inst findITerm A] getNet]
    if {$input eq $clock_net} {
      return 1
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUFFERS)} {
      return 0
    }
    set inst $driver
  }
}

# Find the register leaves from the flops' clock pins
# The tree builder gives the clock gates a tree of their own, nearer the root, and its leaves drive no flop. A leaf
# taken from that tree clocked SRAM 4 about 110 ps ahead of the other SRAMs in run P18, so only leaves that drive flops
# directly, with buffers alone back to the clock port, are taken.
set leaves {}
set seen [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [dict exists $seen [$driver getName]]} continue
  dict set seen [$driver getName] 1
  if {[[$driver getMaster] getName] ni $::env(CTS_BUFFERS) || ![ungated $driver $clock_net]} continue
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(CTS_BUFFERS)} {
      set branch 1
    }
  }
  if {!$branch} {
    set box [$driver getBBox]
    lappend leaves [list $driver [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "Clock tree: [llength $leaves] register leaves for the SRAM clock buffers"
if {[llength $sram_pins] && ![llength $leaves]} {
  error "Clock tree: no leaf buffer found for the SRAM clock pins"
}
set sram_buffer_master [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_nets [dict create]
foreach iterm $sram_pins {
  set sram [$iterm getInst]
  if {![dict exists $sram_nets [$sram getName]]} {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf leaf_inst lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_inst
        set best_distance $distance
      }
    }
    # step up the tree to clock the SRAM ahead of its writers
    set feed [[$best findITerm A] getNet]
    for {set level 0} {$level < $::env(CTS_SRAM_ADVANCE_LEVELS)} {incr level} {
      set driver ""
      foreach driver_iterm [$feed getITerms] {
        if {[$driver_iterm isOutputSignal]} {
          set driver [$driver_iterm getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ni $::env(CTS_BUFFERS)} break
      set feed [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $sram_buffer_master clkbuf_sram_[llength [dict keys $sram_nets]]]
    set net [odb::dbNet_create $block clknet_sram_[llength [dict keys $sram_nets]]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    # stand the buffer clear of the SRAM's edge, where the rows end and the rails are fed from one side only
    set sram_box [$sram getBBox]
    set inset [expr {$::env(CTS_SRAM_BUFFER_INSET) * $dbu}]
    if {$inset > 0} {
      if {$x - [$sram_box xMin] < [$sram_box xMax] - $x} {
        set x [expr {[$sram_box xMin] - $inset}]
      } else {
        set x [expr {[$sram_box xMax] + $inset}]
      }
    }
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set sram_nets [$sram getName] $net
    puts [format "Clock tree: %s clocked by %s from net %s, %d levels above leaf %s %.1f um away" [$sram getName] \
      [$buffer getName] [$feed getName] $level [$best getName] [expr {$best_distance / double($dbu)}]]
  }
  $iterm connect [dict get $sram_nets [$sram getName]]
}

# Split the leaves whose clock-pin slew would pass the limit, and keep each leaf on one side of the SRAMs
source [file join [file dirname [info script]] clock_leaves.tcl]
repair_clock_leaves $::env(CTS_BUFFERS) $::env(CTS_LEAF_SLEW_PS) 4
move_clock_leaves_across_blocks $::env(CTS_BUFFERS)
repair_clock_leaves $::env(CTS_BUFFERS) $::env(CTS_LEAF_SLEW_PS) 4

# legalize the clock buffers
estimate_parasitics -placement
detailed_placement

# Time against the built tree
# The port budgets follow the mean clock arrival, so the constraints are read again once the tree exists.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# repair setup, then hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
if {$::env(GATE_ENABLE_BYPASS)} {
  source [file join [file dirname [info script]] gate_enables.tcl]
  set bypassed [bypass_gate_enable_holds $::env(HOLD_CELLS)]
  if {[llength $bypassed]} {
    estimate_parasitics -placement
    report_gate_enable_bypass $bypassed
    # an enable whose own hold needs delay gets it on its own branch
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
    report_gate_enable_bypass $bypassed
  }
}
detailed_placement
check_placement -verbose
global_connect

# report
estimate_parasitics -placement
set report [open [file join $reports cts.txt] w]
puts $report "worst_slack_ps [format %.1f [sta::worst_slack -max]]"
puts $report "total_negative_slack_ps [format %.1f [sta::total_negative_slack -max]]"
puts $report "worst_hold_slack_ps [format %.1f [sta::worst_slack -min]]"
close $report
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
report_clock_min_period
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > [file join $reports cts_worst_path.txt]
report_checks -path_delay min -fields {slew cap fanout} -digits 1 > [file join $reports cts_worst_hold.txt]

write_db [file join $results 4_cts.odb]
