# ==============================================================================
# ir_bumps.tcl    workload IR drop with the bump grid shifted
# ==============================================================================

# settings.tcl names the netlist, which this study does not read.
if {![info exists ::env(FLOW_NETLIST)]} {
    set ::env(FLOW_NETLIST) ""
}
source flow/settings.tcl
source scripts/ir_grid.tcl

proc stop {message} {
    puts "IR-BUMPS FAIL: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set layout       [setting IR_LAYOUT ""]
set spef         [setting IR_SPEF ""]
set power_table  [setting IR_POWER_TABLE ""]
set report_dir   [setting IR_REPORT_DIR build/ir_bumps]
set limits_file  [setting IR_LIMITS signoff/dmttx.limits.toml]

# Sign-off writes report.json two folders above its instance table.
set signoff_report [setting IR_SIGNOFF_REPORT [file join [file dirname [file dirname $power_table]] report.json]]

foreach path [list $layout $power_table $signoff_report $limits_file] {
    if {![file isfile $path]} {
        stop "missing input '$path'"
    }
}
file mkdir $report_dir
file delete $report_dir/ir_bumps.rpt

# ------------------------------------------------------------------------------
# Sign-off conditions
# ------------------------------------------------------------------------------

# Sign-off judges the workload drop at the typical corner. Its M8 and M9
# resistance is that of M7 (0.401 ohm a square), where the flow uses the
# extraction rules' lower values.
set supply           0.70
set limit_pct        2.4
set sheet_resistance 0.401
set power_tolerance  0.01
set linearity_scale  2.0

# Bump shifts in um, and which bumps at a die edge feed the block: those
# with their centre over the die, or those with any part of their pad over
# it. A shift of one pitch in x lands every bump on a site of the other rail.
set cases {
    nominal       0.0   0.0  centre
    x+12.5       12.5   0.0  centre
    x+25         25.0   0.0  centre
    x+37.5       37.5   0.0  centre
    y+12.5        0.0  12.5  centre
    y+12.5/pad    0.0  12.5  pad
    y+25          0.0  25.0  centre
    xy+12.5      12.5  12.5  centre
    xy+25        25.0  25.0  centre
    x+50         50.0   0.0  centre
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach library $slow_libs {
    read_liberty $library
}
read_db $layout
if {$spef ne ""} {
    read_spef $spef
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
foreach name {M8 M9} {
    set width_um [expr {[[$tech findLayer $name] getWidth] / double($dbu)}]
    set_layer_rc -layer $name -resistance [expr {$sheet_resistance / $width_um / 1000.0}]
}
foreach name {M7 M8 M9} {
    set sheet [[$tech findLayer $name] getResistance]
    if {abs($sheet - $sheet_resistance) > 0.001} {
        stop [format "%s at %.4f ohm a square, %.3f expected" $name $sheet $sheet_resistance]
    }
}

set die [$block getDieArea]
set die_x0     [expr {[$die xMin] / double($dbu)}]
set die_y0     [expr {[$die yMin] / double($dbu)}]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ------------------------------------------------------------------------------
# Sign-off figures
# ------------------------------------------------------------------------------

set channel [open $signoff_report]
set text [read $channel]
close $channel
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $text -> signoff_power_mw]} {
    stop "no power_mw in $signoff_report"
}
set signoff {}
foreach net {VDD VSS} {
    set pattern [format {"name":\s*"drop/%s",\s*"status":\s*"[a-z]+",\s*"text":\s*"([0-9.]+) %% \(at most [0-9.]+\), ([0-9.]+) mV at ([^"]+)"} $net]
    if {![regexp $pattern $text -> pct mv place]} {
        stop "no drop of $net in $signoff_report"
    }
    dict set signoff $net [list $pct $mv $place]
}

# Macro figures that sign-off adds to each macro's Liberty power
set channel [open $limits_file]
set text [read $channel]
close $channel
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $text -> entries]} {
    stop "no macro_mw in $limits_file"
}
set macro_mw {}
foreach entry [split $entries ,] {
    lassign [split $entry =] master value
    dict set macro_mw [string trim $master] [string trim $value]
}

# ------------------------------------------------------------------------------
# Instance power
# ------------------------------------------------------------------------------

set channel [open $power_table]
gets $channel header
set columns [split $header \t]
foreach {column key} {instance instance_col cell cell_col total_w power_col} {
    set $key [lsearch -exact $columns $column]
    if {[set $key] < 0} {
        stop "no column '$column' in $power_table"
    }
}

set inst_power {}
set cell_power  0.0
set macro_power 0.0
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
        stop "$power_table line $line_number has [llength $fields] fields, [llength $columns] expected"
    }
    set name   [lindex $fields $instance_col]
    set master [lindex $fields $cell_col]
    set power  [lindex $fields $power_col]
    if {![string is double -strict $power] || $power < 0} {
        stop "$power_table line $line_number: power '$power' of $name"
    }
    if {[dict exists $macro_mw $master]} {
        set power [expr {$power + 1e-3 * [dict get $macro_mw $master]}]
        set macro_power [expr {$macro_power + $power}]
    } else {
        set cell_power [expr {$cell_power + $power}]
    }
    dict set inst_power $name $power
}
close $channel

set total_mw [expr {1e3 * ($cell_power + $macro_power)}]
if {abs($total_mw / $signoff_power_mw - 1.0) > $power_tolerance} {
    stop [format "power table adds up to %.2f mW, sign-off reported %.2f mW" $total_mw $signoff_power_mw]
}

# The database escapes the brackets of bus indices, and the table does not.
set layout_power {}
set missing {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ {}} $name]
    if {[dict exists $inst_power $plain]} {
        dict set layout_power $name [dict get $inst_power $plain]
    } else {
        lappend missing $plain
    }
}
if {[llength $missing]} {
    stop "[llength $missing] instances have no power in $power_table, such as [lindex $missing 0]"
}
if {[dict size $inst_power] != [dict size $layout_power]} {
    stop "$power_table has [dict size $inst_power] instances, the layout [dict size $layout_power]"
}

proc set_powers {scale} {
    dict for {name power} $::layout_power {
        set_pdnsim_inst_power -inst $name -power [expr {$power * $scale}]
    }
}
set_powers 1.0

# ------------------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------------------

# The module's grid is unbounded, so a shifted grid brings in bumps of
# negative index. Each bump feeds the M9 straps under the part of its pad
# that lies over the die.
proc write_sources {net label dx dy edge} {
    set path $::report_dir/[string map {/ -} $label]_$net.vsrc
    set channel [open $path w]
    set reach [expr {$edge eq "pad" ? $::bump_pad / 2.0 : 0.0}]
    lassign [bump_origin $::die_width] origin_x origin_y
    set x0 [expr {$origin_x + $dx}]
    set y0 [expr {$origin_y + $dy}]
    set bumps 0
    for {set i [expr {int(floor((-$reach - $x0) / $::bump_pitch))}]} {$x0 + $i * $::bump_pitch < $::die_width + $reach} {incr i} {
        set x [expr {$x0 + $i * $::bump_pitch}]
        for {set j [expr {int(floor((-$reach - $y0) / $::bump_pitch))}]} {$y0 + $j * $::bump_pitch < $::die_height + $reach} {incr j} {
            set y [expr {$y0 + $j * $::bump_pitch}]
            if {$x <= -$reach || $y <= -$reach} {
                continue
            }
            set bump_net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
            if {$bump_net ne $net} {
                continue
            }
            set volts [expr {$net eq "VDD" ? $::supply : 0.0}]
            puts $channel [format "%.3f, %.3f, %.3f, %.3f" \
                [expr {$::die_x0 + $x}] [expr {$::die_y0 + $y}] $::bump_pad $volts]
            incr bumps
        }
    }
    close $channel
    if {$bumps == 0} {
        stop "$label: no $net bump over the die"
    }
    return [list $path $bumps]
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

proc solve {net label dx dy edge} {
    lassign [write_sources $net $label $dx $dy $edge] sources bumps
    lassign [solve_rail $net $sources [file rootname $sources].csv] pct mv inst x y
    return [list $pct $mv $bumps [string map {\\ {}} $inst] [format %.1f $x] [format %.1f $y]]
}

set results {}
foreach {label dx dy edge} $cases {
    foreach net {VDD VSS} {
        dict set results $label $net [solve $net $label $dx $dy $edge]
    }
}
set nominal_bumps [expr {[lindex [dict get $results nominal VDD] 2] + [lindex [dict get $results nominal VSS] 2]}]
if {$nominal_bumps != $bump_count} {
    stop "$nominal_bumps bumps at the nominal place, the flow places $bump_count"
}

# The nominal VDD solve is repeated at twice the power. The drop must double,
# which shows that the analysis took the table's powers in place of its own.
set_powers $linearity_scale
set doubled [solve VDD linearity 0.0 0.0 centre]
set_powers 1.0
set growth [expr {[lindex $doubled 0] / [lindex [dict get $results nominal VDD] 0]}]
if {abs($growth / $linearity_scale - 1.0) > 0.01} {
    stop [format "VDD drop grew %.3f times for %g times the power" $growth $linearity_scale]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $report_dir/ir_bumps.rpt w]
proc say {text} {
    puts $::report $text
    puts $text
}

say "Workload IR drop with the bump grid shifted"
say "layout        $layout"
say "power table   $power_table"
say [format "power         %.2f mW (cells %.2f, macros %.2f), sign-off %.2f mW" \
    $total_mw [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}] $signoff_power_mw]
say [format "supply        %.2f V, M7 to M9 at %.3f ohm a square, M1 to M6 and vias from the platform" \
    $supply $sheet_resistance]
say [format "bumps         pitch %.1f um, first at (%.1f, %.1f) um, pad %.1f um" $bump_pitch {*}[bump_origin $die_width] $bump_pad]
say [format "linearity     VDD drop %.3f times at %g times the power" $growth $linearity_scale]
say ""
say "Nominal bumps against sign-off"
say [format "%-5s %11s %9s %8s  %s" rail "sign-off %" "this %" ratio "sign-off worst at (um)"]
foreach net {VDD VSS} {
    set own [lindex [dict get $results nominal $net] 0]
    lassign [dict get $signoff $net] theirs mv place
    say [format "%-5s %11.3f %9.3f %8.3f  %s" $net $theirs $own [expr {$own / $theirs}] $place]
}
say ""
say "Shifted bumps: drop, its ratio to the nominal case, and that ratio applied to sign-off's figure"
say [format "%-10s %6s %6s  %-4s %5s %8s %7s %7s %9s  %s" \
    case dx dy rail bumps "drop mV" "drop %" ratio "scaled %" "worst at (um)"]
foreach {label dx dy edge} $cases {
    foreach net {VDD VSS} {
        lassign [dict get $results $label $net] pct mv bumps inst x y
        set ratio [expr {$pct / [lindex [dict get $results nominal $net] 0]}]
        set scaled [expr {$ratio * [lindex [dict get $signoff $net] 0]}]
        say [format "%-10s %6.1f %6.1f  %-4s %5d %8.2f %7.3f %7.3f %9.3f  %s (%s, %s)" \
            $label $dx $dy $net $bumps $mv $pct $ratio $scaled $inst $x $y]
    }
}
say ""
say "The scaled column is an estimate against the specification's $limit_pct %, not a sign-off figure."
close $report

puts "IR-BUMPS DONE: [expr {[llength $cases] / 4}] bump placements solved on both rails"
