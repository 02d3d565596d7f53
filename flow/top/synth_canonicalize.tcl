# BLACK BOXES
# The front end copies a black box's parameters, loop indices among them, onto every instance,
# and the netlist readers downstream take no parameters on a cell. Each block is hardened with its
# defaults, so the copies are dropped.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# CLOCK MUXES
# Each clock mux stays a module of its own, so that synthesis merges no logic into the clock paths
# and later stages find the muxes by instance name. The front end gives every instance its own
# copy of the module.
setattr -mod -set keep_hierarchy 1 wbx_clock_mux*
