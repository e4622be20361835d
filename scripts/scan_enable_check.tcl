# ==============================================================================
# scan_enable_check.tcl    scan_en timed on scan_clk in test mode
# ==============================================================================
#
# Every sign-off mode holds scan_en by case analysis, so no sign-off session
# times a path from it. The tester changes it between shift and capture on
# scan_clk, with 2 ns of the 5 ns period outside the block (specification,
# section 2). This session frees scan_en in the test constraints, gives it
# that budget and times every path from it at one corner: setup at SS, hold
# at FF. It fails on a negative slack, and when it finds too few paths.
#
# Environment: SE_DB, SE_SPEF, SE_CORNER (ss or ff), SE_REPORT, SE_INPUT_PS
# (the budget outside the block, default 2000), SE_MIN_ENDS (default 1000).

source flow/backend_settings.tcl

set corner   $::env(SE_CORNER)
set budget   [expr {[info exists ::env(SE_INPUT_PS)] ? $::env(SE_INPUT_PS) : 2000}]
set min_ends [expr {[info exists ::env(SE_MIN_ENDS)] ? $::env(SE_MIN_ENDS) : 1000}]
set check    [dict get {ss max ff min} $corner]

read_corner_libraries $corner
read_db $::env(SE_DB)
read_spef $::env(SE_SPEF)
set clock_tree_built 1
read_sdc constraints/dmttx_test.sdc
set_propagated_clock [all_clocks]

set scan_enable [get_ports scan_en]
set_input_delay {*}[at_mean_arrival scan_clk] -max $budget $scan_enable
set_input_delay {*}[at_mean_arrival scan_clk] -min 0 $scan_enable

set ends [sta::find_timing_paths -from $scan_enable -path_delay $check -group_path_count 100000 \
  -endpoint_path_count 1 -sort_by_slack]

set report [open $::env(SE_REPORT) w]
puts $report "scan_en on scan_clk with $budget ps outside the block, [dict get {max setup min hold} $check] at $corner"
puts $report "endpoints timed: [llength $ends]"
set passed 1
if {[llength $ends] < $min_ends} {
  puts $report "FAIL: fewer than $min_ends endpoints are timed from scan_en"
  set passed 0
} else {
  set worst [lindex $ends 0]
  set slack [expr {[$worst slack] * 1e12}]
  puts $report [format "worst slack %.1f ps at %s" $slack [get_full_name [$worst endpoint]]]
  foreach end [lrange $ends 0 4] {
    puts $report [format "  %8.1f ps  %s" [expr {[$end slack] * 1e12}] [get_full_name [$end endpoint]]]
  }
  if {$slack < 0} { set passed 0 }
}
puts $report "SCAN ENABLE CHECK [expr {$passed ? "PASS" : "FAIL"}]"
close $report
