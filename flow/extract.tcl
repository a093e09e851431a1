# Extraction of a saved database in a session of its own, for the ECO. extract_parasitics
# rewrites every routed wire that it reads and drops the router's minimum-area patches,
# so the session that edits and routes the design has its database extracted here and
# keeps its wires as the router left them.
source flow/settings.tcl
set_thread_count $thread_count
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
