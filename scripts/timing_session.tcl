# ==============================================================================
# timing_session.tcl    shared steps of the layout timing scripts
# ==============================================================================

# Parasitics of a routed layout, or before routing wires estimated from the
# placement as in the flow
proc read_parasitics {spef} {
  if {$spef ne ""} {
    read_spef $spef
    return
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  estimate_parasitics -placement
}

# What a path end is: a port, a macro pin, a latch or a flop
proc end_kind {pin} {
  if {[sta::Pin_is_top_level_port $pin]} { return port }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  if {[$master isBlock]} { return macro }
  set name [$master getName]
  if {[string match DLL* $name] || [string match DHL* $name]} { return latch }
  return flop
}
