# ==============================================================================
# setup_classes.tcl    worst setup path of each path class, with its clocks
# ==============================================================================
#
# Reads a layout with its parasitics (or, before routing, wires estimated
# from the placement) at one corner, in functional
# mode, and gives for each path class of the clocking document (section 2.6)
# its worst setup path: slack, the logic between the launching clock pin and
# the capturing data pin, the clock arrival at both ends and their
# difference. It is a study for the grade's timing budget, not a check.
#
# Environment: CLASS_DB, CLASS_SPEF (optional), CLASS_SDC, CLASS_CORNER, CLASS_REPORT,
# CLASS_COUNT (endpoints read, worst first; default 40000).

source flow/backend_settings.tcl
source scripts/timing_session.tcl

set corner $::env(CLASS_CORNER)
set count  [expr {[info exists ::env(CLASS_COUNT)] ? $::env(CLASS_COUNT) : 40000}]

read_corner_libraries $corner
read_db $::env(CLASS_DB)
set clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

read_parasitics [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]

# Classes by the ends' names; the first that matches names the path.
proc path_class {start stop} {
  set from [get_full_name $start]
  set to   [get_full_name $stop]
  switch -- [end_kind $start],[end_kind $stop] {
    port,flop - port,latch - port,macro { return "input port" }
    flop,port - latch,port - macro,port { return "output port" }
  }
  if {[end_kind $stop] eq "macro"}  { return "register-file write" }
  if {[end_kind $start] eq "macro"} { return "register-file read" }
  if {[string match *u_rotate.* $to]} { return "rotator" }
  if {[string match *u_cmul.* $to]}   { return "twiddle multiplier" }
  if {[string match *coef_* $to] || [string match *twiddle_index* $to]} { return "twiddle table" }
  if {[string match *u_scale.* $to]}  { return "output scale" }
  if {[string match *u_radix* $to] || [string match *u_engine.* $to]} { return "radix-16 engine" }
  if {[string match u_front.* $to]}   { return "front end" }
  if {[string match u_regs.* $to] || [string match u_regs.* $from]} { return "register port and crossings" }
  return "other"
}

# Late clock arrival at the launching register's clock pin, or the macro's read
# clock pin (a read launches on rclk); zero
# for an input port, whose budget stands against the clock's edge.
proc launch_arrival {start} {
  if {[end_kind $start] eq "port"} { return 0.0 }
  foreach pin [get_pins -of_objects [$start instance]] {
    if {[get_property $pin direction] eq "input" && [get_name $pin] in {CLK rclk}} {
      # The property is in the user unit, ps.
      return [expr {[get_property $pin arrival_max_rise] * 1e-12}]
    }
  }
  error "no clock pin on [get_full_name [$start instance]]"
}

proc ps {seconds} { format "%7.1f" [expr {$seconds * 1e12}] }

set worst [dict create]
set ends [sta::find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { error "no setup path found" }
foreach end $ends {
  set start [$end startpoint]
  set stop  [$end endpoint]
  set class [path_class $start $stop]
  if {[dict exists $worst $class]} { continue }
  set launch  [launch_arrival $start]
  set capture [$end target_clk_delay]
  set arrival [$end data_arrival_time]
  # Every clock launches on its rising edge at time 0.
  set logic   [expr {$arrival - $launch}]
  dict set worst $class [list [$end slack] $logic $launch $capture [get_full_name $start] [get_full_name $stop] \
    [get_name [$end target_clk]]]
}

# Cells on the worst path of every endpoint whose slack is under the period's
# cut (CLASS_CUT_PS, default 88.8 ps: what 888.8 ps loses at 800 ps), by
# threshold voltage. These are the cells that a faster grade must speed up.
set cut [expr {([info exists ::env(CLASS_CUT_PS)] ? $::env(CLASS_CUT_PS) : 88.8) * 1e-12}]
set near_ends 0
set near_cells [dict create]
foreach end $ends {
  if {[$end slack] >= $cut} { break }
  incr near_ends
  foreach point [$end points] {
    set pin [$point pin]
    if {[sta::Pin_is_top_level_port $pin]} { continue }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} { continue }
    dict set near_cells [$inst getName] [[$inst getMaster] getName]
  }
}
set by_vt [dict create R 0 L 0 SL 0]
dict for {name master} $near_cells {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr by_vt $vt }
}
set all_cells 0
set all_by_vt [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} { continue }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr all_by_vt $vt; incr all_cells }
}

set report [open $::env(CLASS_REPORT) w]
puts $report "worst setup path of each class, functional mode, corner $corner, [llength $ends] endpoints read"
puts $report [format "%-28s %7s %7s %7s %7s %7s  %s" class slack logic launch capture skew "clock, start -> end"]
foreach class {rotator "twiddle multiplier" "twiddle table" "radix-16 engine" "output scale" "register-file read"
               "register-file write" "front end" "register port and crossings" "input port" "output port" other} {
  if {![dict exists $worst $class]} {
    puts $report [format "%-28s  none among the endpoints read" $class]
    continue
  }
  lassign [dict get $worst $class] slack logic launch capture start stop clock
  puts $report [format "%-28s %s %s %s %s %s  %s, %s -> %s" $class [ps $slack] [ps $logic] [ps $launch] [ps $capture] \
    [ps [expr {$capture - $launch}]] $clock $start $stop]
}
puts $report ""
puts $report [format "endpoints under %.1f ps: %d; cells on their worst paths: %d (RVT %d, LVT %d, SLVT %d)" \
  [expr {$cut * 1e12}] $near_ends [dict size $near_cells] [dict get $by_vt R] [dict get $by_vt L] [dict get $by_vt SL]]
puts $report [format "standard cells but fill, taps and decaps: %d (RVT %d, LVT %d, SLVT %d)" $all_cells [dict get $all_by_vt R] \
  [dict get $all_by_vt L] [dict get $all_by_vt SL]]
close $report
