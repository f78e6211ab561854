include = ["signoff/chinquapin.limits.toml", "signoff/chinquapin_common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# hand-off views, each against the copy that make views has just written
[[rebuilt]]
committed = "views/chinquapin.lef"
built = "build/flow/views/chinquapin.lef"

[[rebuilt]]
committed = "views/chinquapin_*.lib"
built = "build/flow/views/chinquapin_*.lib"

[[rebuilt]]
committed = "views/chinquapin_*.sdc"
built = "build/flow/views/chinquapin_*.sdc"
