# ==============================================================================
# ir_grid.tcl    grid solve shared by the IR scripts
# ==============================================================================

# Solves one rail from the given sources and returns its worst drop as
# {percent mV instance x y}. Each caller defines stop, supply and report_dir.
proc solve_rail {net sources voltages} {
    file delete $voltages
    analyze_power_grid -net $net -vsrc $sources -voltage_file $voltages
    if {![file exists $voltages]} {
        stop "$net: no voltage file from the grid analysis ($voltages)"
    }

    set channel [open $voltages]
    gets $channel header
    set worst -1.0
    set place {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst terminal layer x y volts
        set drop [expr {$net eq "VDD" ? $::supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set place [list $inst $x $y]
        }
    }
    close $channel
    if {$worst <= 0} {
        stop "$net: no drop in $voltages"
    }
    return [list [expr {100.0 * $worst / $::supply}] [expr {1000.0 * $worst}] {*}$place]
}
