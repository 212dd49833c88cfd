# Top ECO on the routed database
set input_db 5_route.odb
set corners 1
source [file join [file dirname [info script]] top_load.tcl]

set block [ord::get_db_block]

# Read the routed wires' parasitics
# They come from a session of their own: extraction rewrites the wires in memory and drops the router's patches,
# so a database written after it broke minimum area and enclosure rules in thousands of places (run T7).
set spef [file join $results 5_eco_input.spef]
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]

proc slacks {} {
  global slow fast
  return [list [expr {1e12 * [sta::worst_slack_scene $slow max]}] [expr {1e12 * [sta::worst_slack_scene $fast min]}] \
    [sta::total_negative_slack -max]]
}

# Cells that may change flavour: logic and flops of the top, not the partitions, the monitor, fill or clock buffers
set sequential {^(DFF|SDF|ICG|DHL|DLL|ASYNC)}
proc swappable {inst} {
  set cell [get_property $inst ref_name]
  return [regexp {_ASAP7_75t_(R|L)$} $cell]
}
proc slvt_of {cell} {
  regsub {_ASAP7_75t_(R|L)$} $cell {_ASAP7_75t_SL} name
  return $name
}

# Whether a path's data part starts at an input port: walking back from the endpoint, a port comes before any pin
# of a register, a partition, the monitor or another cell that is not plain logic
proc starts_at_port {path_end} {
  global sequential
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[$pin is_top_level_port]} { return 1 }
    set cell [get_property [$pin instance] ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell] || [regexp $sequential $cell]} { return 0 }
  }
  return 0
}

# The cells on a path's data part, from the endpoint back to the launching register or port
proc data_cells {path_end} {
  global sequential
  set cells {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} break
    set cell [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell]} break
    lappend cells $inst
    if {[regexp $sequential $cell]} break
  }
  return [lsort -unique $cells]
}

lassign [slacks] setup_before hold_before tns_before
puts [format "ECO: before, setup %.1f ps at SS, hold %.1f ps at FF, TNS %.1f ps" $setup_before $hold_before $tns_before]

# Swap the cells of each failing setup path to SLVT
# The three flavours of an ASAP7 cell share outline, pins and blockages, so the routed wires stay valid and no net
# is routed again. A swap that puts a hold path at FF below the floor is taken back.
set hold_floor [expr {min(0.0, $hold_before)}]
set swapped [dict create]
set reverted 0
for {set round 0} {$round < $::env(TOP_ECO_ROUNDS)} {incr round} {
  set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
  if {[llength $failing] == 0} break
  set changed {}
  foreach path_end $failing {
    foreach inst [data_cells $path_end] {
      if {![swappable $inst]} continue
      set name [get_full_name $inst]
      if {[dict exists $swapped $name]} continue
      set old [get_property $inst ref_name]
      replace_cell $inst [lindex [get_lib_cells */[slvt_of $old]] 0]
      dict set swapped $name $old
      lappend changed $name
    }
  }
  # take back the swaps that stand on a hold path now below the floor
  set holding [find_timing_paths -path_delay min -scenes fast -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $hold_floor]
  foreach path_end $holding {
    if {[$path_end slack] * 1e12 >= $hold_floor} continue
    foreach inst [data_cells $path_end] {
      set name [get_full_name $inst]
      if {$name ni $changed} continue
      replace_cell $inst [lindex [get_lib_cells */[dict get $swapped $name]] 0]
      dict unset swapped $name
      incr reverted
    }
  }
  lassign [slacks] setup hold tns
  puts [format "ECO: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps, TNS %.1f ps" \
    $round [llength $changed] $setup $hold $tns]
  if {[llength $changed] == 0} break
}

# Slow a cell of each failing hold path at FF
# The tree stage and the global route repair hold with a margin, but the routed wires can still leave a miss: in run
# T30, -0.8 ps from scan_in[49] to a CORDIC register's scan input, and the routed ECO's hold buffer on that pin could
# not be reached by the router (DRT-1231). A slower flavour of one cell on the path (SLVT to LVT, LVT to RVT) adds
# delay at FF without changing a wire. A swap that takes setup at SS below where it stood is taken back. A path from
# an input port is mended below a margin (TOP_ECO_PORT_HOLD_MARGIN_PS): flat timing counts port budgets from the mean
# clock arrival of both levels, and in run T32 it read -4.8 ps at FF from scan_in[48] where the top's own timing read
# +12.2 ps.
proc slower_of {cell} {
  if {[regsub {_ASAP7_75t_SL$} $cell {_ASAP7_75t_L} name]} { return $name }
  if {[regsub {_ASAP7_75t_L$} $cell {_ASAP7_75t_R} name]} { return $name }
  return ""
}
set setup_floor [expr {min(0.0, [lindex [slacks] 0])}]
set port_margin [expr {1e-12 * $::env(TOP_ECO_PORT_HOLD_MARGIN_PS)}]
set slowed [dict create]
for {set round 0} {$round < $::env(TOP_ECO_ROUNDS)} {incr round} {
  set holding [find_timing_paths -path_delay min -scenes fast -group_path_count 100 -endpoint_path_count 1]
  # Read every path before the first swap, since a swap leaves the found paths stale
  set candidates {}
  foreach path_end $holding {
    set margin [expr {[starts_at_port $path_end] ? $port_margin : 0.0}]
    if {[$path_end slack] >= $margin} continue
    lappend candidates [data_cells $path_end]
  }
  set changed 0
  foreach cells $candidates {
    foreach inst $cells {
      set old [get_property $inst ref_name]
      set new [slower_of $old]
      if {$new eq ""} continue
      replace_cell $inst [lindex [get_lib_cells */$new] 0]
      if {1e12 * [sta::worst_slack_scene $slow max] < $setup_floor} {
        replace_cell $inst [lindex [get_lib_cells */$old] 0]
        continue
      }
      dict set slowed [get_full_name $inst] [list $old $new]
      incr changed
      break
    }
  }
  lassign [slacks] setup hold tns
  puts [format "ECO: hold round %d, %d cells slowed, setup %.1f ps, hold %.1f ps" $round $changed $setup $hold]
  if {$changed == 0} break
}

# Share of SLVT cells among the top's own standard cells
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr total
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}

lassign [slacks] setup_after hold_after tns_after
set report [open [file join $reports eco.txt] w]
puts $report [format "before_setup_ps %.1f\nbefore_hold_ps %.1f\nbefore_tns_ps %.1f" $setup_before $hold_before $tns_before]
puts $report [format "after_setup_ps %.1f\nafter_hold_ps %.1f\nafter_tns_ps %.1f" $setup_after $hold_after $tns_after]
puts $report "swapped_cells [dict size $swapped]\nreverted_swaps $reverted"
puts $report [format "slvt_cells %d of %d (%.2f%%)" $slvt $total [expr {100.0 * $slvt / max($total, 1)}]]
dict for {name old} $swapped {
  puts $report "swap $name $old [slvt_of $old]"
}
puts $report "slowed_cells [dict size $slowed]"
dict for {name cells} $slowed {
  puts $report "slow $name [join $cells { }]"
}
close $report
puts [format "ECO: after, setup %.1f ps at SS, hold %.1f ps at FF, TNS %.1f ps; %d cells swapped, %d taken back, %d slowed" \
  $setup_after $hold_after $tns_after [dict size $swapped] $reverted [dict size $slowed]]
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 > [file join $reports eco_worst_path.txt]
report_check_types -max_slew -max_capacitance -violators > [file join $reports eco_electrical.txt]

write_db [file join $results 5_eco.odb]
