foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# NETLISTS
# Fillers and taps carry no signal and are left out, as in the flow's own netlists.
if {$::env(HANDOFF_NETLIST) ne ""} {
  write_verilog -remove_cells $::env(HANDOFF_REMOVE_CELLS) $::env(HANDOFF_NETLIST)
  write_verilog -include_pwr_gnd -remove_cells $::env(HANDOFF_REMOVE_CELLS) $::env(HANDOFF_PG_NETLIST)
}

# PARASITICS
# The extraction reads the pin loads of the corner's Liberty, so each corner has a session of its own, as the
# timing views have. The kit's rules hold one model, so the slow and the fast file differ only by those loads.
if {$::env(HANDOFF_SPEF) ne ""} {
  source $::env(HANDOFF_SET_RC)
  extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
  write_spef $::env(HANDOFF_SPEF)
}
