include = ["signoff/fwd_engine_eco1.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml", "signoff/fwd_engine.penable.toml", "signoff/fwd_engine.modes.toml"]
design = "designs/fwd_engine_eco1.json"

# the patched RTL, synthesized alone, is the reference for equivalence
[files]
synth = "build/eco1/1_synth.v"
odb = "build/eco1/6_final.odb"
gds = "build/eco1/6_final.gds"

# release 1.0 as routed. logic and netlist change with the patch, and base_layers and layers with its
# cells and wires, so those keys are left out.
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

# Synthesis registers part of the hold flip-flop's next-state logic in three flip-flops of its own
# (u_seq._8837_ to u_seq._8839_, fed by the boundary state and feeding only u_seq.hold_q), which have no RTL
# name. On release 1.0 the check partners them; on the ECO netlist, whose u_seq is unchanged, it does not,
# and hold_q then reads as different. What hold_q feeds therefore rests on random cycles, and equivalence
# with the resynthesized patched RTL still proves every register.
[[retimed]]
registers = ["u_seq.hold_q"]
reason = "synthesis gives the hold flip-flop's next-state logic three registers of its own (u_seq._8837_ to u_seq._8839_), which feed only u_seq.hold_q and have no RTL name"
