# Run as a session of its own by eco_session.tcl: an extraction rewrites the wires in
# memory and drops the router's patches, so the session that repairs and routes must
# never extract before it writes.
read_db $::env(EXTRACT_INPUT)
source [file join [file dirname [info script]] names.tcl]
rewrite_names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
