include = ["signoff/fwd_engine_lp.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml", "signoff/fwd_engine.penable.toml", "signoff/fwd_engine.modes.toml"]
design = "designs/fwd_engine_lp.json"

# revision 1.1 synthesized alone with this implementation's settings
[files]
synth = "build/lp/1_synth.v"
odb = "build/lp/6_final.odb"
gds = "build/lp/6_final.gds"

# release 1.0's floorplan, whose boundary the chip already holds. Logic and netlist come from a new synthesis, and
# clock tree, placement, base layers and layers from a new layout, so those keys are left out.
[frozen]
start = "build/flow/2_1_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 replaces release 1.0 at the chip without a change at its boundary"

# recovery targets against release 1.1 (76.05 mW, 10,513 um2), with setup room kept for a later ECO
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
