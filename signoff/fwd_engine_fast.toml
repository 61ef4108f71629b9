include = ["signoff/fwd_engine_fast.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml", "signoff/fwd_engine.penable.toml"]
design = "designs/fwd_engine_fast.json"

# the two modes on the constraints that scripts/sdc.py writes from this configuration's limits
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# revision 1.1 synthesized alone at the 900 MHz speed grade with release 1.4's settings
[files]
synth = "build/fast/1_synth.v"
odb = "build/fast/6_final.odb"
gds = "build/fast/6_final.gds"

# release 1.0's floorplan, whose boundary the chip already holds: release 1.4 replaces release 1.1 at the chip
# as a drop-in. Logic and netlist come from a new synthesis at the new period, and the clock tree, placement,
# base layers and layers from a new layout, so those keys are left out.
[frozen]
start = "build/flow/2_1_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 replaces release 1.1 at the chip without a change at its boundary: the same ports, pin places, pin order and outline"

# the limits that release 1.0's sign-off holds by default, kept as goals so that the record lists them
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
