# ==============================================================================
# detail_place.tcl    legal placement, reports and placed DEF
# ==============================================================================

source flow/stage.tcl
open_stage
check_constraints detail_place

# ------------------------------------------------------------------------------
# Repair of the stitched netlist
# ------------------------------------------------------------------------------

# The chains and the scan enable are new nets, so slew, load and setup are
# repaired again before the cells are legalised.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_bare_ports

# ------------------------------------------------------------------------------
# Legalisation
# ------------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/detail_place_placement.rpt

global_connect
check_supplies detail_place

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max                                   > $report_dir/detail_place_wns.rpt
report_tns                                                >> $report_dir/detail_place_wns.rpt
report_worst_slack -min                                   >> $report_dir/detail_place_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1                   > $report_dir/detail_place_setup.rpt
source_hook POST_DETAIL_PLACE_TCL
report_design_area                                        > $report_dir/detail_place_area.rpt

# Cell census: threshold flavours by the master's suffix, buffers and ties
# apart, taps and end caps left out.
set census [dict create cells 0 buffers 0 ties 0 R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
        continue
    }
    dict incr census cells
    if {[regexp {^(BUF|HB)} $master]} {
        dict incr census buffers
    } elseif {[string match TIE* $master]} {
        dict incr census ties
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr census $flavour
    }
}
set report [open $report_dir/detail_place_cells.rpt w]
dict for {key value} $census {
    puts $report [format "%-8s %8d" $key $value]
}
puts $report [format "%-8s %7.1f%%" slvt_pct [expr {100.0 * [dict get $census SL] / [dict get $census cells]}]]
close $report

save_stage
write_def $build_dir/placed.def

# ------------------------------------------------------------------------------
# Congestion
# ------------------------------------------------------------------------------

# A trial global route measures overflow; the saved database has no routes.
global_route -verbose -allow_congestion -congestion_report_file $report_dir/detail_place_congestion.rpt
