# parasitics of the routed database, written as SPEF for the ECO stage. OpenRCX drops the router's patch metal
# from the database in memory, so this session never writes the database.
set ::clock_tree_built 1
set ::constraints_later 1
set input $::env(BUILD_DIR)/5_route.odb
source flow/scripts/open.tcl
source flow/scripts/names.tcl
set_thread_count $eco(threads)
rename_clashing_nets
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $build/5_route.spef
