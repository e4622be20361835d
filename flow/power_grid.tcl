# ==============================================================================
# power_grid.tcl    VDD and VSS grid from rails to bumps
# ==============================================================================

source flow/stage.tcl
open_stage

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The register files take their supply on thin horizontal M4 pins. A bank
# draws about 10 mA, so its M5 straps are wide and dense, and M7 straps of its
# own bring the current down from M8. The bank straps stop 2.2 um short of the
# pin edge to keep the router's M5 access to the signal pins.
foreach {grid master straps} [list banks fakeregfile_64x64 $bank_straps tables fakeregfile_128x64 $table_straps] {
    define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -grid_over_boundary
    foreach {layer width spacing pitch offset count} $straps {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset -number_of_straps $count
    }
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    if {"M7" in $straps} {
        add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
        add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
    }
}

pdngen

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# Each bump becomes a pin of its net: the parts of that net's M9 straps that
# lie under the pad.
proc strap_boxes {net box} {
    set found {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set llx [expr {max([$wire xMin], [lindex $box 0])}]
            set lly [expr {max([$wire yMin], [lindex $box 1])}]
            set urx [expr {min([$wire xMax], [lindex $box 2])}]
            set ury [expr {min([$wire yMax], [lindex $box 3])}]
            if {$llx < $urx && $lly < $ury} {
                lappend found [list $llx $lly $urx $ury]
            }
        }
    }
    return $found
}

set die        [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# A bump is placed where its whole pad lies on the die.
set m9 [[ord::get_db_tech] findLayer M9]
set half [expr {$bump_pad / 2}]
set bumps 0
lassign [bump_origin $die_width] bump_x0 bump_y0
for {set i 0} {$bump_x0 + $i * $bump_pitch + $half <= $die_width} {incr i} {
    for {set j 0} {$bump_y0 + $j * $bump_pitch + $half <= $die_height} {incr j} {
        set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        set net [$block findNet $net_name]
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        set pad [lmap value [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] {
            expr {round($value * $dbu)}
        }]
        set boxes [strap_boxes $net $pad]
        if {![llength $boxes]} {
            stop "bump at ($x, $y) has no $net_name strap under it"
        }
        set term [$block findBTerm $net_name]
        if {$term eq "NULL"} {
            set term [odb::dbBTerm_create $net $net_name]
            $term setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
            $term setIoType INOUT
            $term setSpecial
        }
        set pin [odb::dbBPin_create $term]
        foreach box $boxes {
            odb::dbBox_create $pin $m9 {*}$box
        }
        $pin setPlacementStatus FIRM
        puts [format "bump %s at (%.1f, %.1f) um: %d straps" $net_name $x $y [llength $boxes]]
        incr bumps
    }
}
if {$bumps != $bump_count} {
    stop "$bumps bumps on the die, $bump_count expected"
}

check_supplies power_grid -floorplanning
save_stage
