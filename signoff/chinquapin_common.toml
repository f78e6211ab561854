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

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_ahb_slave.request", "u_control.u_core_registers.acknowledge", "u_control.u_core_registers.ready"]
reason = "the four-phase request and acknowledge levels and the core's ready level, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_ahb_slave.request_write", "u_control.u_ahb_slave.request_index", "u_control.u_ahb_slave.request_data"]
to = ["u_control.u_core_registers.write", "u_control.u_core_registers.index", "u_control.u_core_registers.coef_write_data"]
reason = "held in fabric registers while the request is high; the core takes them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_core_registers.response_error", "u_control.u_core_registers.response_data"]
reason = "held in core registers while the acknowledge is high; the fabric takes them only after its synchronized acknowledge rises"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[17]", "ahb_hrdata[18]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[26]", "ahb_hrdata[27]", "ahb_hrdata[28]", "ahb_hrdata[29]"]
reason = "read-data bits that no register drives and that are 0 in the ID value, so they always read 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "NONSEQ and SEQ are served alike, so only htrans[1] is read, and no register is wider than 28 bits"

# the outline that the starting utilization gave, held from the RTL freeze on
[[goal]]
figure = "die_width_um"
min = 189.0
max = 189.0

[[goal]]
figure = "die_height_um"
min = 127.44
max = 127.44

# hand-off margins: a flat run at the top reads hold inside the block a few ps worse, and a metal-only change loads the paths it touches
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.010
