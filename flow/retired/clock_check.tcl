# Not part of the build or CI. This stage runs at commit 1193c8f, where the Makefile calls it between route_fix and
# final; the layout that the clock-leaf split at the tree stage gives no longer needs it.
#
# Clock leaves over the clock-pin slew limit on the routed wires
# The tree splits its leaves on the placement's estimate of their wires, which cannot see a detour. In run P13 one
# leaf of the write registers had sinks on both sides of the SRAM column, and its routed wire went round through the
# bay above the SRAMs on M2: 61.3 ps at TT against 60 ps on six clock pins. This session extracts the routed wires,
# times them at the typical corner, at which the limit stands, and lists every tree net with a sink over the target.
# It writes no database, because extraction drops the router's patches from the wires in memory.
foreach lib $::env(CLOCK_CHECK_LIBS) {
  read_liberty $lib
}
read_db [file join $::env(RESULTS_DIR) 5_route_fix.odb]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) 5_clock_check.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# List the tree nets driven by a tree buffer with a clock pin over the target. The limit stands on the clock pins of
# registers, clock gates and SRAMs; a tree buffer's input only has the general slew limit.
set block [ord::get_db_block]
set target $::env(CLOCK_FIX_SLEW_PS)
set listed {}
set worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set clock_pins {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [$master getName] in $::env(CTS_BUFFERS)} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} {
      lappend clock_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$driver eq "" || ![llength $clock_pins]} continue
  set net_worst 0.0
  foreach name $clock_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $net_worst} {
      set net_worst $slew
    }
  }
  set worst [expr {max($worst, $net_worst)}]
  if {$net_worst > $target} {
    lappend listed [$net getName]
    puts [format "Clock check: %s at %.1f ps, driven by %s" [$net getName] $net_worst [$driver getName]]
  }
}
set report [open [file join $::env(REPORTS_DIR) clock_check.txt] w]
puts $report [format "worst_sink_slew_ps %.1f\ntarget_ps %.1f\nnets_over %d" $worst $target [llength $listed]]
foreach name $listed {
  puts $report "net $name"
}
close $report
puts [format "Clock check: worst sink slew %.1f ps at TT, %d tree nets over %.1f ps" $worst [llength $listed] $target]
