# Partition abstract for the top
set_thread_count $::env(THREADS)
set results $::env(RESULTS_DIR)
set corner $::env(ABSTRACT_CORNER)
set design $::env(DESIGN)

# read this corner's Liberty alone
# With several corners loaded, every view would get the slow clock-to-output.
suppress_message STA 1212
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)
puts "Abstract: $corner view of $::env(PARTITION_DB)"

# read the partition's constraints without port drivers
# A driving cell on the clock port would be counted into every arc of the view.
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] \n]
close $source
set sdc [file join $results abstract_$corner.sdc]
set channel [open $sdc w]
foreach line $lines {
  if {![string match "set_driving_cell *" [string trimleft $line]]} {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc

# wire models of the placement
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# write the timing view, and the LEF once
set view [file join $results ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $view

# Zero the clock-tree latency of the view
# Before the partition's tree is built, each clock gate drives its registers unbuffered, and the view would carry
# about 2 ns of latency, which the timer takes from every output arrival at an ideal clock. The view then times
# the ports against an ideal clock, like the top before its own tree.
set channel [open $view]
set text [read $channel]
close $channel
set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")([^"]*)("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")([^"]*)(")}
set latencies [regexp -all -inline $pattern $text]
if {[llength $latencies] == 0} {
  error "Abstract: no clock-tree latency found in $view"
}
foreach {match head rise middle fall tail} $latencies {
  puts "Abstract: clock-tree latency $rise ps rise, $fall ps fall set to 0"
}
regsub -all $pattern $text {\10.0\30.0\5} text
set channel [open $view w]
puts -nonewline $channel $text
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
}
puts "Abstract: wrote ${design}_$corner.lib"
