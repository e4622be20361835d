# ==============================================================================
# backend_settings.tcl    clock tree, routing and finishing settings
# ==============================================================================

source flow/stage.tcl

# ------------------------------------------------------------------------------
# Corners and modes
# ------------------------------------------------------------------------------

set corner_tags    {ss SS tt TT ff FF}
set repair_corners {ss tt ff}

# From the clock tree on, the functional constraints and the test constraints
# are timed together, each at every repair corner. Both leave scan_en free.
# Shift and capture clock both trees from scan_clk, so paths between the
# trees are repaired for hold there, although they are asynchronous in
# functional mode.
set test_sdc     constraints/dmttx_test.sdc
set repair_modes [list func $flow_sdc test $test_sdc]

proc corner_libraries {corner} {
  set tag [dict get $::corner_tags $corner]
  set dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach master $::macro_masters {
    lappend files $dir/$master.lib
  }
  return $files
}

# The macros have a typical view only, which every corner reads. The cell
# libraries go first, since the first file read sets the units. The design
# links to the first corner's cells, and the scenes pick each corner's.
proc read_corner_libraries {corners} {
  foreach corner $corners {
    foreach file [corner_libraries $corner] { read_liberty $file }
  }
}

# ------------------------------------------------------------------------------
# Stage loading
# ------------------------------------------------------------------------------

# The constraints take the port budgets from the mean clock arrival once
# ::clock_tree_built is set, so they are read again after the tree is built.
# The tree is built in functional mode alone. A mode's scenes must stand
# before its constraints are read, or the mean arrival has no corner to be
# taken at.
set scenes {}

proc constrain_backend {} {
  set modes [expr {$::clock_tree_built ? $::repair_modes : [list func $::flow_sdc]}]
  foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $::repair_corners {
      if {"${mode}_$corner" ni $::scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        lappend ::scenes ${mode}_$corner
      }
    }
    read_constraints $sdc $mode
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
  layout_settings
  set_wire_rc -clock -layer $::clock_wire_layer
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc open_backend_stage {tree_built} {
  read_corner_libraries $::repair_corners
  read_db $::build_dir/$::env(FLOW_INPUT)
  set ::clock_tree_built $tree_built
  constrain_backend
}

# Every buffer that timing repair adds is logged. Setup repair can mend hold
# as well, so the hold-buffer area is measured on all of them.
proc repair_logged {args} {
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
  repair_timing {*}$args
  set log [open $::build_dir/repair_buffers.txt a]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} { continue }
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell ne "" && [get_property $cell is_buffer]} { puts $log [$inst getName] }
  }
  close $log
}

# Violations in a report of the router's checker
proc count_violations {file} {
  set count 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $channel
  return $count
}

proc report_stage {stage} {
  set prefix $::report_dir/$stage
  report_worst_slack -max                                        > ${prefix}_wns.rpt
  report_tns                                                     >> ${prefix}_wns.rpt
  report_worst_slack -min                                        >> ${prefix}_wns.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                          > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                          > ${prefix}_hold.rpt
  report_clock_skew                                              > ${prefix}_skew.rpt
  report_design_area                                             > ${prefix}_area.rpt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Clock cells are LVT. At four points the trunk from the north-east pin is
# 162 um and the core tree has 11,600 sinks, and with LVT its insertion came
# to 350.2 ps at SS, so the tree buffers are SLVT there. The roots and core
# group gates stay LVT: made SLVT too, they saved 14 ps more but cost 5 ps of
# setup, 0.1% of drop and twice the SLVT cells after repair.
set clock_vt_suffix       _L
if {[info exists ::env(FLOW_POINTS)] && $::env(FLOW_POINTS) == 4} {
  set clock_vt_suffix     _SL
}

set clock_wire_layer      M5
set clock_buffers         [lmap size {BUFx4 BUFx8 BUFx12f BUFx16f} {string cat $size _ASAP7_75t $clock_vt_suffix}]
set clock_root_buffer     BUFx16f_ASAP7_75t$clock_vt_suffix
set clock_cluster_size    20
set clock_cluster_span    30

# Port gates drive one 25 fF macro clock pin each, which an ICGx2 took
# 82 ps to do at SS. They stand this far outside the pin, in um, and hang
# this many tree stages above the leaf of the macro's pin registers.
set port_gate_cell        ICGx4_ASAP7_75t_L
set port_gate_offset      2.0
set port_gate_levels      2

set trunk_buffer          BUFx16f_ASAP7_75t_L
set trunk_buffer_distance 90
set trunk_rule            clock_trunk
set trunk_layers          M6-M7

set group_gate_cell       ""
set group_gate_pattern    {g_group\[(\d)\]}
set group_count           4

set scan_enable_port      scan_en
set scan_enable_buffer    BUFx4_ASAP7_75t_R
set scan_enable_fanout    24

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

set backend_setup_margin  5
set backend_hold_margin   5

# ------------------------------------------------------------------------------
# Threshold-voltage recovery
# ------------------------------------------------------------------------------

# After routing, SLVT cells with setup slack to spare go to LVT, the slackest
# first. A step whose cells end on a path under the floor gives those cells
# back, so the routed slack stays above the floor. Where repair left less,
# the floor is 1 ps under that slack, since a swap also changes the load on
# paths that it is not on. The floor keeps the
# flow's slack, which came out 6 ps under sign-off's in release 1.4, clear of
# zero. LVT and SLVT cells share their layout, so no wire changes.
set vt_recovery_floor     20
set vt_recovery_steps     {120 90 70 55 45 35 28}

# Worst setup slack of each instance's outputs over the repair modes, in ps
proc instance_slacks {insts} {
  set slacks [dict create]
  foreach {mode sdc} $::repair_modes {
    set_mode $mode
    foreach inst $insts {
      set name [$inst getName]
      set worst 1e30
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
        set slack [get_property [get_pins [get_full_name $iterm]] slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
      }
      if {![dict exists $slacks $name] || $worst < [dict get $slacks $name]} { dict set slacks $name $worst }
    }
  }
  set_mode func
  return $slacks
}

proc worst_setup_ps {} {
  set worst 1e30
  foreach {mode sdc} $::repair_modes {
    set_mode $mode
    set worst [expr {min($worst, [sta::worst_slack_cmd max] * 1e12)}]
  }
  set_mode func
  return $worst
}

proc swap_vt {inst from to} {
  regsub "_ASAP7_75t_$from\$" [[$inst getMaster] getName] "_ASAP7_75t_$to" name
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { return 0 }
  $inst swapMaster $master
  return 1
}

# Cells that drive a clock net keep the threshold that the tree was built
# with: a swap there moves clock arrivals, which no data-path slack of the
# cell shows, and the insertion is bounded.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc recover_vt {floor steps} {
  set recovered 0
  set start [worst_setup_ps]
  if {$start < $floor} { set floor [expr {$start - 1.0}] }
  foreach threshold $steps {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![$inst isDoNotTouch] && ![drives_clock $inst]} {
        lappend candidates $inst
      }
    }
    set slacks [instance_slacks $candidates]
    set step {}
    foreach inst $candidates {
      if {[dict get $slacks [$inst getName]] >= $threshold && [swap_vt $inst SL L]} { lappend step $inst }
    }
    set given_back 0
    set worst [worst_setup_ps]
    for {set round 0} {$worst < $floor && $round < 6 && [llength $step]} {incr round} {
      set after [instance_slacks $step]
      set kept {}
      foreach inst $step {
        if {[dict get $after [$inst getName]] < $floor} {
          swap_vt $inst L SL
          incr given_back
        } else {
          lappend kept $inst
        }
      }
      set step $kept
      set worst [worst_setup_ps]
    }
    if {$worst < $floor} {
      foreach inst $step { swap_vt $inst L SL }
      puts [format "vt recovery at %.0f ps: step given back, worst slack %.1f ps" $threshold [worst_setup_ps]]
      break
    }
    incr recovered [llength $step]
    puts [format "vt recovery at %.0f ps: %d cells to LVT, %d given back, worst slack %.1f ps" \
      $threshold [llength $step] $given_back $worst]
  }
  puts "vt recovery: $recovered cells to LVT"
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Signals start on M2, as the kit's own flow routes them. Router wires on M1
# cross the cells' pins over their V0 contacts and break V0.M1.AUX.3.
set signal_layers         M2-M7
set layer_adjustments     {M1 0.9 M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set antenna_diode         ""
set antenna_iterations    5
set antenna_ratio_margin  30
set route_end_iteration   64
set cleanup_rounds        3

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

set fill_cells            {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set empty_gds_cells       {fakeregfile_*}
set view_clock_ports      {clk_core clk_reg scan_clk}
