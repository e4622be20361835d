# ==============================================================================
# metal_eco.tcl    metal-only change on spare cells of the routed layout
# ==============================================================================

source flow/backend_settings.tcl

open_backend_stage 1
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
set eco_reports $eco_dir/reports
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $eco_reports

proc instance_table {} {
  set table [dict create]
  foreach inst [$::block getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $table
}

proc report_slack {label} {
  set report [open $::eco_reports/slack.rpt a]
  foreach scene $::scenes {
    puts $report [format "%-10s %-14s setup %8.2f ps   hold %8.2f ps" $label $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  close $report
}

# ------------------------------------------------------------------------------
# Timing before the change
# ------------------------------------------------------------------------------

file delete $eco_reports/slack.rpt
read_spef $build_dir/10_final.spef
report_slack before
set before [instance_table]
set wire_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { dict set wire_before [$net getName] [$wire getLength] }
}

# ------------------------------------------------------------------------------
# Pin edits
# ------------------------------------------------------------------------------

source $eco_dir/bind.tcl

global_route -start_incremental

# Held spares and tie nets are released for the edit and held again after.
set released {}
foreach name $eco_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { stop "metal_eco: spare $name is not in the database" }
  $inst setDoNotTouch 0
  lappend released $inst
}
foreach name $eco_new_nets {
  if {[$block findNet $name] ne "NULL"} { stop "metal_eco: net $name exists already" }
  odb::dbNet_create $block $name
}

# Each touched net keeps its dont_touch flag, which is cleared for the edit
# and set again after it. Clock nets are not edited.
set touched [dict create]
proc touch {net} {
  if {[$net getSigType] eq "CLOCK"} { stop "metal_eco: the change edits the clock net [$net getName]" }
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] [$net isDoNotTouch]
  }
  $net setDoNotTouch 0
}
foreach item $eco_disconnect {
  lassign $item name pin
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { stop "metal_eco: no pin $name/$pin" }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    touch $net
    $iterm disconnect
  }
}
foreach item $eco_connect {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} { stop "metal_eco: cannot connect $name/$pin to $net_name" }
  if {[$iterm getNet] ne "NULL"} { stop "metal_eco: $name/$pin is still on [[$iterm getNet] getName]" }
  touch $net
  $iterm connect $net
}
foreach inst $released { $inst setDoNotTouch 1 }
dict for {name held} $touched { [$block findNet $name] setDoNotTouch $held }

# Every touched net has exactly one driver. A net that lost all its loads
# is left in place, unloaded, as metal-only changes leave old logic.
dict for {name held} $touched {
  set net [$block findNet $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  if {$drivers != 1} { stop "metal_eco: net $name has $drivers drivers after the edit" }
}
puts "metal_eco: [llength $eco_spares] spares used, [dict size $touched] nets touched"

# Every touched net is routed again from its pins.
dict for {name _} $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $eco_reports/congestion.rpt

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -output_drc            $eco_reports/route_drc.rpt \
  -droute_end_iter       $route_end_iteration \
  -bottom_routing_layer  $bottom_layer \
  -top_routing_layer     $top_layer \
  -verbose               1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set after [instance_table]
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    puts "metal_eco: instance $name changed: $state -> [expr {[dict exists $after $name] ? [dict get $after $name] : {removed}}]"
    incr changed
  }
}
if {$changed || [dict size $after] != [dict size $before]} {
  stop "metal_eco: $changed instances changed and [expr {[dict size $after] - [dict size $before]}] added"
}

set antennas [check_antennas -report_file $eco_reports/antennas.rpt]
if {$antennas} { stop "metal_eco: $antennas antenna violations" }
drt::check_drc -output_file $eco_reports/drc.rpt
set violations [count_violations $eco_reports/drc.rpt]
if {$violations} { stop "metal_eco: $violations router violations" }

# Wire added and changed, by net
set report [open $eco_reports/wire.rpt w]
set rerouted 0
set length_before 0
set length_after 0
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  set old [expr {[dict exists $wire_before [$net getName]] ? [dict get $wire_before [$net getName]] : 0}]
  set length_after [expr {$length_after + $length}]
  set length_before [expr {$length_before + $old}]
  if {$length != $old} {
    incr rerouted
    puts $report [format "%-40s %10.2f %10.2f um" [$net getName] [expr {$old / $dbu}] [expr {$length / $dbu}]]
  }
}
puts $report [format "nets with changed wire length: %d of %d, wire %.1f um before and %.1f um after" \
  $rerouted [llength [$block getNets]] [expr {$length_before / $dbu}] [expr {$length_after / $dbu}]]
close $report

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_db $eco_dir/10_final.odb
write_def $eco_dir/10_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $eco_dir/10_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/10_final.spef
read_spef $eco_dir/10_final.spef
report_slack after
puts [read [set channel [open $eco_reports/slack.rpt]]][close $channel]

# Worst path through each net of the change, at every scene
set report [open $eco_reports/paths.rpt w]
foreach name $eco_new_nets {
  foreach scene $scenes {
    set path [lindex [sta::find_timing_paths -through [get_nets $name] -scene $scene] 0]
    puts $report [format "%-30s %-10s setup %s" $name $scene \
      [expr {$path eq "" ? "no path" : [format "%.2f ps" [get_property $path slack]]}]]
  }
}
close $report
report_checks -path_delay max -through [get_nets $eco_new_nets] -scene func_ss -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $eco_reports/setup.rpt
report_checks -path_delay min -through [get_nets $eco_new_nets] -scene func_ff -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $eco_reports/hold.rpt

# A change that leaves negative slack in any scene stops here, with its
# reports and database written, for a better binding or structure.
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
    stop "metal_eco: negative slack in scene $scene after the change ($eco_reports/slack.rpt)"
  }
}
