# usage: openroad -no_init -exit scripts/spare_trial.tcl, with SPARE_TRIAL_DB a globally placed database of the spare
# build, SPARE_TRIAL_OUT the database to write and BUILD_DIR the build folder for the stage's report. Runs the spare
# stage where no clock tree is built yet, each spare flip-flop on its clock's net, so that continuous integration
# can hold the stage's cells to their plan without building the tree.
source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
file mkdir $build/reports
read_db $::env(SPARE_TRIAL_DB)
set block [ord::get_db_block]
source flow/spare/tree_procs.tcl
set spare_unbuilt_tree 1
source flow/spare/cts_spares.tcl
write_db $::env(SPARE_TRIAL_OUT)
