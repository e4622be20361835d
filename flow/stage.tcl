# ==============================================================================
# stage.tcl    shared steps of the dmttx layout stages
# ==============================================================================

source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

proc read_libraries {} {
    foreach library $::slow_libs {
        read_liberty $library
    }
}

# Each stage reads the database of the stage before and writes its own, by the
# names that make gives it.
proc open_stage {} {
    read_libraries
    read_db $::build_dir/$::env(FLOW_INPUT)
    constrain
    set_routing_layers -signal $::routing_layers -clock $::clock_layers
}

# The timer only warns when a pattern matches nothing, so the queries stop the
# stage while the constraints are read.
set strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {sdc {mode ""}} {
    foreach query $::strict_queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set options {}
            set patterns {}
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                if {$word in {-filter -of_objects}} {
                    lappend options $word [lindex $args [incr i]]
                } elseif {[string match -* $word]} {
                    lappend options $word
                } else {
                    lappend patterns {*}$word
                }
            }
            if {"-quiet" ni $options && "-of_objects" ni $options} {
                foreach pattern $patterns {
                    if {![llength [::loose_QUERY {*}$options $pattern]]} {
                        stop "constraint matches nothing: QUERY $pattern"
                    }
                }
            }
            ::loose_QUERY {*}$args
        }]
    }
    if {$mode eq ""} {
        read_sdc $sdc
    } else {
        read_sdc -mode $mode $sdc
    }
    foreach query $::strict_queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
}

proc constrain {} {
    read_constraints $::flow_sdc
    layout_settings
}

proc layout_settings {} {
    source $::platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
    set_dont_use $::dont_use
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

proc stop {message} {
    puts "FLOW-FAIL: $message"
    exit 1
}

# Every endpoint must be constrained. The report is empty when all is well.
proc check_constraints {stage} {
    set report $::report_dir/${stage}_check_setup.rpt
    check_setup -verbose > $report
    set findings [string trim [read [set channel [open $report]]][close $channel]]
    if {$findings ne ""} {
        puts $findings
        stop "$stage: check_setup reports gaps in the constraints ($report)"
    }
}

proc check_supplies {stage args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args -error_file $::report_dir/${stage}_${net}_grid.rpt} message]} {
            stop "$stage: supply $net is not connected: $message"
        }
    }
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
                puts "unconnected supply pin [$inst getName]/[[$term getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        stop "$stage: $open supply pins are not connected"
    }
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Timing repair may take out a port's buffer along with its own, which
# happened to reg_wdata[14] in the placement repair of revision B. A port
# whose net meets logic gets a buffer at its pin again, apart from the
# ports that the settings leave unbuffered.
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set held 0
        foreach pattern $::unbuffered_ports {
            if {[string match $pattern [$bterm getName]]} { set held 1 }
        }
        if {$held} {
            continue
        }
        set bare 0
        if {[$bterm getIoType] eq "INPUT"} {
            foreach iterm [$net getITerms] {
                set cell [lindex [get_lib_cells */[[[$iterm getInst] getMaster] getName]] 0]
                if {![get_property $cell is_buffer]} { set bare 1 }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL"} {
                set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
                set bare [expr {![get_property $cell is_buffer]}]
            }
        }
        if {!$bare} {
            continue
        }
        lassign [$bterm getFirstPinLocation] ok x y
        insert_buffer -buffer_cell $::port_buffer_cell -net [$net getName] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name port_buffer -net_name port_buffer
        puts "port [$bterm getName]: buffer put back"
        incr count
    }
    return $count
}

# ------------------------------------------------------------------------------
# Hooks
# ------------------------------------------------------------------------------

# A hook is a script that make names in the environment. It holds the steps
# that only the router's own commands can do.
proc source_hook {name} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        puts "hook $name: $::env($name)"
        uplevel #0 [list source $::env($name)]
    }
}

# ------------------------------------------------------------------------------
# Saving
# ------------------------------------------------------------------------------

proc save_stage {} {
    write_db $::build_dir/$::env(FLOW_OUTPUT)
}
