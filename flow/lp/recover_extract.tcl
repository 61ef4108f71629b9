# parasitics of a database of the recovery stage, in a session that never writes the database, since
# extraction drops the router's patch metal from it in memory
set input $::env(RECOVER_DB)
source flow/scripts/open_routed.tcl
set_thread_count $recover(threads)
rename_clashing_nets
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $::env(RECOVER_SPEF)
