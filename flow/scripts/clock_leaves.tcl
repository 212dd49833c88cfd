# Clock leaves: sinks off branch nets, and tree nets split until their sinks' slew meets a target
#
# The tree builder leaves some flops on nets that also drive tree buffers, where the wire is long and the slew
# high, and some of its nets come out with more wire than their buffer drives within the clock-pin slew limit.
# repair_clock_leaves moves each such flop to the nearest leaf below its net, then splits every tree net whose worst
# sink slew, estimated from placement at the slow corner, is above the target while its own buffer's input is not
# (a net whose input is already slow is left until its parent has been split): a second buffer of the same cell,
# fed from the same net, takes the half of the sinks on one side. Both halves keep their depth in the tree. Blocks
# (SRAMs, partitions) stay on the original buffer, and fixed buffers (a pre-placed trunk) are left alone. The caller
# legalizes afterwards.
#
# buffers: the tree's buffer cells; target_ps: worst sink slew allowed; rounds: split rounds at most

proc clock_leaf_driver {net buffers} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] in $buffers \
        && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      return $inst
    }
  }
  return ""
}

proc clock_leaf_sinks {net} {
  set flops {}
  set buffers {}
  set blocks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend blocks $iterm
    } elseif {[$master isSequential]} {
      lappend flops $iterm
    } else {
      lappend buffers $iterm
    }
  }
  return [list $flops $buffers $blocks]
}

proc clock_leaf_worst_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc repair_clock_leaves {buffers target_ps rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # flops on branch nets go one level down, to the nearest leaf that the same net drives
  set moved 0
  foreach net [$block getNets] {
    set driver [clock_leaf_driver $net $buffers]
    if {$driver eq ""} continue
    lassign [clock_leaf_sinks $net] flops children blocks
    if {![llength $flops] || ![llength $children]} continue
    set leaves {}
    foreach child $children {
      set child_inst [$child getInst]
      if {[[$child_inst getMaster] getName] ni $buffers} continue
      set child_net [[$child_inst findITerm Y] getNet]
      if {$child_net eq "NULL"} continue
      lassign [clock_leaf_sinks $child_net] child_flops
      if {![llength $child_flops]} continue
      lassign [$child_inst getLocation] x y
      lappend leaves [list $child_net $x $y]
    }
    if {![llength $leaves]} continue
    foreach flop $flops {
      lassign [[$flop getInst] getLocation] fx fy
      set best ""
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_net x y
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      set inst [$flop getInst]
      set pin [[$flop getMTerm] getName]
      $flop disconnect
      [$inst findITerm $pin] connect $best
      incr moved
    }
  }
  puts "Clock leaves: $moved flops moved from branch nets to leaves"

  # split the tree nets whose worst sink slew is over the target, parents before children
  set split 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set over {}
    foreach net [$block getNets] {
      set driver [clock_leaf_driver $net $buffers]
      if {$driver eq ""} continue
      lassign [clock_leaf_sinks $net] flops children blocks
      set sinks [concat $flops $children]
      if {[llength $sinks] < 2} continue
      set slew [clock_leaf_worst_slew $net]
      if {$slew <= $target_ps} continue
      set input_slew [get_property [get_pins [$driver getName]/A] slew_max]
      if {$input_slew > $target_ps} continue
      lappend over [list $net $driver $sinks $slew]
    }
    puts "Clock leaves: round $round, [llength $over] nets over [format %.0f $target_ps] ps at a sound input"
    if {![llength $over]} break
    foreach item $over {
      lassign $item net driver flops slew
      # split across the longer side of the sinks' box
      set points {}
      foreach flop $flops {
        lassign [[$flop getInst] getLocation] x y
        lappend points [list $flop $x $y]
      }
      set xs [lmap point $points {lindex $point 1}]
      set ys [lmap point $points {lindex $point 2}]
      set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
        ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      set moving [lrange $points $half end]
      set staying [lrange $points 0 [expr {$half - 1}]]
      # the new buffer at the centre of the sinks it takes, the old one at the centre of those it keeps
      set name [$driver getName]_split
      set suffix 0
      while {[$block findInst ${name}_$suffix] ne "NULL"} {
        incr suffix
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_$suffix]
      set new_net [odb::dbNet_create $block [$net getName]_split_$suffix]
      $new_net setSigType CLOCK
      [$buffer findITerm A] connect [[$driver findITerm A] getNet]
      [$buffer findITerm Y] connect $new_net
      foreach group [list $moving $staying] inst [list $buffer $driver] {
        set sx 0
        set sy 0
        foreach point $group {
          incr sx [lindex $point 1]
          incr sy [lindex $point 2]
        }
        $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $inst setPlacementStatus PLACED
      }
      foreach point $moving {
        set flop [lindex $point 0]
        set inst [$flop getInst]
        set pin [[$flop getMTerm] getName]
        $flop disconnect
        [$inst findITerm $pin] connect $new_net
      }
      incr split
    }
  }
  estimate_parasitics -placement
  set left 0
  foreach net [$block getNets] {
    if {[clock_leaf_driver $net $buffers] eq ""} continue
    if {[clock_leaf_worst_slew $net] > $target_ps} {
      incr left
    }
  }
  puts "Clock leaves: $split nets split, $left nets still over [format %.0f $target_ps] ps"
}
