# ==============================================================================
# scan_swap.tcl    replace plain flops by scan flops
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Clock network queries
# ------------------------------------------------------------------------------

proc is_clock_gate {master_name} {
  return [string match ICGx* $master_name]
}

proc is_clock_buffer {master_name} {
  return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc is_sequential {inst} {
  return [expr {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Ports reached backwards from a clock gate's clock pin without passing
# another clock gate or a flop.
proc clock_sources {net} {
  set ports {}
  set seen  [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_sequential $inst]} {
      return {}
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $ports
}

# Group gates are the clock gates fed straight from a root multiplexer, that
# is from scan_clk and a functional clock port.
proc group_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![is_clock_gate [[$inst getMaster] getName]]} {
      continue
    }
    set ports [clock_sources [[$inst findITerm CLK] getNet]]
    if {"scan_clk" ni $ports} {
      continue
    }
    if {"clk_core" in $ports} {
      lappend gates [list $inst core]
    } elseif {"clk_reg" in $ports} {
      lappend gates [list $inst reg]
    }
  }
  return $gates
}

# Clock sinks reached forwards from a net through buffers and functional
# clock gates.
proc clock_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [output_net $inst]
      } elseif {[is_clock_buffer $master]} {
        lappend queue [output_net $inst]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Flops reached backwards from a pin through logic, stopping at flops.
proc fanin_flops {net} {
  set flops {}
  set seen  [dict create]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_sequential $inst]} {
      lappend flops [$inst getName]
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $flops
}

# ------------------------------------------------------------------------------
# Flops on the group clocks
# ------------------------------------------------------------------------------

# Synthesis drops a group gate that clocks nothing, so the register tree may
# have fewer than four.
set gates [group_gates $block]
set core_gates [llength [lsearch -all -index 1 $gates core]]
set reg_gates  [llength [lsearch -all -index 1 $gates reg]]
if {$core_gates != 4 || $reg_gates < 1 || $reg_gates > 4} {
  error "scan_swap: found $core_gates core and $reg_gates register group gates"
}

set clocked [dict create]
set enable_logic [dict create]
foreach entry $gates {
  set gate [lindex $entry 0]
  foreach sink [clock_sinks [output_net $gate]] {
    dict set clocked [[$sink getInst] getName] 1
  }
  foreach pin {ENA SE} {
    foreach name [fanin_flops [[$gate findITerm $pin] getNet]] {
      dict set enable_logic $name 1
    }
  }
}

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

set swapped       0
set not_clocked   {}
set enable_flops  {}
set async_flops   {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![is_sequential $inst] || [$inst isBlock] || [is_clock_gate $master_name]} {
    continue
  }
  set name [$inst getName]
  # Only the reset synchronizers have an asynchronous clear. Any other flop
  # without a scan twin would leave a hole in the chains.
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    if {![string match DFFASRHQN* $master_name]} {
      error "scan_swap: $name is a $master_name, which has no scan twin"
    }
    lappend async_flops $name
    continue
  }
  if {![dict exists $clocked $name]} {
    lappend not_clocked $name
    continue
  }
  if {[dict exists $enable_logic $name]} {
    lappend enable_flops $name
    continue
  }

  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin SDFH${size}_ASAP7_75t_$vt in the libraries"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
      $iterm disconnect
    }
  }
  set status [$inst getPlacementStatus]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orient
    $scan_inst setOrigin {*}$origin
    $scan_inst setPlacementStatus $status
  }
  [$scan_inst findITerm SE] connect $scan_en

  # SI loops back to the flop's own QN until the chains are stitched, so the
  # placer sees no large temporary net.
  set qn [$scan_inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block ${name}_scan_qn]
  }
  [$scan_inst findITerm SI] connect [$qn getNet]
  incr swapped
}

# ------------------------------------------------------------------------------
# Functional clock gates
# ------------------------------------------------------------------------------

# A functional gate must be open during shift, so its test enable goes to
# scan_en. Group gates keep theirs tied off.
set group_gate_names [lmap entry $gates {[lindex $entry 0] getName}]
set gates_opened 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [[$inst getMaster] getName]] || [$inst getName] in $group_gate_names} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_en} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_en
  incr gates_opened
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [lindex [$old_net getITerms] 0]
    if {[string match TIE* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $old_net
    }
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

puts [format "scan_swap: %-40s %d core, %d register" "group gates" $core_gates $reg_gates]
puts [format "scan_swap: %-40s %d" "flops swapped" $swapped]
puts [format "scan_swap: %-40s %d" "functional clock gates opened in shift" $gates_opened]
puts [format "scan_swap: %-40s %d" "excluded, off the group clocks" [llength $not_clocked]]
puts [format "scan_swap: %-40s %d" "excluded, group gate enable logic" [llength $enable_flops]]
puts [format "scan_swap: %-40s %d" "excluded, asynchronous clear" [llength $async_flops]]
foreach name [concat $not_clocked $enable_flops $async_flops] {
  puts "scan_swap:   excluded $name"
}
