# ==============================================================================
# clock_arrivals.tcl    clock arrivals and cell counts of a layout
# ==============================================================================

source flow/backend_settings.tcl
source scripts/timing_session.tcl

set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set output  $::env(CHECK_OUTPUT)

read_corner_libraries $corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose enable is held at 1, and
# the arrivals do not depend on the enable, so scan_en is left free here.
unset_case_analysis [get_ports scan_en]

read_parasitics [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# ------------------------------------------------------------------------------
# Clock network walk
# ------------------------------------------------------------------------------

proc lib_cell {inst} {
  return [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
}

# Each sink is listed with the first clock gate on its way from the port,
# which is its group gate.
proc walk {port} {
  set sinks {}
  set queue [list [list [[$::block findBTerm $port] getNet] ""]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net gate
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [lib_cell $inst]
      if {[$master isBlock] || ([$master isSequential] && ![get_property $cell is_clock_gate])} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend sinks [list $iterm $gate] }
        continue
      }
      set next $gate
      if {$gate eq "" && [get_property $cell is_clock_gate]} { set next [$inst getName] }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $sinks
}

set file [open $output w]
puts $file "# mode $mode corner $corner"
foreach clock [get_clocks *] {
  puts $file "clock [get_name $clock] [get_property $clock period]"
}

set dbu [$block getDbUnitsPerMicron]
foreach clock [get_clocks *] {
  foreach source [get_property $clock sources] {
    set port [get_name $source]
    foreach sink [walk $port] {
      lassign $sink iterm gate
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
      set scan [expr {[$inst findITerm SI] ne "NULL" ? "scan" : "plain"}]
      set group -
      if {$gate ne "" && [regexp $group_gate_pattern [string map {\\ ""} $gate] -> index]} { set group $index }
      lassign [$iterm getAvgXY] ok x y
      puts $file [format "sink %s %s %s %s %s %s %s %.2f %.2f %.2f %.2f" \
        [get_name $clock] $port [get_full_name $pin] $kind $scan [expr {$gate eq "" ? "-" : $gate}] $group \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
}

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------

set cells 0
set slvt 0
set area 0.0
set areas [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} { continue }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  dict set areas [$inst getName] $cell_area
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $file "stat cells $cells"
puts $file "stat slvt_cells $slvt"
puts $file [format "stat cell_area_um2 %.3f" $area]

set repaired 0.0
set listed 0
if {[info exists ::env(CHECK_REPAIRS)] && [file exists $::env(CHECK_REPAIRS)]} {
  set log [open $::env(CHECK_REPAIRS)]
  foreach line [split [read $log] \n] {
    if {$line eq "" || ![dict exists $areas $line]} { continue }
    incr listed
    set repaired [expr {$repaired + [dict get $areas $line]}]
  }
  close $log
  puts $file "stat repair_buffers $listed"
  puts $file [format "stat repair_buffer_area_um2 %.3f" $repaired]
}
close $file
puts "wrote $output"
