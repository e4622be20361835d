# ==============================================================================
# cts.tcl    clock trees, scan enable tree and post-tree repair
# ==============================================================================

source flow/backend_settings.tcl

open_backend_stage 0
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock network queries
# ------------------------------------------------------------------------------

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  if {$cell ne "" && [get_property $cell is_clock_gate]} { return gate }
  if {[$master isSequential]} { return register }
  return logic
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

# Walks the clock network from a net to the register and macro clock pins.
# Returns the sinks and the cells passed on the way.
proc clock_network {net} {
  set sinks {}
  set cells {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        macro -
        register {
          if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks $iterm }
        }
        default {
          lappend cells $inst
          lappend queue {*}[output_nets $inst]
        }
      }
    }
  }
  return [list $sinks [lsort -unique $cells]]
}

# The root mux is the first cell past the port's buffers.
proc clock_root {port} {
  set net [[$::block findBTerm $port] getNet]
  while 1 {
    set insts [lsort -unique [lmap iterm [net_loads $net] {$iterm getInst}]]
    if {[llength $insts] != 1} { error "clock port $port does not lead to a single root cell" }
    set inst [lindex $insts 0]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer]} { return $inst }
    set net [lindex [output_nets $inst] 0]
  }
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

proc move_instance {inst x y} {
  set dbu [$::block getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Root muxes and group gates
# ------------------------------------------------------------------------------

set trees {}
foreach {tree port} {core clk_core register clk_reg} {
  set mux [clock_root $port]
  set mux_net [lindex [output_nets $mux] 0]
  set gates {}
  foreach iterm [net_loads $mux_net] {
    if {[cell_kind [$iterm getInst]] eq "gate"} { lappend gates [$iterm getInst] }
  }
  if {[llength $gates] != $group_count} {
    error "$tree tree: [llength $gates] group gates behind [$mux getName], $group_count expected"
  }
  lassign [clock_network $mux_net] sinks cells
  dict set trees $tree [dict create port $port mux $mux gates $gates sinks $sinks cells $cells]
  puts [format "%-9s root %s, %d group gates, %d sinks, %d clock cells" \
    $tree [$mux getName] [llength $gates] [llength $sinks] [llength $cells]]
}

# ------------------------------------------------------------------------------
# Clock cells to LVT
# ------------------------------------------------------------------------------

# RVT and SLVT clock cells move to the trees' threshold voltage. Cells that
# synthesis mapped to LVT stay, so at four points, where the trees are SLVT,
# the roots and most group gates remain LVT.
set swapped 0
dict for {tree info} $trees {
  foreach inst [concat [dict get $info mux] [dict get $info cells]] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_(R|SL)$} $name -> base]} { continue }
    set master [[ord::get_db] findMaster ${base}$clock_vt_suffix]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "clock cells moved to LVT: $swapped"

if {$group_gate_cell ne ""} {
  set gate_master [[ord::get_db] findMaster $group_gate_cell]
  dict for {tree info} $trees {
    foreach gate [dict get $info gates] { $gate swapMaster $gate_master }
  }
}

# ------------------------------------------------------------------------------
# Tree centres
# ------------------------------------------------------------------------------

# The group gates stand in a square around the mux, a few rows apart, and the
# legalizer settles them.
set gate_offsets {{-1.5 -1.0} {1.5 -1.0} {-1.5 1.0} {1.5 1.0}}
dict for {tree info} $trees {
  lassign [centroid [dict get $info sinks]] centre_x centre_y
  move_instance [dict get $info mux] $centre_x $centre_y
  foreach gate [dict get $info gates] offset $gate_offsets {
    lassign $offset dx dy
    move_instance $gate [expr {$centre_x + $dx}] [expr {$centre_y + $dy}]
  }
  dict set trees $tree centre [list $centre_x $centre_y]
  puts [format "%-9s tree centre (%.1f, %.1f) um" $tree $centre_x $centre_y]
}
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

# Each macro clock pin is driven by a port gate of its own. The gates' clock
# pins are taken off the tree while it is built and then join the parent of
# the leaf that clocks the macro's pin registers. A tree built over them puts
# the macros on a branch of their own, whose arrival spread costs hold
# buffers on every macro input. The gates stand beside the macro clock pins.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} { continue }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [cell_kind [$driver getInst]] ne "gate"} {
      error "[$inst getName]/[[$iterm getMTerm] getName]: no port gate on the macro clock pin"
    }
    set gate [$driver getInst]
    $gate swapMaster [[ord::get_db] findMaster $port_gate_cell]
    set gate_clock [$gate findITerm CLK]
    set dbu [$block getDbUnitsPerMicron]
    set box [$inst getBBox]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    move_instance $gate [expr {$pin_x / double($dbu) + $side * $port_gate_offset}] [expr {$pin_y / double($dbu)}]
    lappend macro_clocks [list $gate_clock [[$gate_clock getNet] getName] $inst]
    $gate_clock disconnect
  }
}
detailed_placement
puts "port gates taken off the tree: [llength $macro_clocks]"

# ------------------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------------------

create_ndr -name $trunk_rule -width {*2} -spacing {*2}

# Buffers that placement put between a clock pin and its root muxes go first,
# so that the trunk is planned over its whole length.
proc buffers_behind {net} {
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if {[get_property $cell is_buffer]} {
        lappend buffers [$inst getName]
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return $buffers
}

set dbu [$block getDbUnitsPerMicron]
set clock_trunk_nets {}
foreach port {clk_core clk_reg scan_clk} {
  set bterm [$block findBTerm $port]
  set old_buffers [buffers_behind [$bterm getNet]]
  if {[llength $old_buffers]} { remove_buffers {*}$old_buffers }
  lassign [$bterm getFirstPinLocation] ok port_x port_y
  set port_x [expr {$port_x / double($dbu)}]
  set port_y [expr {$port_y / double($dbu)}]
  set sinks [dict create]
  foreach iterm [net_loads [$bterm getNet]] {
    dict lappend sinks [[$iterm getInst] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict for {sink loads} $sinks {
    set box [[$block findInst $sink] getBBox]
    set sink_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sink_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set length [expr {abs($sink_x - $port_x) + abs($sink_y - $port_y)}]
    # The first buffer stands at the pin, so that the driver outside sees a
    # short wire and the trunk starts with a sharp edge.
    set count [expr {int($length / $trunk_buffer_distance)}]
    for {set i $count} {$i >= 0} {incr i -1} {
      set share [expr {double($i) / ($count + 1)}]
      set x [expr {$port_x + ($sink_x - $port_x) * $share}]
      set y [expr {$port_y + ($sink_y - $port_y) * $share}]
      set buffer [insert_buffer -buffer_cell $trunk_buffer -load_pins $loads \
        -location [list $x $y] -buffer_name ${port}_trunk -net_name ${port}_trunk]
      set loads [list [get_full_name [get_pins -of_objects $buffer -filter "direction==input"]]]
    }
    puts [format "%-9s trunk to %s: %.0f um, %d buffers" $port $sink $length [expr {$count + 1}]]
  }
  lappend clock_trunk_nets [$bterm getNet]
  foreach name [buffers_behind [$bterm getNet]] {
    set_dont_touch [get_cells $name]
    lappend clock_trunk_nets {*}[output_nets [$block findInst $name]]
  }
}
foreach net $clock_trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
  set_dont_touch [get_nets [$net getName]]
}
set clock_trunk_nets [lmap net $clock_trunk_nets {$net getName}]
detailed_placement

# ------------------------------------------------------------------------------
# Clock tree synthesis
# ------------------------------------------------------------------------------

# The tree builder sizes the cells it meets, which would undo the LVT choice
# on the roots and group gates.
dict for {tree info} $trees {
  set_dont_touch [get_cells [lmap inst [concat [dict get $info mux] [dict get $info gates]] {$inst getName}]]
}

set cts_args [list \
  -buf_list                     $clock_buffers \
  -root_buf                     $clock_root_buffer \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span]
source_hook PRE_CTS_TCL
clock_tree_synthesis {*}$cts_args

# ------------------------------------------------------------------------------
# Macro clock pins on their leaves
# ------------------------------------------------------------------------------

proc clock_source_net {iterm} {
  set net [$iterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return $net }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { set net [$input getNet] }
    }
  }
}

proc is_buffer_or_inverter {inst} {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

# Pin registers drive the macro inputs or take its outputs, through buffers
# and inverters, since the scan flops have only an inverted output.
proc pin_registers {macro} {
  set registers {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} { continue }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [is_buffer_or_inverter [$driver getInst]]} {
        set inst [$driver getInst]
        set driver "NULL"
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set driver [[$input getNet] getFirstOutput] }
        }
      }
      if {$driver ne "NULL"} { lappend registers [$driver getInst] }
      continue
    }
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [net_loads $net] {
        set inst [$load getInst]
        if {[is_buffer_or_inverter $inst]} {
          lappend queue {*}[output_nets $inst]
        } else {
          lappend registers $inst
        }
      }
    }
  }
  set result {}
  foreach inst [lsort -unique $registers] {
    if {[cell_kind $inst] eq "register"} { lappend result $inst }
  }
  return $result
}

# Registers within a few cells before a port gate's enable. At a write port
# on the register clock, the write enable register is the only pin register
# that is not behind the request gate.
proc enable_registers {gate} {
  set registers {}
  set queue [list [list [[$gate findITerm ENA] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { continue }
    set inst [$driver getInst]
    if {[cell_kind $inst] eq "register"} {
      lappend registers $inst
      continue
    }
    if {$depth >= 3} { continue }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $registers]
}

set macro_leaves [dict create]
set gate_sources [dict create]
foreach entry $macro_clocks {
  lassign $entry iterm source_name macro
  set votes [dict create]
  foreach register [concat [pin_registers $macro] [enable_registers [$iterm getInst]]] {
    foreach clock_pin [$register getITerms] {
      if {[[$clock_pin getMTerm] getSigType] ne "CLOCK" || [$clock_pin getNet] eq "NULL"} { continue }
      if {[[clock_source_net $clock_pin] getName] ne $source_name} { continue }
      dict incr votes [[$clock_pin getNet] getName]
    }
  }
  if {[dict size $votes] == 0} {
    error "[[$iterm getInst] getName]: no pin register of [$macro getName] on $source_name"
  }
  dict lappend macro_leaves [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0] $iterm
  dict set gate_sources [[$iterm getInst] getName] $source_name
}

# The port gate hangs on a net of the branch that clocks the macro's pin
# registers, port_gate_levels above their leaf. Its delay at 25 fF is about
# that of the tree stages it stands for, so the macro's edge arrives with
# that of its pin registers.
dict for {leaf gate_clocks} $macro_leaves {
  set parent [$block findNet $leaf]
  for {set level 0} {$level < $port_gate_levels} {incr level} {
    set driver [$parent getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer_or_inverter [$driver getInst]]} { break }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} { set parent [$iterm getNet] }
    }
  }
  # A port gate behind a request gate would lose the last access of every
  # burst, since that gate closes with the request.
  set gate [[lindex $gate_clocks 0] getInst]
  if {[[clock_source_net [lindex [net_loads $parent] 0]] getName] ne [dict get $gate_sources [$gate getName]]} {
    error "leaf $leaf: its parent is not on the port gates' own clock"
  }
  foreach iterm $gate_clocks { $iterm connect $parent }
  puts "[join [lmap iterm $gate_clocks {[$iterm getInst] getName}] {, }]: on [$parent getName], $level above leaf $leaf"
}
detailed_placement

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# Splits the loads in halves across their longer side until every part fits
# one buffer, then buffers each part at its centre. Repeats a level up until
# the port drives few enough pins.
proc split_loads {points limit} {
  if {[llength $points] <= $limit} { return [list $points] }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_loads [lrange $sorted $half end] $limit]]
}

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set old_buffers {}
set queue [list $scan_enable_net]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    if {[get_property $cell is_buffer]} {
      lappend old_buffers [$inst getName]
      lappend queue {*}[output_nets $inst]
    }
  }
}
if {[llength $old_buffers]} { remove_buffers {*}$old_buffers }

set dbu [$block getDbUnitsPerMicron]
set level 0
while {[llength [net_loads $scan_enable_net]] > $scan_enable_fanout} {
  incr level
  set points {}
  foreach iterm [net_loads $scan_enable_net] {
    lassign [$iterm getAvgXY] ok x y
    lappend points [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set parts [split_loads $points $scan_enable_fanout]
  foreach part $parts {
    set xs [lmap point $part {lindex $point 1}]
    set ys [lmap point $part {lindex $point 2}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    insert_buffer -buffer_cell $scan_enable_buffer -load_pins [lmap point $part {lindex $point 0}] \
      -location [list $x $y] -buffer_name scan_en_tree -net_name scan_en_tree
  }
  puts "scan enable tree level $level: [llength $parts] buffers"
}
detailed_placement

# ------------------------------------------------------------------------------
# Post-tree repair
# ------------------------------------------------------------------------------

# Repair must not undo the LVT choice on the functional gates either. They
# are held only now, because the scan enable tree splits their test pins.
dict for {tree info} $trees {
  set_dont_touch [get_cells [lmap inst [concat [dict get $info mux] [dict get $info cells]] {$inst getName}]]
}

set clock_tree_built 1
constrain_backend
estimate_parasitics -placement
source_hook POST_CTS_TCL

repair_design
file delete $build_dir/repair_buffers.txt
repair_logged -setup -setup_margin $backend_setup_margin
repair_logged -hold -hold_margin $backend_hold_margin
buffer_bare_ports
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt

global_connect
check_supplies cts

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage cts

save_stage
