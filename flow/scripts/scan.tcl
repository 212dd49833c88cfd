# Scan flops
set input_db 2_pdn.odb
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster $::env(SCAN_FLOP)]

# find the scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Swap every plain flop for the scan flop, keeping its name and place
# Stitching comes later. Until then each flop's SI takes its own QN, which keeps SI off the ports and
# adds no load beyond one pin.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(SCAN_PLAIN_FLOPS)} continue
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE] connect $scan_enable
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $output
  $scan setOrient $orient
  $scan setLocation $x $y
  if {$status ne "NONE"} {
    $scan setPlacementStatus $status
  }
  incr swapped
}
global_connect

# count flops and plan the chains
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    if {[$master getName] ne $::env(SCAN_FLOP)} {
      error "Scan: [$inst getName] is a [$master getName], which has no scan swap"
    }
    incr flops
  }
}
set chains $::env(SCAN_CHAINS)
set length [expr {($flops + $chains - 1) / $chains}]
set report [open [file join $reports scan.txt] w]
puts $report "swapped_flops $swapped"
puts $report "scan_flops $flops"
puts $report "chains $chains"
puts $report "longest_chain $length"
close $report
puts "Scan: swapped $swapped flops, $flops scan flops in $chains chains of at most $length"

write_db [file join $results 2_scan.odb]
