# ==============================================================================
# hold_paths.tcl    worst hold paths of one mode and corner
# ==============================================================================

source flow/backend_settings.tcl
source scripts/timing_session.tcl

set mode   $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set count  [expr {[info exists ::env(HOLD_COUNT)] ? $::env(HOLD_COUNT) : 10}]

read_corner_libraries $corner
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# One line a path with the kind of each end, then the paths in full with
# their clock paths, which name the group gates.

set ends [sta::find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} { error "no hold path found in mode $mode" }
set summary [open $::env(HOLD_REPORT) w]
puts $summary "worst hold paths, mode $mode, corner $corner"
foreach end $ends {
  set start [$end startpoint]
  set stop  [$end endpoint]
  puts $summary [format "%7.2f ps  %-6s %s\n           %-6s %s" [expr {[$end slack] * 1e12}] \
    [end_kind $start] [get_full_name $start] [end_kind $stop] [get_full_name $stop]]
}
# Worst slack of each class among the worst endpoints
proc path_class {start stop} {
  set start_kind [end_kind $start]
  set stop_kind  [end_kind $stop]
  set pin_name   [get_name $stop]
  if {$start_kind eq "port"}  { return "from input port" }
  if {$stop_kind eq "port"}   { return "to output port" }
  if {$stop_kind eq "macro"}  { return "to macro pin" }
  if {$start_kind eq "macro"} { return "from macro pin" }
  if {$stop_kind eq "latch" || $start_kind eq "latch"} { return "lockup latch" }
  if {[string match */SI $pin_name] || $pin_name eq "SI"} { return "scan link" }
  return "register to register"
}

set worst [dict create]
foreach end [sta::find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set class [path_class [$end startpoint] [$end endpoint]]
  if {![dict exists $worst $class]} {
    dict set worst $class [list [$end slack] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  }
}
dict for {class entry} $worst {
  lassign $entry slack start stop
  puts $summary [format "class %-22s %7.2f ps  %s -> %s" $class [expr {$slack * 1e12}] $start $stop]
}

close $summary

report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin fanout}
