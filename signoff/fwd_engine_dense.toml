include = ["signoff/fwd_engine_dense.limits.toml", "signoff/fwd_engine_dense.sources.toml", "signoff/fwd_engine.common.toml", "signoff/fwd_engine.penable.toml", "signoff/fwd_engine.modes.toml"]
design = "designs/fwd_engine_dense.json"

# revision 1.1 synthesized alone with release 1.2's settings, laid out in the dense outline
[files]
synth = "build/dense/1_synth.v"
odb = "build/dense/6_final.odb"
gds = "build/dense/6_final.gds"

# release 1.0's ports, each on its edge in its order. Pins move with the new outline, and the outline itself is new.
# Logic and netlist come from a new synthesis, and clock tree, placement, base layers and layers from a new layout,
# so those keys are left out.
[frozen]
start = "build/flow/2_1_floorplan.odb"
keep = ["ports", "pin_order"]
reason = "release 1.3 takes release 1.0's place at the chip with the same ports on the same edges in the same order"

# release 1.3's targets: release 1.2's power, area and setup room, in the smaller die
[[goal]]
figure = "power_mw"
max = 74.0

[[goal]]
figure = "cell_area_um2"
max = 10250

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "clock_slew_ps"
max = 60.0

[[goal]]
figure = "router_violations"
max = 0

[[goal]]
figure = "drc_violations"
max = 0

# release 1.2's workload, 3.5795 cells a cycle (signoff-lp-1)
[[goal]]
figure = "bench_cells_per_cycle"
min = 3.5795
