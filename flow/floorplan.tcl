# ==============================================================================
# floorplan.tcl    die, macros, pins and taps of dmttx
# ==============================================================================

source flow/stage.tcl

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $design
constrain
check_constraints floorplan

# ------------------------------------------------------------------------------
# Die and rows
# ------------------------------------------------------------------------------

set points  $::env(FLOW_POINTS)
set outline [expr {[info exists ::env(FLOW_OUTLINE)] ? $::env(FLOW_OUTLINE) : ""}]
set outline_key [expr {$outline eq "" ? $points : "${points}_$outline"}]
if {![dict exists $outlines $outline_key]} {
    stop "no outline for POINTS = $points and OUTLINE = '$outline'"
}
lassign [dict get $outlines $outline_key] die_width die_height

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$die_width - $core_margin}]
set core_ury [expr {$die_height - $core_margin}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]

foreach {layer x_offset x_pitch y_offset y_pitch} $tracks {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
foreach y_offset $m2_row_tracks {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch $row_height
}
set_routing_layers -signal $routing_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap {value origin step direction} {
    set steps [expr {($value - $origin) / $step}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    expr {$origin + $steps * $step}
}

# Banks by master and instance path: group and index from g_<group>[<index>]
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $macro_masters} {
        continue
    }
    if {![regexp {g_(pair|mid|out|tt)\\?\[(\d+)\\?\]} [$inst getName] -> group index]} {
        stop "macro [$inst getName] is no bank of a known group"
    }
    dict set banks $group $index $inst
}
foreach {group count} {pair 4 mid 4 out 4 tt 2} {
    if {![dict exists $banks $group] || [dict size [dict get $banks $group]] != $count} {
        stop "expected $count macros in group $group"
    }
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# The 64x64 banks stand in three rows of four in the west, PAIR north, MID in
# the middle and OUT south. Their LEF pins are on the west edge, so they are
# mirrored (MY) to face the engines in the east.
lassign [macro_size [dict get $banks pair 0]] bank_width bank_height
set column_pitch [expr {$halo + $bank_width + $channel}]
set row_pitch    [snap [expr {$halo + $bank_height + $halo}] 0 $macro_pitch_y up]
set block_bottom [expr {$core_lly + (($core_ury - $core_lly) - 3 * $row_pitch) / 2}]
set bottom_row   [snap [expr {$block_bottom + $halo}] 0 $macro_pitch_y up]

set placed {}
foreach {group row} {out 0 mid 1 pair 2} {
    dict for {index inst} [dict get $banks $group] {
        set x [snap [expr {$core_llx + $west_strip + $halo + $index * $column_pitch}] $core_llx $site_width up]
        set y [expr {$bottom_row + $row * $row_pitch}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
        lappend placed $inst
    }
}

# TT0 and TT1 stand side by side against the north and east core edges, pins
# facing west into their channels. Their supply stripes end 24 nm from the
# pins, so a via onto a pin is clean only where an M5 track runs along the
# pin's west edge. Each table therefore steps west by sites until its edge
# lies on an M5 track.
proc on_m5_track {x} {
    set entry [lsearch -exact $::tracks M5]
    lassign [lrange $::tracks $entry+1 $entry+2] offset pitch
    set steps [expr {($x - $offset) / $pitch}]
    expr {abs($steps - round($steps)) < 1e-6}
}

lassign [macro_size [dict get $banks tt 0]] table_width table_height
set table_top [snap [expr {$core_ury - $table_height}] 0 $macro_pitch_y down]
set table_x   [expr {$core_urx - $table_width}]
foreach index {1 0} {
    set table_x [snap $table_x $core_llx $site_width down]
    while {![on_m5_track $table_x]} {
        set table_x [expr {$table_x - $site_width}]
    }
    set inst [dict get $banks tt $index]
    place_macro -macro_name [$inst getName] -location [list $table_x $table_top] -orientation R0 -exact
    lappend placed $inst
    set table_x [expr {$table_x - $channel - $halo - $table_width}]
}

# ------------------------------------------------------------------------------
# Macro checks
# ------------------------------------------------------------------------------

proc box_um {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($::dbu)} }
}

set m4_entry [lsearch -exact $tracks M4]
lassign [lrange $tracks $m4_entry+3 $m4_entry+4] m4_track_y m4_pitch_y
set m4_track_y [expr {round($m4_track_y * $dbu)}]
set m4_pitch_y [expr {round($m4_pitch_y * $dbu)}]

set core_box [$block getCoreArea]
foreach inst $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        stop "macro $name is not fixed"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        stop "macro $name lies outside the core: [box_um $box]"
    }
    set site_steps [expr {([$box xMin] - [$core_box xMin]) / ($site_width * $dbu)}]
    set row_steps  [expr {([$box yMin] - [$core_box yMin]) / ($row_height * $dbu)}]
    if {abs($site_steps - round($site_steps)) > 1e-6 || abs($row_steps - round($row_steps)) > 1e-6} {
        stop "macro $name is off the placement grid: [box_um $box]"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] ok pin_x pin_y
        set track_steps [expr {($pin_y - $m4_track_y) / double($m4_pitch_y)}]
        if {abs($track_steps - round($track_steps)) > 1e-6} {
            stop "macro $name has pin [[$iterm getMTerm] getName] off the M4 tracks at y = [expr {$pin_y / double($dbu)}]"
        }
    }
}
foreach first $placed {
    foreach second $placed {
        if {$first eq $second} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            stop "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

proc dbu_box {llx lly urx ury} {
    set llx [expr {max($llx, $::core_llx)}]
    set lly [expr {max($lly, $::core_lly)}]
    set urx [expr {min($urx, $::core_urx)}]
    set ury [expr {min($ury, $::core_ury)}]
    lmap value [list $llx $lly $urx $ury] { expr {round($value * $::dbu)} }
}

# The halo beside a macro is kept free by cutting the rows, so that no end cap
# or tap lands under a blockage.
proc cut_rows_at {llx lly urx ury} {
    lassign [dbu_box $llx $lly $urx $ury] llx lly urx ury
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $lly || [$box yMin] >= $ury || [$box xMax] <= $llx || [$box xMin] >= $urx} {
            continue
        }
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set step   [$row getSpacing]
        set origin [$box xMin]
        set y      [$box yMin]
        set total  [$row getSiteCount]
        odb::dbRow_destroy $row
        set left [expr {int(floor(double($llx - $origin) / $step))}]
        if {$left > 0} {
            odb::dbRow_create $::block ${name}_w $site $origin $y $orient HORIZONTAL $left $step
        }
        set start [expr {int(ceil(double($urx - $origin) / $step))}]
        if {$start < $total} {
            odb::dbRow_create $::block ${name}_e $site [expr {$origin + $start * $step}] $y $orient HORIZONTAL \
                [expr {$total - $start}] $step
        }
    }
}

proc soft_blockage {llx lly urx ury} {
    lassign [dbu_box $llx $lly $urx $ury] llx lly urx ury
    if {$urx > $llx && $ury > $lly} {
        [odb::dbBlockage_create $::block $llx $lly $urx $ury] setSoft
    }
}

# Halo on the side away from the pins. Soft blockages across both ends of the
# pin channel keep other logic out of it during global placement.
foreach inst $placed {
    lassign [box_um [$inst getBBox]] llx lly urx ury
    if {[$inst getOrient] eq "MY"} {
        cut_rows_at [expr {$llx - $halo}] [expr {$lly - $halo}] $llx [expr {$ury + $halo}]
        set channel_llx $urx
        set channel_urx [expr {$urx + $channel}]
    } else {
        cut_rows_at $urx [expr {$lly - $halo}] [expr {$urx + $halo}] [expr {$ury + $halo}]
        set channel_llx [expr {$llx - $channel}]
        set channel_urx $llx
    }
    soft_blockage $channel_llx $ury $channel_urx [expr {$ury + $mouth_depth}]
    soft_blockage $channel_llx [expr {$lly - $mouth_depth}] $channel_urx $lly
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc edge_span {edge from to} {
    format "%s:%.3f-%.3f" $edge $from $to
}

set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [edge_span top [expr {$middle - 20}] [expr {$middle + 20}]] \
    -pin_names [get_ports {s_axis_*}]
set_io_pin_constraint -region [edge_span bottom [expr {$middle - 10}] [expr {$die_width - 20}]] \
    -pin_names [get_ports {dac_*}]
set_io_pin_constraint -region [edge_span top [expr {$die_width - 16}] [expr {$die_width - 6}]] \
    -pin_names [get_ports {clk_core rst_core_n}]
set_io_pin_constraint -region left:* \
    -pin_names [get_ports {reg_* clk_reg rst_reg_n scan_*}]

# Every four-point build places each pin where dmttx4's abstract of release
# 2.0 has it (a table written by scripts/pin_compare.py), rather than where
# its own netlist would draw it, so that a module can take dmttx4 or its
# grade in the same place after any change of the RTL.
#
# The compact build keeps the base build's pins on the same edges, in the
# same order and on the same layers. Along each edge the pins fall into
# groups, split where two neighbours stand more than pin_group_gap apart.
# Each group keeps its own spacing and moves as a whole, so that its centre
# stands at the same fraction of the edge's length as on the base build,
# rounded to the track pitch of the pin's layer.
proc read_pin_table {path} {
    set table [open $path]
    set pins {}
    set size {}
    foreach line [split [read $table] "\n"] {
        set words [split $line "\t"]
        switch -- [lindex $words 0] {
            size { set size [lrange $words 1 2] }
            pin  { lappend pins [lrange $words 1 7] }
        }
    }
    close $table
    if {[llength $size] != 2 || ![llength $pins]} {
        stop "$path has no size row or no pin row"
    }
    list $size $pins
}

proc table_edge {x1 y1 x2 y2 width height} {
    set tolerance 0.001
    if {$y2 >= $height - $tolerance} { return top }
    if {$y1 <= $tolerance}           { return bottom }
    if {$x1 <= $tolerance}           { return left }
    if {$x2 >= $width - $tolerance}  { return right }
    stop "pin shape ($x1 $y1 $x2 $y2) lies on no edge of the table's outline"
}

# Pin places on the new outline: a list of {name layer x1 y1 x2 y2}
proc moved_pins {size pins width height} {
    lassign $size table_width table_height
    set by_edge {}
    foreach pin $pins {
        lassign $pin name direction layer x1 y1 x2 y2
        set edge [table_edge $x1 $y1 $x2 $y2 $table_width $table_height]
        set along [expr {$edge in {top bottom} ? ($x1 + $x2) / 2.0 : ($y1 + $y2) / 2.0}]
        dict lappend by_edge $edge [list $along $name $layer $x1 $y1 $x2 $y2]
    }
    set moved {}
    dict for {edge entries} $by_edge {
        set horizontal [expr {$edge in {top bottom}}]
        set old_length [expr {$horizontal ? $table_width : $table_height}]
        set new_length [expr {$horizontal ? $width : $height}]
        set entries [lsort -real -index 0 $entries]
        set groups {}
        set group {}
        foreach entry $entries {
            if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > $::pin_group_gap} {
                lappend groups $group
                set group {}
            }
            lappend group $entry
        }
        lappend groups $group
        foreach group $groups {
            set centre [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
            set layer  [lindex $group 0 2]
            set entry  [lsearch -exact $::tracks $layer]
            set pitch  [lindex $::tracks [expr {$entry + ($horizontal ? 2 : 4)}]]
            set shift  [expr {round(($centre * $new_length / $old_length - $centre) / $pitch) * $pitch}]
            foreach entry $group {
                lassign $entry along name layer x1 y1 x2 y2
                if {$horizontal} {
                    set x1 [expr {$x1 + $shift}]
                    set x2 [expr {$x2 + $shift}]
                    if {$edge eq "top"} {
                        set y1 [expr {$y1 + $height - $table_height}]
                        set y2 $height
                    }
                } else {
                    set y1 [expr {$y1 + $shift}]
                    set y2 [expr {$y2 + $shift}]
                }
                lappend moved [list $name $layer $x1 $y1 $x2 $y2]
            }
        }
    }
    return $moved
}

set compact_build [expr {$outline ne ""}]
if {$points == 4} {
    lassign [read_pin_table $pin_table] table_size table_pins
    if {$compact_build} {
        set pin_places [moved_pins $table_size $table_pins $die_width $die_height]
    } else {
        set pin_places [lmap pin $table_pins { lreplace $pin 1 1 }]
    }
    set placed 0
    foreach pin $pin_places {
        lassign $pin name layer x1 y1 x2 y2
        if {[llength [get_ports -quiet $name]] != 1} {
            stop "pin $name of $pin_table is not a port of the netlist"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
            -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
        incr placed
    }
    set signal_ports [lsearch -all -inline -not -regexp [lmap port [get_ports *] {get_name $port}] {^(VDD|VSS)$}]
    if {$placed != [llength $signal_ports]} {
        stop "$pin_table places $placed pins, and the netlist has [llength $signal_ports] signal ports"
    }
} else {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -exclude right:* -corner_avoidance 4
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

# Rows end a short gap from the macros' east and west edges, so the channel
# rows get taps of their own. Above and below a macro the rows stop at the
# halo, because a rail on the macro's edge would short to its obstruction.
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $rail_gap -halo_width_y $halo

save_stage
