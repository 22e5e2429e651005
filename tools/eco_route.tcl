# Routing steps of the metal-only change that use the router's own commands and options.
# flow/eco.tcl calls these procedures.

# New wire of the touched nets keeps to the given layers; ways into pins may leave them.
proc eco_keep_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Antennas are cured with metal bridges alone, so that no diode or buffer is added.
proc eco_detailed_route {drc_report} {
  detailed_route -bridge_antennas -output_drc $drc_report -verbose 1
}

# Opens, dead ends and rings of the wiring by metal alone.
proc eco_wiring_faults {} {
  return [check_wiring]
}
