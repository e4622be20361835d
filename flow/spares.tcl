# ==============================================================================
# spares.tcl    spare cell clusters in the base layers
# ==============================================================================

source flow/stage.tcl
source flow/spare_settings.tcl
open_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc plain {name} { string map {\\ {}} $name }
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc inside {x y box} {
    lassign $box llx lly urx ury
    expr {$x >= $llx && $x <= $urx && $y >= $lly && $y <= $ury}
}

proc overlaps {a b} {
    lassign $a allx ally aurx aury
    lassign $b bllx blly burx bury
    expr {$allx < $burx && $bllx < $aurx && $ally < $bury && $blly < $aury}
}

# ------------------------------------------------------------------------------
# Core and keep-outs
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury

# A macro's keep-out reaches over its pin channel on the side its pins face,
# and over its halo on the other three.
lassign $spare_macro_margin margin_pins margin_halo
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            set pin_x [expr {$pin_x + $x}]
            incr pins
        }
    }
    set east [expr {$pin_x / $pins > ([$box xMin] + [$box xMax]) / 2.0}]
    lappend keepouts [list \
        [expr {[um [$box xMin]] - ($east ? $margin_halo : $margin_pins)}] [expr {[um [$box yMin]] - $margin_halo}] \
        [expr {[um [$box xMax]] + ($east ? $margin_pins : $margin_halo)}] [expr {[um [$box yMax]] + $margin_halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Registers by tree, from the group gate that drives their clock pin
set registers {core {} register {}}
set clock_nets {core {} register {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} { continue }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { continue }
    set driver [[$clock getNet] getFirstOutput]
    if {$driver eq "NULL"} { continue }
    if {![regexp {g_group\[\d+\]\.u_(core|reg)_gate} [plain [[$driver getInst] getName]] -> tree]} { continue }
    set tree [expr {$tree eq "core" ? "core" : "register"}]
    lassign [$clock getAvgXY] ok x y
    dict lappend registers $tree [list [plain [$inst getName]] [um $x] [um $y] [[$clock getNet] getName]]
}

# The tree stage puts each root mux and its group gates at the centroid of
# the tree's registers.
dict for {tree list} $registers {
    if {![llength $list]} { stop "spares: no registers on the $tree tree" }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $list {
        set sum_x [expr {$sum_x + [lindex $register 1]}]
        set sum_y [expr {$sum_y + [lindex $register 2]}]
    }
    set x [expr {$sum_x / [llength $list]}]
    set y [expr {$sum_y / [llength $list]}]
    lappend keepouts [list [expr {$x - $spare_root_margin}] [expr {$y - $spare_root_margin}] \
                           [expr {$x + $spare_root_margin}] [expr {$y + $spare_root_margin}]]
    puts [format "%-8s tree: %d registers, root keep-out at (%.1f, %.1f) um" $tree [llength $list] $x $y]
}

proc free_point {x y} {
    if {![inside $x $y $::core_box]} { return 0 }
    foreach box $::keepouts {
        if {[inside $x $y $box]} { return 0 }
    }
    return 1
}

# ------------------------------------------------------------------------------
# Rows and their occupied spans
# ------------------------------------------------------------------------------

# Rows are indexed by their lower edge; a row cut by a macro has several
# pieces. Fixed cells (taps, end caps, macros) and spares placed so far
# occupy their spans.
set row_height_dbu [dbu $row_height]
set site_dbu       [dbu $site_width]
set pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]

proc occupy {llx lly urx ury} {
    dict for {row_y list} $::pieces {
        if {$row_y < $ury && $row_y + $::row_height_dbu > $lly} {
            dict lappend ::occupied $row_y [list $llx $urx]
        }
    }
}

foreach inst [$block getInsts] {
    if {![$inst isFixed]} { continue }
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_free {llx lly urx ury} {
    set box [list [um $llx] [um $lly] [um $urx] [um $ury]]
    foreach keepout $::keepouts {
        if {[overlaps $box $keepout]} { return 0 }
    }
    return 1
}

# Nearest legal spot to a point for a cell of the given width, within a few
# rows up and down and outside the keep-outs. Returns row y, x and
# orientation in dbu, or nothing.
proc nearest_spot {x y width} {
    set target_x [dbu $x]
    set target_y [dbu $y]
    set best {}
    set best_cost {}
    dict for {row_y list} $::pieces {
        set dy [expr {abs($row_y + $::row_height_dbu / 2 - $target_y)}]
        if {$dy > 4 * $::row_height_dbu} { continue }
        set taken [expr {[dict exists $::occupied $row_y] ? [dict get $::occupied $row_y] : {}}]
        foreach keepout $::keepouts {
            lassign $keepout llx lly urx ury
            if {[dbu $lly] < $row_y + $::row_height_dbu && [dbu $ury] > $row_y} {
                lappend taken [list [expr {int(floor([dbu $llx]))}] [expr {int(ceil([dbu $urx]))}]]
            }
        }
        set taken [lsort -integer -index 0 $taken]
        foreach piece $list {
            lassign $piece piece_llx piece_urx orient
            set gaps {}
            set start $piece_llx
            foreach span $taken {
                lassign $span span_llx span_urx
                if {$span_urx <= $start || $span_llx >= $piece_urx} { continue }
                if {$span_llx > $start} { lappend gaps [list $start $span_llx] }
                set start [expr {max($start, $span_urx)}]
            }
            if {$start < $piece_urx} { lappend gaps [list $start $piece_urx] }
            foreach gap $gaps {
                lassign $gap gap_llx gap_urx
                set low  [expr {$piece_llx + int(ceil(double($gap_llx - $piece_llx) / $::site_dbu)) * $::site_dbu}]
                set high [expr {$piece_llx + int(floor(double($gap_urx - $width - $piece_llx) / $::site_dbu)) * $::site_dbu}]
                if {$high < $low} { continue }
                set want [expr {$target_x - $width / 2}]
                set cell_x [expr {$piece_llx + round(double($want - $piece_llx) / $::site_dbu) * $::site_dbu}]
                set cell_x [expr {min(max($cell_x, $low), $high)}]
                if {![box_free $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $::row_height_dbu}]]} { continue }
                set cost [expr {abs($cell_x + $width / 2 - $target_x) + $dy}]
                if {$best_cost eq "" || $cost < $best_cost} {
                    set best_cost $cost
                    set best [list $row_y $cell_x $orient]
                }
            }
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------

lassign $spare_pitch pitch_x pitch_y
set columns [expr {int(ceil(($core_urx - $core_llx) / $pitch_x))}]
set lines   [expr {int(ceil(($core_ury - $core_lly) / $pitch_y))}]
set origin_x [expr {$core_llx + ($core_urx - $core_llx - ($columns - 1) * $pitch_x) / 2}]
set origin_y [expr {$core_lly + ($core_ury - $core_lly - ($lines - 1) * $pitch_y) / 2}]

# A point in a keep-out moves to the nearest free point within reach,
# searched on a 0.5 um grid by distance.
proc settle {x y reach} {
    if {[free_point $x $y]} { return [list $x $y] }
    set best {}
    set best_distance {}
    for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + 0.5}]} {
        for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + 0.5}]} {
            set distance [expr {abs($dx) + abs($dy)}]
            if {$distance > $reach || ($best_distance ne "" && $distance >= $best_distance)} { continue }
            if {[free_point [expr {$x + $dx}] [expr {$y + $dy}]]} {
                set best_distance $distance
                set best [list [expr {$x + $dx}] [expr {$y + $dy}]]
            }
        }
    }
    return $best
}

# Registers of a list within the grid square centred on a point
proc registers_near {list x y} {
    set found {}
    foreach register $list {
        if {abs([lindex $register 1] - $x) <= $::pitch_x / 2 && abs([lindex $register 2] - $y) <= $::pitch_y / 2} {
            lappend found $register
        }
    }
    return $found
}

set dense_registers {}
foreach register [concat [dict get $registers core] [dict get $registers register]] {
    foreach pattern $spare_dense_units {
        if {[regexp $pattern [lindex $register 0]]} {
            lappend dense_registers $register
            break
        }
    }
}

set half_pitch [expr {min($pitch_x, $pitch_y) / 2}]
set clusters {}
set dropped 0
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set point [settle [expr {$origin_x + $i * $pitch_x}] [expr {$origin_y + $j * $pitch_y}] $half_pitch]
        if {$point eq ""} { incr dropped; continue }
        lappend clusters [list grid {*}$point]
    }
}

# Squares centred between the grid points, the core's edges included, that
# hold enough registers of the dense units get a cluster at the centroid of
# those registers.
for {set j 0} {$j <= $lines} {incr j} {
    for {set i 0} {$i <= $columns} {incr i} {
        set found [registers_near $dense_registers [expr {$origin_x + ($i - 0.5) * $pitch_x}] \
                                                   [expr {$origin_y + ($j - 0.5) * $pitch_y}]]
        if {[llength $found] < $spare_dense_min} { continue }
        set x [expr {[tcl::mathop::+ {*}[lmap register $found {lindex $register 1}]] / [llength $found]}]
        set y [expr {[tcl::mathop::+ {*}[lmap register $found {lindex $register 2}]] / [llength $found]}]
        set point [settle $x $y $half_pitch]
        if {$point eq ""} { incr dropped; continue }
        lappend clusters [list dense {*}$point]
    }
}

# Largest distance from a row position to its nearest and second-nearest
# cluster, with row positions sampled every micron, all of them or only
# those outside the keep-outs
proc worst_distances {clusters {free_only 0}} {
    set centres [lmap cluster $clusters {lrange $cluster 1 2}]
    set worst {0 0 0 0 0 0}
    dict for {row_y list} $::pieces {
        set y [expr {[um $row_y] + $::row_height / 2}]
        foreach piece $list {
            lassign $piece piece_llx piece_urx
            for {set x [um $piece_llx]} {$x <= [um $piece_urx]} {set x [expr {$x + 1.0}]} {
                if {$free_only && ![free_point $x $y]} { continue }
                set first 1e9
                set second 1e9
                foreach centre $centres {
                    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
                    if {$distance < $first} {
                        set second $first
                        set first $distance
                    } elseif {$distance < $second} {
                        set second $distance
                    }
                }
                if {$first > [lindex $worst 0]} { lset worst 0 $first; lset worst 1 $x; lset worst 2 $y }
                if {$second > [lindex $worst 3]} { lset worst 3 $second; lset worst 4 $x; lset worst 5 $y }
            }
        }
    }
    return $worst
}

# Where a row position outside the keep-outs is still farther than
# spare_reach from every cluster, a cluster goes there.
set worst [worst_distances $clusters 1]
while {[lindex $worst 0] > $spare_reach} {
    lappend clusters [list reach {*}[lrange $worst 1 2]]
    set worst [worst_distances $clusters 1]
}
puts "cluster grid: $columns x $lines at $pitch_x x $pitch_y um, [llength $clusters] clusters, $dropped points dropped"

# Clusters get register flops until every register-tree register has two
# such clusters within spare_reg_reach, each time the cluster nearest the
# register that is worst off. A register whose nearest cluster without
# register flops lies beyond that reach is left as it is.
proc nth_distance {x y points n} {
    set distances [lsort -real [lmap point $points {
        expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
    }]]
    return [expr {[llength $distances] >= $n ? [lindex $distances [expr {$n - 1}]] : 1e9}]
}

set register_clusters {}
set unreached {}
while 1 {
    set points [lmap index $register_clusters {lrange [lindex $clusters $index] 1 2}]
    set worst_distance 0
    set worst_register {}
    foreach register [dict get $registers register] {
        if {[lindex $register 0] in $unreached} { continue }
        set distance [nth_distance [lindex $register 1] [lindex $register 2] $points 2]
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst_register $register
        }
    }
    if {$worst_distance <= $spare_reg_reach} { break }
    set best {}
    set best_distance {}
    for {set index 0} {$index < [llength $clusters]} {incr index} {
        if {$index in $register_clusters} { continue }
        set cluster [lindex $clusters $index]
        set distance [expr {abs([lindex $cluster 1] - [lindex $worst_register 1]) + abs([lindex $cluster 2] - [lindex $worst_register 2])}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
    }
    if {$best eq "" || $best_distance > $spare_reg_reach} {
        lappend unreached [lindex $worst_register 0]
    } else {
        lappend register_clusters $best
    }
}

proc master_of {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { stop "spares: no master $name" }
    return $master
}

proc function_of {master_name} {
    regexp {^([A-Z]+[0-9]*?)(x|xp)[0-9]} $master_name -> function
    if {[regexp {^SDF} $master_name]} { return flop }
    return [string tolower $function]
}

proc place_cell {name master x y} {
    set width [$master getWidth]
    set spot [nearest_spot $x $y $width]
    if {$spot eq ""} { stop "spares: no room for $name near ($x, $y) um" }
    lassign $spot row_y cell_x orient
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient $orient
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus FIRM
    occupy $cell_x $row_y [expr {$cell_x + $width}] [expr {$row_y + $::row_height_dbu}]
    return $inst
}

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        if {[$mterm getIoType] eq "INPUT"} { lappend pins $iterm }
    }
    return $pins
}

# Pins are tied in groups of at most spare_tie_fanout, each group by a tie
# cell of its own placed among its loads.
proc tie_pins {cluster level pins x y} {
    set master [master_of [expr {$level eq "low" ? $::spare_tie_low : $::spare_tie_high}]]
    set ties {}
    for {set start 0} {$start < [llength $pins]} {incr start $::spare_tie_fanout} {
        set name ${cluster}_tie${level}_[expr {$start / $::spare_tie_fanout}]
        set tie [place_cell $name $master $x $y]
        set net [odb::dbNet_create $::block ${name}_net]
        foreach iterm [$tie getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { $iterm connect $net }
        }
        foreach iterm [lrange $pins $start [expr {$start + $::spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }
    return $ties
}

proc nearest_clock_net {tree x y} {
    set best {}
    set best_distance {}
    foreach register [dict get $::registers $tree] {
        set distance [expr {abs([lindex $register 1] - $x) + abs([lindex $register 2] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best_distance $distance
            set best [lindex $register 3]
        }
    }
    return [$::block findNet $best]
}

set spare_list {}
set index 0
foreach cluster $clusters {
    lassign $cluster kind x y
    set cluster_name [format "spare_c%02d" $index]
    incr index
    set low {}
    set high {}
    set held {}

    # Flops first, since they are the widest
    set flops [list core $spare_core_flops]
    if {[expr {$index - 1}] in $register_clusters} {
        lappend flops register $spare_reg_flops
    }
    foreach {tree count} $flops {
        for {set n 0} {$n < $count} {incr n} {
            set name ${cluster_name}_flop_${tree}_$n
            set inst [place_cell $name [master_of $spare_flop] $x $y]
            foreach pin {D SI SE} { lappend low [$inst findITerm $pin] }
            [$inst findITerm CLK] connect [nearest_clock_net $tree $x $y]
            lappend spare_list [list $name $spare_flop flop_$tree $kind]
        }
    }

    foreach {master_name count level} $spare_gates {
        set function [function_of $master_name]
        for {set n 0} {$n < $count} {incr n} {
            set name ${cluster_name}_${function}_$n
            set inst [place_cell $name [master_of $master_name] $x $y]
            lappend held $inst
            lappend $level {*}[input_pins $inst]
            lappend spare_list [list $name $master_name $function $kind]
        }
    }

    foreach level {low high} {
        foreach tie [tie_pins $cluster_name $level [set $level] $x $y] {
            lappend held $tie
            lappend spare_list [list [$tie getName] [[$tie getMaster] getName] tie$level $kind]
        }
    }

    # Gates and ties are held only once they are tied, since a held cell
    # takes no new connection. The flops stay free for the tree builder.
    foreach inst $held { $inst setDoNotTouch 1 }
}

global_connect
check_supplies spares -floorplanning

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Standard-cell area without spares, taps and end caps
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} { continue }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set worst_free [worst_distances $clusters 1]
set worst [worst_distances $clusters]

# Distance from the registers of each dense unit, and from all registers,
# to their nearest and second-nearest cluster
set centres [lmap cluster $clusters {lrange $cluster 1 2}]
set unit_lines {}
foreach pattern [linsert $spare_dense_units end {}] {
    set firsts {}
    set seconds {}
    foreach register [concat [dict get $registers core] [dict get $registers register]] {
        if {$pattern ne "" && ![regexp $pattern [lindex $register 0]]} { continue }
        lappend firsts [nth_distance [lindex $register 1] [lindex $register 2] $centres 1]
        lappend seconds [nth_distance [lindex $register 1] [lindex $register 2] $centres 2]
    }
    if {![llength $firsts]} { stop "spares: no register matches $pattern" }
    lappend unit_lines [format "  %-26s %6d  %5.1f %5.1f   %5.1f %5.1f" [expr {$pattern eq "" ? "all registers" : $pattern}] \
        [llength $firsts] [expr {[tcl::mathop::+ {*}$firsts] / [llength $firsts]}] [tcl::mathfunc::max {*}$firsts] \
        [expr {[tcl::mathop::+ {*}$seconds] / [llength $seconds]}] [tcl::mathfunc::max {*}$seconds]]
}

set counts [dict create]
foreach spare $spare_list {
    dict incr counts [lindex $spare 1]
}
set report [open $report_dir/spares.rpt w]
puts $report [format "clusters          %d (%d on the grid, %d dense, %d for reach), %d points dropped" [llength $clusters] \
    [llength [lsearch -all -index 0 $clusters grid]] [llength [lsearch -all -index 0 $clusters dense]] \
    [llength [lsearch -all -index 0 $clusters reach]] $dropped]
puts $report [format "grid              %d x %d at %.1f x %.1f um" $columns $lines $pitch_x $pitch_y]
puts $report [format "spare cells       %d" [llength $spare_list]]
dict for {master count} $counts {
    puts $report [format "  %-22s %5d" $master $count]
}
puts $report [format "spare area        %.2f um2, %.2f%% of %.1f um2 of standard cells" $spare_area \
    [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $report "largest Manhattan distance from a row position to a cluster, outside the keep-outs and at all rows"
puts $report [format "nearest cluster   %5.1f um at (%.1f, %.1f) um   %5.1f um at (%.1f, %.1f) um" {*}[lrange $worst_free 0 2] {*}[lrange $worst 0 2]]
puts $report [format "second cluster    %5.1f um at (%.1f, %.1f) um   %5.1f um at (%.1f, %.1f) um" {*}[lrange $worst_free 3 5] {*}[lrange $worst 3 5]]
puts $report "register distance to clusters (um, Manhattan): registers, nearest mean and max, second mean and max"
foreach line $unit_lines { puts $report $line }
set points [lmap index $register_clusters {lrange [lindex $clusters $index] 1 2}]
set register_worst 0
foreach register [dict get $registers register] {
    set register_worst [expr {max($register_worst, [nth_distance [lindex $register 1] [lindex $register 2] $points 2])}]
}
puts $report [format "register flops    in %d clusters; second such cluster at most %.1f um from a register-tree register, %d registers beyond %.0f um" \
    [llength $register_clusters] $register_worst [llength $unreached] $spare_reg_reach]
close $report
puts [read [set channel [open $report_dir/spares.rpt]]][close $channel]

# The spare list is the reference of the spare check and the ECO stage.
set list_file [open $build_dir/spares.txt w]
puts $list_file "# spare cells written by flow/spares.tcl: name master function cluster_kind x y orientation"
foreach spare $spare_list {
    set inst [$block findInst [lindex $spare 0]]
    lassign [$inst getLocation] x y
    puts $list_file [format "%s %s %s %s %.3f %.3f %s" {*}$spare [um $x] [um $y] [$inst getOrient]]
}
close $list_file

save_stage
