# Session setup for the top's OpenROAD stages

set_thread_count $::env(THREADS)
set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# read timing views at the slow corner, with the partition's and the monitor's
# The kit's SIMPLE libraries carry timing groups on outputs, which the timer ignores.
suppress_message STA 1212
foreach lib $::env(TOP_TIMING_LIBS) {
  read_liberty $lib
}

# open the previous stage
if {[info exists input_db]} {
  read_db [file join $results $input_db]
}

# find the partitions by master and index, partition_0 first
proc partition_instances {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(PARTITION)
        && [regexp {^partition_(\d+)$} [$inst getName] -> index]} {
      lappend found [list $index $inst]
    }
  }
  set found [lsort -integer -index 0 $found]
  if {[llength $found] != 8} {
    error "expected eight $::env(PARTITION) instances named partition_<k>, found [llength $found]"
  }
  return [lmap entry $found {lindex $entry 1}]
}
