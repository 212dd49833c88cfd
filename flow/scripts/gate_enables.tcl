# Keep hold delay off the clock gates' enables
# Hold repair delays an input's net ahead of its port buffer when a register behind that buffer needs hold. Where
# the port buffer also drives a clock gate's enable, whose clock runs well ahead of the registers', the delay only
# takes setup from the enable: in run T15 one HB4xp67 on cr_valid's stem took 109 ps at SS from the path into the
# capture clock gates, the worst path of flat timing. A copy of the port buffer, fed from the port ahead of the hold
# cells, then drives the loads that lead only to clock-gate enables, and the registers keep their hold delay.

# A load that is a clock gate's enable, or a cell whose output drives nothing but clock-gate enables
proc gate_enable_load {iterm} {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [expr {[[$iterm getMTerm] getName] eq "ENA"}]
  }
  set outputs {}
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} {
      lappend outputs $other
    }
  }
  if {[llength $outputs] != 1} {
    return 0
  }
  set net [[lindex $outputs 0] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set enables 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    if {![string match ICG* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "ENA"} {
      return 0
    }
    incr enables
  }
  return [expr {$enables > 0}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Feed the clock-gate loads of each port buffer that stands behind hold cells from the port itself
proc bypass_gate_enable_holds {hold_cells} {
  set block [ord::get_db_block]
  set bypassed {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] ne "SIGNAL"} continue
    # follow the hold cells that the port drives alone
    set net $port_net
    set chain 0
    while {1} {
      set loads [net_loads $net]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {[[$inst getMaster] getName] ni $hold_cells} break
      incr chain
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL"} break
    }
    if {!$chain || $net eq "NULL"} continue
    foreach load [net_loads $net] {
      set buffer [$load getInst]
      set master [$buffer getMaster]
      if {![string match BUF* [$master getName]]} continue
      set out_net [[$buffer findITerm Y] getNet]
      if {$out_net eq "NULL"} continue
      set gate_loads {}
      set other_loads 0
      foreach iterm [net_loads $out_net] {
        if {[gate_enable_load $iterm]} {
          lappend gate_loads $iterm
        } else {
          incr other_loads
        }
      }
      # a buffer that feeds only clock gates keeps its delay, which their hold then needs
      if {![llength $gate_loads] || !$other_loads} continue
      set name [$buffer getName]_gate
      set copy [odb::dbInst_create $block $master $name]
      set copy_net [odb::dbNet_create $block ${name}_net]
      [$copy findITerm A] connect $port_net
      [$copy findITerm Y] connect $copy_net
      foreach iterm $gate_loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [$buffer getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      lappend bypassed $name
      puts "Gate enables: $name drives [llength $gate_loads] of [$out_net getName]'s loads from [$bterm getName],\
        ahead of $chain hold cells"
    }
  }
  puts "Gate enables: [llength $bypassed] port buffers copied for clock-gate enables"
  return $bypassed
}

# Report the hold and setup slack of the enables that a copy drives
proc report_gate_enable_bypass {names} {
  foreach name $names {
    set net [[ord::get_db_block] findNet ${name}_net]
    foreach load [net_loads $net] {
      set pin [get_pins [string map {\\ {}} [[$load getInst] getName]]/[[$load getMTerm] getName]]
      puts [format "Gate enables: %s setup %.1f ps, hold %.1f ps" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
    }
  }
}

# The port-buffer copies in the design, by their names and nets
proc gate_enable_copies {} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *_gate $name] && [$block findNet ${name}_net] ne "NULL"} {
      lappend names $name
    }
  }
  return $names
}
