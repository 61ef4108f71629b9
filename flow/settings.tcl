# kit
set kit(platform) $::env(FLOW_HOME)/platforms/asap7
set kit(tech_lef) $kit(platform)/lef/asap7_tech_1x_201209.lef
set kit(cell_lefs) [list $kit(platform)/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit(platform)/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit(macros) {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64}
set kit(slow_libs) [lsort [glob $kit(platform)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_2*.lib*]]
set kit(fast_libs) [lsort [glob $kit(platform)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_FF_nldm_2*.lib*]]
set kit(flop_lib) $kit(platform)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_L
set kit(threads) 8
set kit(m8_rc) {-resistance 8.4e-3 -capacitance 1e-10}
set kit(m9_rc) {-resistance 8.9e-3 -capacitance 1e-10}

# synth
set synth(top) fwd_engine
set synth(coarse_options) {}
set synth(abc_script) $::env(FLOW_HOME)/scripts/abc_speed.script
set synth(abc_period) 1250
set synth(abc_driver) BUFx2_ASAP7_75t_L
set synth(abc_load) 3.898
set synth(tie_high) {TIEHIx1_ASAP7_75t_L H}
set synth(tie_low) {TIELOx1_ASAP7_75t_L L}
set synth(buffer) {BUFx2_ASAP7_75t_L A Y}
set synth(units) {u_unpack u_seq u_lane0 u_lane1 u_lane2 u_lane3 u_row u_score u_apb u_emit0 u_emit1 u_trans0 u_trans1 u_prev_m u_prev_i u_prev_d u_core_reset_sync u_apb_reset_sync}

# floorplan
# the outline fixed at RTL freeze: 53% starting utilization of the frozen netlist and macros, near 1.4:1
set floorplan(core_width) 227.394
set floorplan(core_height) 162.540
set floorplan(core_margin) 1.08
set floorplan(west_column) 18.0
set floorplan(east_column) 18.0
set floorplan(macro_halo) 2.0
set floorplan(pin_strip) 5.0
set floorplan(tap_distance) 25
set floorplan(keepout_size) 15.0
set floorplan(keepout_from_west) 0.4
set floorplan(keepout_layers) {M1 M2 M3 M4}
set floorplan(pin_layer_horizontal) M4
set floorplan(pin_layer_vertical) M5
set floorplan(scan_chains) 8
set floorplan(scan_flop) SDFH

# pdn
set pdn(supply_layer) M9
set pdn(mesh_width) 2.0
set pdn(mesh_spacing) 1.6
set pdn(mesh_pitch) 7.2
set pdn(macro_strap_pitch) 1.08
set pdn(macro_halo) 1.0

# place
set place(density) 0.62
set place(route_min_layer) M2
set place(route_max_layer) M7
set place(clock_min_layer) M4
set place(layer_adjustment) 0.25
set place(setup_margin) 0
set place(scan_column) 10.0
set place(lockup_latch) DLLx1_ASAP7_75t_L

# cts
set cts(threads) 6
set cts(clock_layer) M5
set cts(root_buffer) BUFx12_ASAP7_75t_L
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# leaves of 10 sinks at most: the tool chose 20 to 30 on this netlist (68.1 ps at a flop clock pin, slow corner),
# and 10 where it met 35.8 ps on route-3's placement
set cts(cluster_size) 10
set cts(cluster_diameter) 40
# sinks moved onto one leaf from leaves that reach across a macro, so that a leaf drives at most cluster_size + 3
set cts(leaf_sinks_moved) 3
set cts(setup_margin) 0
# the global-route margin already here, where repair is quick, so that global route repairs only what the routes move
set cts(hold_margin) 16
set cts(slvt_limit) 0.28
# 60 ps at the typical corner times the least slow-to-typical slew ratio of the route-3 tree (1.07), less 15% for estimates
set cts(clock_pin_slew) 55

# route
set route(threads) 14
set route(setup_margin) 20
set route(setup_floor) -20
# margins against the extracted wires, from the route-3 database timed on global-route estimates and on its extraction:
# slews read up to 1.32 times higher (95th percentile of cell inputs over 200 ps), hold slack up to 15.8 ps lower
set route(slew_margin) 25
set route(cap_margin) 25
set route(hold_margin) 16
set route(ndr_scale) 2
set route(end_iteration) 30
# fill of each threshold voltage, on one line so that the stage's checksum reads all of it: the filler
# placer needs a cell of the same implant next to an SLVT cell
set route(fill) {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}

# eco
set eco(threads) 8
set eco(passes) 4
set eco(paths) 2000
set eco(setup_guard) 30
set eco(hold_guard) 10
# setup slack under which paths get faster twins, before any cell is added
set eco(setup_floor) 0
set eco(sequential) {^(DFF|SDF|DHL|DLL|ASYNC)}
# the flow read the worst port path's hold 2 ps more optimistic than the sign-off (run eco-1)
set eco(hold_trigger) 2
set eco(hold_buffer) BUFx2_ASAP7_75t_L
set eco(buffer_rounds) 3
set eco(end_iteration) 5

# finish
set finish(threads) 6
set finish(cell_gds) [list $kit(platform)/gds/asap7sc7p5t_28_L_220121a.gds $kit(platform)/gds/asap7sc7p5t_28_SL_220121a.gds]
set finish(empty_cells) {fake.*}

# eco1
set eco1(threads) 4
set eco1(rounds) 3
# repair only where a slack is negative: release 1.0 itself holds by +3.8 ps, so a margin would send the repair
# to endpoints that the ECO does not touch, whose cells it must not change
set eco1(setup_margin) 0
set eco1(hold_margin) 0
