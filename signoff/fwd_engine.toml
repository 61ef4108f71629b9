include = ["signoff/fwd_engine.limits.toml", "signoff/fwd_engine.sources.toml", "signoff/fwd_engine.common.toml", "signoff/fwd_engine.penable.toml", "signoff/fwd_engine.modes.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
