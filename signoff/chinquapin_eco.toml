include = ["signoff/chinquapin.limits.toml", "signoff/chinquapin_common.toml"]
design = "design.json"

# a metal-only ECO, run from its patched copy of the project, whose build folder is the release's
[vars]
eco = "drill"

[files]
synth = "build/eco/$eco/synth.v"
odb = "build/eco/$eco/final.odb"
gds = "build/eco/$eco/final.gds"

[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]
reason = "after release a change of function is made in metal and vias on the spare cells that the layout already holds"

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

# the ECO's own views, written from its database
[[rebuilt]]
committed = "eco/$eco/views/chinquapin.lef"
built = "build/eco/$eco/views/chinquapin.lef"

[[rebuilt]]
committed = "eco/$eco/views/chinquapin_*.lib"
built = "build/eco/$eco/views/chinquapin_*.lib"

[[rebuilt]]
committed = "eco/$eco/views/chinquapin_*.sdc"
built = "build/eco/$eco/views/chinquapin_*.sdc"
