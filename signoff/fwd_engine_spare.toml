include = ["signoff/fwd_engine_spare.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml", "signoff/fwd_engine.penable.toml"]
design = "designs/fwd_engine_spare.json"

# the two modes on release 1.4's constraints, which scripts/sdc.py writes from the same limits
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# revision 1.1 synthesized alone at the 900 MHz speed grade with release 1.4's settings, laid out with the spare cells
[files]
synth = "build/spare/1_synth.v"
odb = "build/spare/6_final.odb"
gds = "build/spare/6_final.gds"

# release 1.0's floorplan, whose boundary the chip already holds: release 1.5 replaces release 1.4 at the chip as a
# drop-in. Left out: logic and netlist, since the spare cells are cells that the start lacks; clock_tree, placement and
# base_layers, since the tree, the places and every base layer come from a new layout, and base_layers is the key that
# a later metal-only fix holds against release 1.5's own final database; layers, since every wire is new.
[frozen]
start = "build/flow/2_1_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.5 replaces release 1.4 at the chip without a change at its boundary: the same ports, pin places, pin order and outline"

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
