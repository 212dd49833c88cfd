# Top scan flops
set input_db 2_pdn.odb
source [file join [file dirname [info script]] top_load.tcl]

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

# Count scan flops by clock
# The reset synchronizers' asynchronous flops stay off the chains, as planned. Any other flop without a scan
# twin stops the flow.
set flops [dict create clk 0 pclk 0]
set unscanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {[regexp {^u_(clk|pclk)_reset_sync\\?\.} [$inst getName]] && [string match DFFASRHQN* [$master getName]]} {
    incr unscanned
    continue
  }
  if {[$master getName] ne $::env(SCAN_FLOP)} {
    error "Scan: [$inst getName] is a [$master getName], which has no scan swap"
  }
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $flops $clock]} {
    error "Scan: [$inst getName] is clocked by $clock, neither clk nor pclk"
  }
  dict incr flops $clock
}

# Plan the top's chains: three on clk, one on pclk
set clk_length [expr {([dict get $flops clk] + 2) / 3}]
set pclk_length [dict get $flops pclk]
set report [open [file join $reports scan.txt] w]
puts $report "swapped_flops $swapped"
puts $report "clk_scan_flops [dict get $flops clk]"
puts $report "pclk_scan_flops [dict get $flops pclk]"
puts $report "reset_synchronizer_flops $unscanned"
puts $report "clk_chains 3"
puts $report "pclk_chains 1"
puts $report "longest_chain [expr {max($clk_length, $pclk_length)}]"
close $report
puts "Scan: swapped $swapped flops, [dict get $flops clk] on clk in 3 chains of at most $clk_length,\
[dict get $flops pclk] on pclk in one chain, $unscanned reset synchronizer flops left out"

write_db [file join $results 2_scan.odb]
