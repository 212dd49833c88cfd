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

# Leaves across a stack of blocks: one buffer a side
#
# The tree builder clusters sinks by distance, so a leaf can take flops from both sides of a stack of SRAMs. Its
# wire then runs round the stack through a bay, and in run P13 such a leaf of a write gate reached 61.3 ps of
# clock-pin slew at TT (limit 60) on sinks about 20 um apart across the stack. split_clock_leaves_across_blocks
# gives every leaf (a tree net with no tree buffer among its loads) that has loads both west and east of the
# blocks' common x span a second buffer of the same cell, fed from the same net, for the sinks east of the span's
# middle, the tree's dummy loads included. Both halves keep their depth in the tree. The caller legalizes
# afterwards.
#
# buffers: the tree's buffer cells
proc split_clock_leaves_across_blocks {buffers} {
  set block [ord::get_db_block]
  set span ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$span eq ""} {
      set span [list [$box xMin] [$box xMax]]
    } else {
      lassign $span x0 x1
      set span [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    }
  }
  if {$span eq ""} {
    error "Clock leaves: no block found to split leaves across"
  }
  lassign $span span_x0 span_x1
  set middle [expr {($span_x0 + $span_x1) / 2}]
  set split 0
  foreach net [$block getNets] {
    set driver [clock_leaf_driver $net $buffers]
    if {$driver eq ""} continue
    lassign [clock_leaf_sinks $net] flops children blocks
    # the tree's dummy loads (clkload*) go with the flops; a tree buffer among the loads makes the net a branch
    set branch 0
    foreach child $children {
      if {[[[$child getInst] getMaster] getName] in $buffers} {
        set branch 1
      }
    }
    set flops [concat $flops $children]
    if {$branch || [llength $flops] < 2} continue
    set west {}
    set east {}
    set beyond_west 0
    set beyond_east 0
    foreach flop $flops {
      lassign [[$flop getInst] getLocation] x y
      if {$x < $middle} {
        lappend west [list $flop $x $y]
      } else {
        lappend east [list $flop $x $y]
      }
      if {$x < $span_x0} {
        set beyond_west 1
      }
      if {$x > $span_x1} {
        set beyond_east 1
      }
    }
    if {!$beyond_west || !$beyond_east} continue
    set name [$driver getName]_side
    set suffix 0
    while {[$block findInst ${name}_$suffix] ne "NULL"} {
      incr suffix
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_$suffix]
    set new_net [odb::dbNet_create $block [$net getName]_side_$suffix]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $new_net
    # each buffer at the centre of its side's sinks
    foreach group [list $east $west] inst [list $buffer $driver] {
      set sx 0
      set sy 0
      foreach point $group {
        incr sx [lindex $point 1]
        incr sy [lindex $point 2]
      }
      $inst setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
      $inst setPlacementStatus PLACED
    }
    foreach point $east {
      set flop [lindex $point 0]
      set inst [$flop getInst]
      set pin [[$flop getMTerm] getName]
      $flop disconnect
      [$inst findITerm $pin] connect $new_net
    }
    puts "Clock leaves: [$net getName] split at the blocks, [llength $west] sinks west and [llength $east] east"
    incr split
  }
  puts "Clock leaves: $split leaves split across the blocks"
  return $split
}
