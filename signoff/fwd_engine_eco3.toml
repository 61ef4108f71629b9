# the limits of release 1.6, since revision 1.3 is made on its database under the same specification
include = ["signoff/fwd_engine_eco2.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml"]
design = "designs/fwd_engine_eco3.json"

# the two modes on release 1.4's constraints, which scripts/sdc.py writes from the same limits
[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fast/shift.sdc"]

# revision 1.3 synthesized alone with release 1.5's settings is the reference for equivalence; the layout is release
# 1.6's final database with ECO 3's metal
[files]
synth = "build/eco3/1_synth.v"
odb = "build/eco3/6_final.odb"
gds = "build/eco3/6_final.gds"

# release 1.6 as routed. Left out: logic and netlist, which the fix changes; placement, which base_layers holds and
# more, since it also counts fill; layers, since the fix rewires on every routing layer that its nets take.
[frozen]
start = "build/eco2/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 3 is a change of metal and vias alone on release 1.6's final database: every cell, fill cell, place, the clock tree and the boundary stay"

# the specification's ECO bound
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 500

# the limits that release 1.0's sign-off holds by default, kept as goals as release 1.6's configuration has them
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

# the hand-made mutants of revision 1.3's new logic (tests/eco3/mutants.py), as patches of its RTL in build/eco3/src
# written by tests/eco3/make_faults.py: each must turn the bench from passing to failing
[[fault]]
patch = "tests/eco3/faults/abandon_removed.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_psel.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_penable.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_both_low.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_request_up.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_not_idle.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_in_idle.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_ack_only.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/abandon_idle_only.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/completion_ungated.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/access_no_penable.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/access_no_psel.patch"
fails = "bench"

[[fault]]
patch = "tests/eco3/faults/id_old.patch"
fails = "bench"
