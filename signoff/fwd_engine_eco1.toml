include = ["signoff/fwd_engine_eco1.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml"]
design = "designs/fwd_engine_eco1.json"

# the patched RTL, synthesized alone, is the reference for equivalence
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# release 1.0 as routed; logic, netlist and layers change with the patch and are left out
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "ECO 1 adds logic cells and routes their nets on the release 1.0 database, and moves or removes no cell of it"

# ECO targets
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 500
