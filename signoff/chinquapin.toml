include = "signoff/chinquapin.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "outside pins, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "in test mode each reset pin drives its domain directly through the synchronizer bypass"
