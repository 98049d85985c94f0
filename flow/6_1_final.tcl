source [file join [file dirname [info script]] load.tcl]

# Final database, DEF and netlist, written before any extraction, which would drop the
# router's patches. The GDS is streamed from this DEF by the platform's KLayout script.
read_libraries
read_db $::env(FLOW_INPUT)
global_connect
check_supplies

set final [file dirname $::env(FLOW_OUTPUT)]
file mkdir $final
write_db $::env(FLOW_OUTPUT)
write_def $final/6_final.def
write_verilog $final/6_final.v -remove_cells [find_physical_only_masters]
