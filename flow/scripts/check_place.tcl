# Constraint, macro and supply checks on a placed design
set input_db $::env(CHECK_DB)
source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set faults 0

# report endpoints and clocks that the constraints miss
puts "check: unconstrained endpoints, unclocked registers, loops"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# find macros outside the core, off the manufacturing grid or overlapping
puts "check: macro placement"
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "FAULT macro [$inst getName] is not placed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAULT macro [$inst getName] lies outside the core"
    incr faults
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts "FAULT macro [$inst getName] is off the manufacturing grid"
    incr faults
  }
}
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      puts "FAULT macros [$a getName] and [$b getName] overlap"
      incr faults
    }
  }
}
puts "check: [llength $macros] macros"

# find supply pins on no net
puts "check: supply connections"
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      puts "FAULT [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr faults
    }
  }
}
puts "check: $pins supply pins"
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    puts "FAULT supply net $net is missing"
    incr faults
  }
}

puts "check: $faults faults in macros and supplies"
if {$faults} {
  exit 1
}
