# ----------------------------------------------------------------------------
# stage_def.tcl : DEF and netlist of a flow stage database
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)

# Tap cells stay in the netlist, so that the SLVT share names what it leaves out
write_verilog $::env(STAGE_NETLIST)
