# Partition timing view and abstract
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)

# read this corner's Liberty alone
# With several corners loaded, every view would get the slow clock-to-output.
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db [file join $results 6_final.odb]
puts "Views: $corner view of 6_final.odb"

# read the constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the view.
set source [open $::env(SDC_FUNC)]
set lines [split [read $source] \n]
close $source
set sdc [file join $results views_$corner.sdc]
set channel [open $sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $channel $line
  }
}
close $channel
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef [file join $results 6_final.spef]

# write the timing view, and the LEF once
write_timing_model -library_name ${design}_$corner [file join $results ${design}_$corner.lib]

# Measure what the derates add to each data input's timing checks
# write_timing_model leaves out set_timing_derate, so that a top that derates the view's delay arcs does not derate
# them twice. The top derates the clock-to-output arcs, which then match the partition's own derated paths, but no
# derate reaches the setup and hold arcs, which stand for the derated path from the pin to the register less the
# derated clock path to that register. In runs P7 and T10 the top's sign-off read +7.5 ps on partition_7's
# cfg_flag_threshold[4] and flat timing -11.3 ps. Each input's setup and hold values grow by the slack that the
# derates take from it here, measured with a plain input delay of 0, whose reference latency is not derated.
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk scan_en test_mode}} continue
  lappend data_inputs $port
}
set_input_delay 0 -clock clk $data_inputs
proc input_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}
set derated [input_slacks $data_inputs]
unset_timing_derate
set plain [input_slacks $data_inputs]
set fold [dict create]
set largest 0.0
dict for {name properties} $derated {
  foreach {property check edge} {slack_max_rise setup rise slack_max_fall setup fall slack_min_rise hold rise
                                   slack_min_fall hold fall} {
    set with [dict get $properties $property]
    set without [dict get $plain $name $property]
    if {![string is double -strict $with] || ![string is double -strict $without] || abs($with) > 1e6} continue
    set delta [expr {$without - $with}]
    if {$delta < 0.0} {
      error "Views: derates improve $property of $name by [format %.2f [expr {-$delta}]] ps"
    }
    dict set fold $name $check $edge $delta
    set largest [expr {max($largest, $delta)}]
  }
}
puts [format "Views: derates fold into %d inputs' checks, at most %.1f ps" [dict size $fold] $largest]

# Give every data input a transition limit
# The view's arcs assume the clean edge that the partition was closed with. Without a limit the top's repair left
# 410 ps of slew at partition_7's cfg pins (run T5), where the first hold buffer then took 131 ps more than the view
# says, and flat timing read -137.6 ps where the top's sign-off read -1.4.
set view_file [file join $results ${design}_$corner.lib]
set channel [open $view_file]
set view [read $channel]
close $channel
set limited [regsub -all {(\n\s*pin\("[^"]+"\) \{\n\s*direction : input;\n)(\s*)(capacitance)} $view \
  "\\1\\2max_transition : $::env(VIEW_INPUT_MAX_TRANSITION_PS);\n\\2\\3" view]

# Add each input's derate share to its setup and hold values
set lines {}
set pin ""
set check ""
set edge ""
set in_values 0
set folded [dict create]
foreach line [split $view \n] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> found]} {
    set pin $found
    set check ""
  } elseif {[regexp {^\s*timing_type : (setup|hold)_rising;} $line -> found]} {
    set check $found
  } elseif {[regexp {^\s*timing_type : } $line]} {
    set check ""
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> found]} {
    set edge $found
  }
  if {$check ne "" && [regexp {^\s*values\(} $line]} {
    set in_values 1
  }
  if {$in_values} {
    if {![dict exists $fold $pin $check $edge]} {
      error "Views: $pin has a $check check on its $edge edge, and the derates were not measured there"
    }
    set delta [dict get $fold $pin $check $edge]
    set line [regsub -all {(-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?)} $line "\[format %.5f \[expr {\\1 + $delta}\]\]"]
    set line [subst -novariables -nobackslashes $line]
    dict set folded $pin 1
    if {[string match "*;*" $line]} {
      set in_values 0
    }
  }
  lappend lines $line
}
set view [join $lines \n]
if {[dict size $folded] != [dict size $fold]} {
  error "Views: derates measured on [dict size $fold] inputs, folded into [dict size $folded]"
}
puts "Views: derates folded into the checks of [dict size $folded] inputs"
set channel [open $view_file w]
puts -nonewline $channel $view
close $channel
puts "Views: transition limit on $limited input pins"
if {$corner eq "slow"} {
  # Describe each supply stripe as segments at the top's M6 strap pitch
  # The top's IR solver ties a block's pin shapes together and feeds the block at the centre of each shape. A
  # full-height stripe would take the whole partition's current in at its middle row, while the cells draw it all
  # along the stripe. The segments overlap the stripe exactly, so the abstract's geometry is unchanged.
  set block [ord::get_db_block]
  set step [expr {round($::env(VIEW_PIN_SEGMENT) * [$block getDbUnitsPerMicron])}]
  set segments 0
  foreach net {VDD VSS} {
    foreach pin [[$block findBTerm $net] getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getDY] < 2 * $step} continue
        for {set y [$box yMin]} {$y + $step <= [$box yMax]} {incr y $step} {
          odb::dbBox_create $pin [$box getTechLayer] [$box xMin] $y [$box xMax] [expr {$y + $step}]
          incr segments
        }
      }
    }
  }
  puts "Views: $segments supply pin segments"
  write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
}
puts "Views: wrote ${design}_$corner.lib"
