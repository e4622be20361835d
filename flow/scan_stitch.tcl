# ==============================================================================
# scan_stitch.tcl    balance scan groups and stitch the chains
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

if {![info exists ::env(SCAN_CHAINS)]} {
  error "scan_stitch: SCAN_CHAINS must name the chain file to write"
}
set chain_file $::env(SCAN_CHAINS)

set chains_per_group 4
set groups           4

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_clock_gate {inst} {
  return [string match ICGx* [master_of $inst]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [master_of $inst]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [master_of $inst]]
}

proc is_sequential {inst} {
  return [expr {[$inst isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [master_of $inst]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

# Instance driving a net, looking back through buffers and inverters.
proc source_inst {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $inst
    }
    set net [input_net $inst]
  }
  return "NULL"
}

# Flops within a few gates before a net, such as a macro enable register
# behind its shift gating.
proc fanin_flops {net levels} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_sequential $inst]} {
    return [list $inst]
  }
  if {$levels == 0} {
    return {}
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[fanin_flops [$iterm getNet] [expr {$levels - 1}]]
    }
  }
  return $flops
}

# Input pins fed by a net, looking forward through buffers and inverters.
proc load_pins {net} {
  set loads {}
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
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend queue [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Clock pins below a clock pin, through buffers and functional clock gates.
proc clock_pins_below {iterm} {
  set inst [$iterm getInst]
  if {!([is_buffer $inst] || ([is_clock_gate $inst] && [pin_name $iterm] eq "CLK"))} {
    return [list $iterm]
  }
  set pins {}
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      lappend pins {*}[clock_pins_below $load]
    }
  }
  return $pins
}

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
    set inst [$driver getInst]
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

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# ------------------------------------------------------------------------------
# Group gates
# ------------------------------------------------------------------------------

# The group index is the last number in the gate's instance name, as the
# clock control names its gates by group.
set group_net [dict create]
foreach inst [$block getInsts] {
  if {![is_clock_gate $inst]} {
    continue
  }
  set ports [clock_sources [[$inst findITerm CLK] getNet]]
  if {"scan_clk" ni $ports} {
    continue
  }
  if {"clk_core" in $ports} {
    set tree core
  } elseif {"clk_reg" in $ports} {
    set tree reg
  } else {
    continue
  }
  set group [lindex [regexp -all -inline {[0-9]+} [plain_name [$inst getName]]] end]
  if {$group eq "" || $group >= $groups || [dict exists $group_net $tree,$group]} {
    error "scan_stitch: cannot tell the group of gate [$inst getName]"
  }
  dict set group_net $tree,$group [output_net $inst]
  dict set group_gate $tree,$group $inst
}

# Synthesis drops a group gate that clocks nothing, and the register tree
# needs only some of its groups. Domains of a tree move only between the
# gates that it has.
for {set group 0} {$group < $groups} {incr group} {
  if {![dict exists $group_net core,$group]} {
    error "scan_stitch: no group $group gate on the core tree"
  }
  if {![dict exists $group_net reg,$group]} {
    puts "scan_stitch: the register tree has no group $group gate"
    continue
  }
  set core_enable [[[dict get $group_gate core,$group] findITerm ENA] getNet]
  set reg_enable  [[[dict get $group_gate reg,$group] findITerm ENA] getNet]
  if {$core_enable ne $reg_enable} {
    puts "scan_stitch: warning, group $group gates of the two trees have different enable nets"
  }
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# A domain is what hangs on one pin of a group net: a flop, a macro clock pin,
# or a functional clock gate with all its flops. Domains move as a whole.
set domain_count 0
set domain_of    [dict create]
set macro_domain [dict create]
dict for {key net} $group_net {
  lassign [split $key ,] tree group
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set id $domain_count
    incr domain_count
    set flops {}
    foreach pin [clock_pins_below $iterm] {
      set inst [$pin getInst]
      if {[$inst isBlock]} {
        dict lappend macro_domain [$inst getName] $id
      } elseif {[is_scan_flop $inst] && [pin_name $pin] eq "CLK"} {
        lappend flops $inst
        dict set domain_of [$inst getName] $id
      }
    }
    dict set domain $id [dict create tree $tree group $group pins [list $iterm] flops $flops]
  }
}

proc domain_root {id} {
  global parent
  while {[dict get $parent $id] != $id} {
    set id [dict get $parent $id]
  }
  return $id
}

proc join_domains {a b} {
  global parent
  set a [domain_root $a]
  set b [domain_root $b]
  if {$a != $b} {
    dict set parent $b $a
  }
}

set parent [dict create]
for {set id 0} {$id < $domain_count} {incr id} {
  dict set parent $id $id
}

# ------------------------------------------------------------------------------
# Macros stay with their pin registers
# ------------------------------------------------------------------------------

dict for {macro_name ids} $macro_domain {
  set macro [$block findInst $macro_name]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set registers {}
    if {[$iterm isInputSignal]} {
      foreach inst [fanin_flops $net 3] {
        if {[is_scan_flop $inst]} {
          lappend registers $inst
        }
      }
    } else {
      foreach load [load_pins $net] {
        if {[is_scan_flop [$load getInst]] && [pin_name $load] eq "D"} {
          lappend registers [$load getInst]
        }
      }
    }
    foreach register $registers {
      set register_id [dict get $domain_of [$register getName]]
      foreach id $ids {
        if {[dict get $domain $id tree] eq [dict get $domain $register_id tree]} {
          join_domains $id $register_id
        }
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------

# A first stage takes its D from a flop of the other tree. It is followed in
# its chain by its own second stage, so no chain ends on it and no lockup
# latch is launched from it.
set next_stage  [dict create]
set first_stage [dict create]
dict for {name id} $domain_of {
  set flop [$block findInst $name]
  set source [source_inst [[$flop findITerm D] getNet]]
  if {$source eq "NULL" || ![dict exists $domain_of [$source getName]]} {
    continue
  }
  set tree [dict get $domain $id tree]
  if {[dict get $domain [dict get $domain_of [$source getName]] tree] eq $tree} {
    continue
  }
  dict set first_stage $name 1
  foreach load [load_pins [[$flop findITerm QN] getNet]] {
    set stage [$load getInst]
    if {[pin_name $load] eq "D" && [dict exists $domain_of [$stage getName]]
        && [dict get $domain [dict get $domain_of [$stage getName]] tree] eq $tree} {
      dict set next_stage $name [$stage getName]
      join_domains $id [dict get $domain_of [$stage getName]]
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Crossing sources
# ------------------------------------------------------------------------------

# A flop whose output reaches a register of the other tree through logic
# launches a crossing. No chain ends on one, because in func mode its
# scan_out would be a second, unqualified destination of that crossing.
proc launches_across {flop tree} {
  global domain domain_of
  set seen  [dict create]
  set queue [list [list $flop 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] inst depth
    set queue [lrange $queue 1 end]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set name [$next getName]
        if {[dict exists $domain_of $name]} {
          if {[dict get $domain [dict get $domain_of $name] tree] ne $tree} {
            return 1
          }
        } elseif {![is_sequential $next] && $depth < 12} {
          lappend queue [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# A node may end its tree's part of a chain unless its last flop is a
# synchronizer's first stage. The node that ends the whole chain must not
# launch a crossing either.
proc may_end_part {node chain_end} {
  global first_stage
  set flop [lindex $node 0 end]
  if {[dict exists $first_stage [$flop getName]]} {
    return 0
  }
  return [expr {!$chain_end || ![launches_across $flop [lindex $node 3]]}]
}

# ------------------------------------------------------------------------------
# Balance the groups
# ------------------------------------------------------------------------------

set unit_flops [dict create]
set unit_group [dict create]
for {set id 0} {$id < $domain_count} {incr id} {
  set root [domain_root $id]
  dict lappend unit_flops $root {*}[dict get $domain $id flops]
  if {![dict exists $unit_flops $root]} {
    dict set unit_flops $root {}
  }
  dict set unit_group $root [dict get $domain $root group]
  dict set unit_tree  $root [dict get $domain $root tree]
}

proc group_totals {} {
  global unit_flops unit_group groups
  set totals [lrepeat $groups 0]
  dict for {unit flops} $unit_flops {
    set group [dict get $unit_group $unit]
    lset totals $group [expr {[lindex $totals $group] + [llength $flops]}]
  }
  return $totals
}

set before [group_totals]
set totals $before

# A unit that holds a macro clock pin stays on its synthesis group gate.
# Moving it gives the macro a clock that the equivalence check of the final
# netlist cannot match to its synthesized one.
set fixed_units [dict create]
dict for {macro_name ids} $macro_domain {
  foreach id $ids {
    dict set fixed_units [domain_root $id] 1
  }
}

# Move the largest unit that fits into half the gap from the fullest group to
# the emptiest, until no unit fits.
set candidates [dict create]
foreach unit [lsort -command {apply {{a b} {
  global unit_flops
  expr {[llength [dict get $unit_flops $b]] - [llength [dict get $unit_flops $a]]}
}}} [dict keys $unit_flops]] {
  dict lappend candidates [dict get $unit_group $unit] $unit
}
set moved 0
while {1} {
  set high 0
  set low  0
  for {set group 0} {$group < $groups} {incr group} {
    if {[lindex $totals $group] > [lindex $totals $high]} { set high $group }
    if {[lindex $totals $group] < [lindex $totals $low]}  { set low $group }
  }
  set room [expr {([lindex $totals $high] - [lindex $totals $low]) / 2}]
  set best ""
  if {[dict exists $candidates $high]} {
    set position 0
    foreach unit [dict get $candidates $high] {
      set count [llength [dict get $unit_flops $unit]]
      if {$count > 0 && $count <= $room && ![dict exists $fixed_units $unit]
          && [dict exists $group_net [dict get $unit_tree $unit],$low]} {
        set best $unit
        break
      }
      incr position
    }
  }
  if {$best eq ""} {
    break
  }
  dict set candidates $high [lreplace [dict get $candidates $high] $position $position]
  dict set unit_group $best $low
  lset totals $high [expr {[lindex $totals $high] - $count}]
  lset totals $low  [expr {[lindex $totals $low] + $count}]
  incr moved
}

# Reconnect the clock pins of every domain that changed group.
set pins_moved 0
for {set id 0} {$id < $domain_count} {incr id} {
  set tree  [dict get $domain $id tree]
  set group [dict get $unit_group [domain_root $id]]
  if {$group == [dict get $domain $id group]} {
    continue
  }
  foreach iterm [dict get $domain $id pins] {
    $iterm disconnect
    $iterm connect [dict get $group_net $tree,$group]
    incr pins_moved
  }
}

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Serpentine through bands of about one flop pitch, eastward and westward in
# turn, with an even number of bands so that both ends of a chain lie on the
# west side beside the scan pins.
proc serpentine {nodes} {
  if {[llength $nodes] == 0} {
    return {}
  }
  set ys [lsort -integer [lmap node $nodes {lindex $node 2}]]
  set xs [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set bottom [lindex $ys 0]
  set height [expr {max(1, [lindex $ys end] - $bottom)}]
  set width  [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set bands  [expr {max(1, int(sqrt([llength $nodes] * double($height) / $width)))}]
  set bands  [expr {$bands + ($bands % 2)}]
  set slices [lrepeat $bands {}]
  foreach node $nodes {
    set band [expr {min($bands - 1, int(([lindex $node 2] - $bottom) * double($bands) / $height))}]
    lset slices $band [linsert [lindex $slices $band] end $node]
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {$band % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 [lindex $slices $band]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 [lindex $slices $band]]
    }
  }
  return $order
}

# A node is a flop, or a synchronizer's first stage with its second stage. A
# first stage without a second stage in the chains that would end its tree's
# segment changes place with the node before it.
set chain_nodes [dict create]
set paired [dict create]
dict for {first second} $next_stage {
  dict set paired $second 1
}
dict for {unit flops} $unit_flops {
  set group [dict get $unit_group $unit]
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $paired $name]} {
      continue
    }
    set members [list $flop]
    if {[dict exists $next_stage $name]} {
      lappend members [$block findInst [dict get $next_stage $name]]
    }
    lassign [$flop getLocation] x y
    set tree [dict get $domain [dict get $domain_of $name] tree]
    dict lappend chain_nodes $group [list $members $x $y $tree]
  }
}

set chains {}
for {set group 0} {$group < $groups} {incr group} {
  set nodes [lsort -integer -index 2 [dict get $chain_nodes $group]]
  set total 0
  foreach node $nodes {
    incr total [llength [lindex $node 0]]
  }
  set start 0
  set done  0
  for {set strip 0} {$strip < $chains_per_group} {incr strip} {
    set goal [expr {round(double($total) * ($strip + 1) / $chains_per_group)}]
    set end $start
    while {$end < [llength $nodes] && $done < $goal} {
      incr done [llength [lindex [lindex $nodes $end] 0]]
      incr end
    }
    set slice [lrange $nodes $start [expr {$end - 1}]]
    set start $end
    set core_nodes [lsearch -all -inline -index 3 $slice core]
    set reg_nodes  [lsearch -all -inline -index 3 $slice reg]
    set order {}
    set parts [list [serpentine $core_nodes] [serpentine $reg_nodes]]
    foreach part $parts chain_end [list [expr {[llength $reg_nodes] == 0}] 1] {
      if {[llength $part] > 1 && ![may_end_part [lindex $part end] $chain_end]} {
        set index [expr {[llength $part] - 2}]
        while {$index > 0 && ![may_end_part [lindex $part $index] $chain_end]} {
          incr index -1
        }
        set part [concat [lreplace $part $index $index] [list [lindex $part $index]]]
      }
      foreach node $part {
        lappend order {*}[lindex $node 0]
      }
    }
    lappend chains [list [expr {$strip * $groups + $group}] $group $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc vt_of {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [master_of $inst] -> vt
  return $vt
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc is_constant {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return 1
  }
  set inst [$driver getInst]
  if {[string match TIE* [master_of $inst]]} {
    return 1
  }
  if {[string match BUF* [master_of $inst]]} {
    return [is_constant [input_net $inst]]
  }
  return 0
}

# Replace the constant that the RTL drives on a scan output by the chain. A
# buffer that drives only the port is reused. Otherwise the port gets a net
# and a buffer of its own.
proc drive_scan_out {block db index net last} {
  set name    scan_out\[$index\]
  set bterm   [$block findBTerm $name]
  set out_net [port_net $block $name]
  if {![is_constant $out_net]} {
    error "scan_stitch: $name is driven by logic, not by a constant"
  }
  set driver [net_driver $out_net]
  set alone  [expr {[llength [$out_net getBTerms]] == 1 && [llength [$out_net getITerms]] == 1}]
  if {$alone && $driver ne "NULL" && [string match BUF* [master_of [$driver getInst]]]} {
    set input     [[$driver getInst] findITerm A]
    set input_net [$input getNet]
    $input disconnect
    $input connect $net
    remove_unused_tie $input_net
    return
  }
  $bterm disconnect
  remove_unused_tie $out_net
  set port_net [odb::dbNet_create $block scan_out_chain_$index]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_[vt_of $last]] scan_out_buffer_$index]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setOrigin {*}[$last getOrigin]
  $buffer setPlacementStatus PLACED
}

# A tie cell, or a buffer behind one, that drives nothing any more is removed.
proc remove_unused_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    return
  }
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
    return
  }
  set inst [$driver getInst]
  if {[string match BUF* [master_of $inst]]} {
    set input_net [input_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    remove_unused_tie $input_net
  } elseif {[string match TIE* [master_of $inst]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set lockups     0
set link_length 0
foreach chain $chains {
  lassign $chain index group order
  set net [port_net $block scan_in\[$index\]]
  set previous ""
  foreach flop $order {
    set tree [dict get $domain [dict get $domain_of [$flop getName]] tree]
    if {$previous ne "" && $tree ne $previous_tree} {
      set latch_master [$db findMaster DLLx1_ASAP7_75t_[vt_of $previous]]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$index]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_lockup_${index}_q]
      [$latch findITerm Q] connect $net
      $latch setOrigin {*}[$previous getOrigin]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    if {$previous ne ""} {
      lassign [$previous getLocation] x0 y0
      lassign [$flop getLocation] x1 y1
      incr link_length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$flop findITerm QN] getNet]
    set previous      $flop
    set previous_tree $tree
  }
  drive_scan_out $block $db $index $net $previous
}

# ------------------------------------------------------------------------------
# Chain file
# ------------------------------------------------------------------------------

set file [open $chain_file w]
puts $file "# dmttx scan chains, written by scan_stitch.tcl"
puts $file "# chain C group G length N lockups K, then one line a cell from scan_in\[C\]"
puts $file "# to scan_out\[C\]: position, tree and instance, or 'lockup' and the latch"
set lengths {}
foreach chain $chains {
  lassign $chain index group order
  set position 0
  set lines {}
  foreach flop $order {
    set tree [dict get $domain [dict get $domain_of [$flop getName]] tree]
    if {$position > 0 && $tree ne $previous_tree} {
      lappend lines "- lockup scan_lockup_$index"
    }
    lappend lines "$position $tree [plain_name [$flop getName]]"
    set previous_tree $tree
    incr position
  }
  set count [llength [lsearch -all $lines "- lockup*"]]
  puts $file "chain $index group $group length [llength $order] lockups $count"
  foreach line $lines {
    puts $file $line
  }
  lappend lengths [llength $order]
}
close $file

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lengths [lsort -integer $lengths]
set shortest [lindex $lengths 0]
set longest  [lindex $lengths end]
puts [format "scan_stitch: %-34s %s" "group cells before balance" $before]
puts [format "scan_stitch: %-34s %s" "group cells after balance" $totals]
puts [format "scan_stitch: %-34s %d units, %d clock pins" "domains moved" $moved $pins_moved]
puts [format "scan_stitch: %-34s %d, %d to %d cells, spread %.2f%%" "chains" [llength $chains] \
  $shortest $longest [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts [format "scan_stitch: %-34s %d" "lockup latches" $lockups]
puts [format "scan_stitch: %-34s %.0f um" "flop-to-flop links" [expr {double($link_length) / [$block getDbUnitsPerMicron]}]]
puts [format "scan_stitch: %-34s %d, %d followed by their second stage" "synchronizer first stages" \
  [dict size $first_stage] [dict size $next_stage]]
puts [format "scan_stitch: %-34s %s" "chain file" $chain_file]
