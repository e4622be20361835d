# ==============================================================================
# view_constraints.tcl    mode constraints without the clock ports' drivers
# ==============================================================================

# A timing model counts the clock port's driving cell into every arc, which
# makes hold at the module top look better than flat timing shows. Models, and
# the flat timing that they are compared with, therefore read the mode's
# constraints with the driving cell kept on the data inputs alone.
proc read_view_constraints {sdc} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {
    set data_inputs {}
    foreach port [lindex $args end] {
      if {[get_name $port] ni $::view_clock_ports} { lappend data_inputs $port }
    }
    ::sdc_set_driving_cell {*}[lrange $args 0 end-1] $data_inputs
  }
  set status [catch { read_constraints $sdc } message]
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  if {$status} { error $message }
  set_propagated_clock [all_clocks]
}
