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

# Leaves across a stack of blocks
#
# The tree builder clusters sinks by distance, so a leaf can take flops from both sides of a stack of SRAMs. Its
# wire then runs round the stack through a bay: in run P13 such a leaf of a write gate reached 61.3 ps of clock-pin
# slew at TT (limit 60). A second buffer on the far side, fed from the same parent (run P14), cured the slew but moved
# the detour to the parent net, and the far flops arrived 27 ps later at SS, the latest of the partition.
# move_clock_leaves_across_blocks therefore moves the flops of every leaf (a tree net with no tree buffer among its
# loads) that lie across the blocks' common x span from the leaf's buffer to the nearest leaf of the same gated tree
# whose buffer and loads are all on their side. Where no such leaf exists the far side gets a buffer of its own, fed
# from the net above the leaf's parent, so that one buffer fewer makes up for the wire round the stack. The tree's
# dummy loads stay where they are. The caller splits leaves that the moved flops overload, and legalizes.
#
# buffers: the tree's buffer cells

proc clock_leaf_root {net buffers} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ni $buffers} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc clock_leaf_subtree {root buffers} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set branch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $buffers} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
          set branch 1
        }
      }
    }
    if {!$branch && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc move_clock_leaves_across_blocks {buffers} {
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

  # find the leaves with loads beyond both sides of the span
  set crossing {}
  foreach net [$block getNets] {
    set driver [clock_leaf_driver $net $buffers]
    if {$driver eq ""} continue
    lassign [clock_leaf_sinks $net] flops children blocks
    set branch 0
    foreach child $children {
      if {[[[$child getInst] getMaster] getName] in $buffers} {
        set branch 1
      }
    }
    if {$branch || [llength $flops] < 2} continue
    set xs [lmap flop [concat $flops $children] {lindex [[$flop getInst] getLocation] 0}]
    if {[tcl::mathfunc::min {*}$xs] < $span_x0 && [tcl::mathfunc::max {*}$xs] > $span_x1} {
      lappend crossing $net
    }
  }

  set moved 0
  set split 0
  foreach net $crossing {
    set driver [clock_leaf_driver $net $buffers]
    lassign [clock_leaf_sinks $net] flops
    set east_driver [expr {[lindex [$driver getLocation] 0] >= $middle}]
    set far {}
    foreach flop $flops {
      lassign [[$flop getInst] getLocation] x y
      if {($x >= $middle) != $east_driver} {
        lappend far [list $flop $x $y]
      }
    }
    if {![llength $far]} continue
    set sx 0
    set sy 0
    foreach point $far {
      incr sx [lindex $point 1]
      incr sy [lindex $point 2]
    }
    set far_x [expr {$sx / [llength $far]}]
    set far_y [expr {$sy / [llength $far]}]

    # nearest leaf of the same gated tree wholly on the far side
    set best ""
    set best_distance 0
    foreach leaf [clock_leaf_subtree [clock_leaf_root $net $buffers] $buffers] {
      if {$leaf eq $net} continue
      set leaf_driver [clock_leaf_driver $leaf $buffers]
      if {$leaf_driver eq ""} continue
      lassign [clock_leaf_sinks $leaf] leaf_flops leaf_children leaf_blocks
      if {![llength $leaf_flops] || [llength $leaf_blocks]} continue
      set points [concat [list [$leaf_driver getLocation]] \
        [lmap iterm [concat $leaf_flops $leaf_children] {[$iterm getInst] getLocation}]]
      set wholly 1
      foreach point $points {
        if {([lindex $point 0] >= $middle) == $east_driver} {
          set wholly 0
        }
      }
      if {!$wholly} continue
      lassign [$leaf_driver getLocation] lx ly
      set distance [expr {abs($lx - $far_x) + abs($ly - $far_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }

    if {$best eq ""} {
      # no leaf there: a buffer of the same cell for the far side, fed one level higher to make up for the detour
      set feed [[$driver findITerm A] getNet]
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $buffers} {
          set feed [[[$iterm getInst] findITerm A] getNet]
        }
      }
      set name [$driver getName]_side
      set suffix 0
      while {[$block findInst ${name}_$suffix] ne "NULL"} {
        incr suffix
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] ${name}_$suffix]
      set best [odb::dbNet_create $block [$net getName]_side_$suffix]
      $best setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $best
      $buffer setLocation $far_x $far_y
      $buffer setPlacementStatus PLACED
      incr split
    }
    foreach point $far {
      set flop [lindex $point 0]
      set inst [$flop getInst]
      set pin [[$flop getMTerm] getName]
      $flop disconnect
      [$inst findITerm $pin] connect $best
    }
    puts "Clock leaves: [llength $far] flops of [$net getName] moved across the blocks to [$best getName]"
    incr moved [llength $far]
  }
  puts "Clock leaves: [llength $crossing] leaves across the blocks, $moved flops moved, $split new buffers"
}
