# Clock arrivals of an extracted level

# read the views, the routed level and its wires
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# list the earliest and latest register and SRAM clock pins
report_checks -path_delay max -group_path_count 1 > /dev/null
set rows {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    error "Clock arrivals: no arrival at [get_full_name $pin]"
  }
  lappend rows [list [get_full_name $pin] $arrival]
}
if {![llength $rows]} {
  error "Clock arrivals: no clock pins found"
}
set rows [lsort -real -index 1 $rows]
puts "Clock arrivals: [llength $rows] clock pins"
foreach row [lrange $rows 0 4] {
  puts [format "early %8.1f ps  %s" [lindex $row 1] [lindex $row 0]]
}
foreach row [lrange $rows end-4 end] {
  puts [format "late  %8.1f ps  %s" [lindex $row 1] [lindex $row 0]]
}
