# ==============================================================================
# ir_shift.tcl    static IR drop of dmttx in scan shift
# ==============================================================================

# settings.tcl names the netlist, which this check does not read.
if {![info exists ::env(FLOW_NETLIST)]} {
    set ::env(FLOW_NETLIST) ""
}
source flow/settings.tcl
source scripts/ir_grid.tcl

proc stop {message} {
    puts "IR-SHIFT FAIL: $message"
    exit 1
}

set layout      [expr {[info exists ::env(IR_LAYOUT)] ? $::env(IR_LAYOUT) : ""}]
set report_dir  [expr {[info exists ::env(IR_REPORT_DIR)] ? $::env(IR_REPORT_DIR) : "build/ir"}]
set shift_sdc   [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : "constraints/dmttx_shift.sdc"}]
foreach path [list $layout $shift_sdc] {
    if {![file isfile $path]} {
        stop "missing input '$path'"
    }
}
file mkdir $report_dir
file delete $report_dir/ir_shift.rpt

# ------------------------------------------------------------------------------
# Limits
# ------------------------------------------------------------------------------

set supply          0.63
set limit_pct       3.0
set power_scale     1.25
set macro_power     1.0e-4
set selftest_scale  100.0

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $slow_libs {
    read_liberty $library
}
if {[file extension $layout] eq ".def"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
} else {
    read_db $layout
}
read_sdc $shift_sdc

source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

if {[info exists ::env(IR_SPEF)] && $::env(IR_SPEF) ne ""} {
    read_spef $::env(IR_SPEF)
    set parasitics "extracted ($::env(IR_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Instances by kind, as the timer's objects and by their database names
set block  [ord::get_db_block]
set cells  {}
set macros {}
set roots  {}
set gates  {}
foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name    [$db_inst getName]
    set master  [$db_inst getMaster]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    if {[$master isBlock]} {
        dict set macros $name $outputs
    } else {
        dict set cells $name $inst
    }
    if {[regexp {u_clock_ctrl\.u_(core|reg)_mux\.u_cell$} $name]} {
        lappend roots {*}$outputs
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates {*}$outputs
    }
}
if {[dict size $macros] != 14} {
    stop "expected 14 macros, found [dict size $macros]"
}
if {[llength $roots] != 2 || [llength $gates] < 8} {
    stop "expected 2 root multiplexers and at least 8 clock gates, found [llength $roots] and [llength $gates]"
}

# ------------------------------------------------------------------------------
# Shift activity
# ------------------------------------------------------------------------------

# Rates are given per scan_clk period (5 ns). A group shifts on one edge in
# four, so 0.5 toggles on each shift edge of its group is 0.125 a period.
set shift_clock   scan_clk
set flop_activity 0.125

# Functional inputs are held by the tester, and each chain input toggles
# like a flop of random fill.
set_power_activity -input -activity 0.0 -clock $shift_clock
set_power_activity -input_ports [get_ports scan_in*] -activity $flop_activity -clock $shift_clock

# Register outputs, lockup latches included
set register_pins {}
foreach pin [all_registers -output_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        lappend register_pins $pin
    }
}
set_power_activity -pins $register_pins -activity $flop_activity -duty 0.5 -clock $shift_clock

# Macro read data holds, because the wrappers keep the read enables low in
# shift.
set_power_activity -pins [concat {*}[dict values $macros]] -activity 0.0 -clock $shift_clock

# The power engine propagates no clock through the root multiplexers and the
# gates, so the clock nets are set by hand. Below the roots the clock runs at
# 200 MHz. Below every gate it pulses once in four periods (50 MHz, high for
# an eighth of the time).
set_power_activity -pins $roots -activity 2.0 -duty 0.5 -clock $shift_clock
set_power_activity -pins $gates -activity 0.5 -duty 0.125 -clock $shift_clock

# ------------------------------------------------------------------------------
# Shift power
# ------------------------------------------------------------------------------

report_power > $report_dir/ir_shift_power.rpt

# Each cell's own power, from its activity; each macro at its shift figure.
set scene [sta::cmd_scene]
set cell_power  0.0
set cell_groups {internal 0.0 switching 0.0 leakage 0.0}
set inst_power  {}
dict for {name inst} $cells {
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    foreach group {internal switching leakage} {
        dict set cell_groups $group [expr {[dict get $cell_groups $group] + [set $group]}]
    }
    set cell_power [expr {$cell_power + $total}]
    lappend inst_power $name $total
}
set shift_power [expr {$cell_power + [dict size $macros] * $macro_power}]

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Checkerboard from the die's lower-left corner, VDD where i + j is even.
# Each source covers the bump's pad, so it feeds every M9 strap under it.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

proc write_sources {net} {
    set path $::report_dir/ir_shift_$net.vsrc
    set channel [open $path w]
    set count 0
    lassign [bump_origin $::die_width] x0 y0
    for {set i 0} {$x0 + $i * $::bump_pitch < $::die_width} {incr i} {
        for {set j 0} {$y0 + $j * $::bump_pitch < $::die_height} {incr j} {
            set bump_net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net ne $net} {
                continue
            }
            set volts [expr {$net eq "VDD" ? $::supply : 0.0}]
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" \
                [expr {$x0 + $i * $::bump_pitch}] [expr {$y0 + $j * $::bump_pitch}] \
                $::bump_pad $volts]
            incr count
        }
    }
    close $channel
    if {$count == 0} {
        stop "no $net bump over the die"
    }
    return [list $path $count]
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Static drop is linear in current, so every instance takes its own power
# times the scale.
proc solve {net scale label} {
    foreach {name power} $::inst_power {
        set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
    }
    foreach name [dict keys $::macros] {
        set_pdnsim_inst_power -inst $name -power [expr {$::macro_power * $scale}]
    }
    lassign [write_sources $net] sources bumps
    lassign [solve_rail $net $sources $::report_dir/ir_shift_${net}_$label.csv] pct mv inst x y
    return [list $pct $mv $bumps $inst $x $y]
}

set results {}
foreach net {VDD VSS} {
    dict set results $net base   [solve $net 1.0 base]
    dict set results $net scaled [solve $net $power_scale scaled]
}

# The two solutions must differ by the power scale. Where they do not, the
# analysis added its own instance powers to the ones given here.
foreach net {VDD VSS} {
    set ratio [expr {[lindex [dict get $results $net scaled] 0] / [lindex [dict get $results $net base] 0]}]
    if {abs($ratio / $power_scale - 1.0) > 0.01} {
        stop [format "%s drop grew %.3f times for %g times the power, so the instance powers were not taken as given" \
            $net $ratio $power_scale]
    }
}

# Self-test: the same check at a hundred times the power must fail.
set selftest [solve VDD $selftest_scale selftest]
set selftest_caught [expr {[lindex $selftest 0] > $limit_pct}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_dir/ir_shift.rpt w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "IR drop in scan shift, random fill"
say "layout        $layout"
say "parasitics    $parasitics"
say "supply        [format %.3f $supply] V (SS corner), limit $limit_pct % at $power_scale times the power"
say ""
say [format "%-28s %10s" "shift power" "mW"]
say [format "%-28s %10.3f" "cells, internal" [expr {1e3 * [dict get $cell_groups internal]}]]
say [format "%-28s %10.3f" "cells, switching" [expr {1e3 * [dict get $cell_groups switching]}]]
say [format "%-28s %10.3f" "cells, leakage" [expr {1e3 * [dict get $cell_groups leakage]}]]
say [format "%-28s %10.3f" "macros, [dict size $macros] at 0.1 mW" [expr {1e3 * [dict size $macros] * $macro_power}]]
say [format "%-28s %10.3f" "total" [expr {1e3 * $shift_power}]]
say [format "%-28s %10.3f" "total times $power_scale" [expr {1e3 * $shift_power * $power_scale}]]
say ""
say [format "%-5s %-7s %6s %9s %9s  %s" rail power bumps "drop mV" "drop %" "worst at (um)"]
set failed 0
foreach net {VDD VSS} {
    foreach {label scale} [list base 1.0 scaled $power_scale] {
        lassign [dict get $results $net $label] pct mv bumps inst x y
        say [format "%-5s %-7s %6d %9.2f %9.3f  %s (%s, %s)" $net "${scale}x" $bumps $mv $pct $inst $x $y]
        if {$label eq "scaled" && $pct > $limit_pct} {
            incr failed
        }
    }
}
lassign $selftest pct mv
say ""
say [format "self-test at %gx power: VDD drop %.3f %%, %s" $selftest_scale $pct \
    [expr {$selftest_caught ? "caught" : "not caught"}]]
close $report

if {!$selftest_caught} {
    stop "self-test at ${selftest_scale}x power passed the limit"
}
if {$failed} {
    stop "drop above $limit_pct % at $power_scale times the shift power"
}
puts "IR-SHIFT PASS"
