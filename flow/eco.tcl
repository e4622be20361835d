# ==============================================================================
# eco.tcl    timing and hold repair on the routed database
# ==============================================================================

source flow/backend_settings.tcl

open_backend_stage 1
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics of the routed database
# ------------------------------------------------------------------------------

proc read_extraction {name} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
}

read_extraction eco_before
report_stage eco_before

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------

# Each cell's master and place, and each net's pins, so that the nets whose
# pins change or move can be found after the repair.
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} { continue }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return [list $cells $nets]
}

lassign [snapshot] cells_before nets_before

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Unchanged cells stay where they are, so that only new and resized cells
# move in legalisation.
global_route -start_incremental
repair_design
repair_logged -setup -setup_margin $backend_setup_margin
repair_logged -hold -hold_margin $backend_hold_margin
buffer_bare_ports

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose -report_file_name $report_dir/eco_placement.rpt
global_connect

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------

lassign [snapshot] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name entry} $cells_after {
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $entry} { continue }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set changed_cells 0
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} { incr changed_cells }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $touched] nets touched"

foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# ------------------------------------------------------------------------------
# Route of the touched nets
# ------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
file delete $report_dir/eco_drc.rpt
if {![dict size $touched]} {
  file copy $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
} else {
  detailed_route \
    -output_drc            $report_dir/eco_drc.rpt \
    -droute_end_iter       $route_end_iteration \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -verbose               1
  set antennas [check_antennas -report_file $report_dir/eco_antennas.rpt]
  if {$antennas} {
    if {$antenna_diode eq ""} { stop "eco: $antennas antenna violations and no diode cell" }
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_route \
      -output_drc            $report_dir/eco_drc.rpt \
      -droute_end_iter       $route_end_iteration \
      -bottom_routing_layer  $bottom_layer \
      -top_routing_layer     $top_layer \
      -verbose               1
  }
}

# ------------------------------------------------------------------------------
# Last router violations
# ------------------------------------------------------------------------------

# Each marker of the router's report, with the signal nets that it names.
proc router_markers {file} {
  set markers {}
  if {![file exists $file]} { return $markers }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[string match net:* $source] && [string range $source 4 end] ni {VDD VSS}} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend markers [list $nets [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
  }
  close $channel
  return $markers
}

# The cells on a marker's nets whose outline holds the marker.
proc cells_at_marker {nets x y} {
  set dbu [$::block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set cells {}
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock]} { continue }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        lappend cells $inst
      }
    }
  }
  return [lsort -unique $cells]
}

# Where the router's pin access fails in a crowded spot it leaves a marker at
# the same pin in every round. The cells under each marker are mirrored in
# their row, which keeps them legal but moves their pins, and their nets are
# routed again.
set mirrors {R0 MY MY R0 MX R180 R180 MX}
set drc_report $report_dir/eco_drc.rpt
for {set round 1} {$round <= $cleanup_rounds} {incr round} {
  set markers [router_markers $drc_report]
  if {![llength $markers]} { break }
  global_route -start_incremental
  set flipped {}
  foreach marker $markers {
    lassign $marker nets x y
    foreach inst [cells_at_marker $nets $x $y] {
      if {$inst in $flipped || [$inst getPlacementStatus] ni {PLACED}} { continue }
      $inst setOrient [dict get $mirrors [$inst getOrient]]
      lappend flipped $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  puts "eco: round $round, [llength $markers] router markers, [llength $flipped] cells mirrored"
  if {![llength $flipped]} { break }
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route \
    -output_drc            $drc_report \
    -droute_end_iter       $route_end_iteration \
    -bottom_routing_layer  $bottom_layer \
    -top_routing_layer     $top_layer \
    -verbose               1
}
puts "eco: [llength [router_markers $drc_report]] router markers left"

# ------------------------------------------------------------------------------
# Threshold-voltage recovery
# ------------------------------------------------------------------------------

read_extraction eco_after
recover_vt $vt_recovery_floor $vt_recovery_steps

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

save_stage
report_stage eco
