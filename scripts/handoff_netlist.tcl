source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# Tap and fill cells have no Liberty model, so the logical netlist leaves them out, as the
# flow's own 6_final.v does. The netlist with supply pins keeps every cell of the layout.
write_verilog -remove_cells [find_physical_only_masters] $::env(HANDOFF_NETLIST)
write_verilog -include_pwr_gnd $::env(HANDOFF_PG_NETLIST)
