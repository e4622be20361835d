# ==============================================================================
# synth.tcl    gatesyn script for the dmttx netlist
# ==============================================================================

# Arguments: top, POINTS, SDC, netlist, report folder, sources
lassign $argv top points sdc netlist report_dir
set sources [lrange $argv 5 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the time unit (ps), so the macros' Liberty, in ns, comes
# last. RVT is read first and gives the flops.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
    }
    lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeregfile_128x64.lib
foreach library $libraries {
    read_liberty $library
}

# DFFHQx4 has no scan twin. The other patterns are the kit's own exclusions.
# The clock gates stay barred from inference but remain where the RTL
# instantiates them.
set_dont_use {DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity so that the RTL check and the
# equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Assertions are not built. The schedule assertions set a flag of their own
# from the action of an assertion, which read_rtl refuses without this option.
read_rtl -top $top -parameter POINTS=$points -ignore_assertions {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates and clock multiplexers of the RTL stay as written, the
# always-enabled ones too.
set clock_cells [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}
set clock_muxes [get_cells -hierarchical -quiet {u_clock_ctrl.*_mux.*}]
if {[llength $clock_muxes]} {
    set_dont_touch $clock_muxes
}

# ------------------------------------------------------------------------------
# Synthesis and reports
# ------------------------------------------------------------------------------

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $report_dir/stages
report_results                   > $report_dir/results.rpt
report_cell_usage -flat          > $report_dir/cells.rpt
report_checks -path_count 20     > $report_dir/timing.rpt
write_netlist $netlist
