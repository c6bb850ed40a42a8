include = "signoff/line_coverage.limits.toml"
design = "design.json"
# Gate simulation of about 100,000 cells takes several times the default time-outs.
patience = 4

[files]
synth = "build/flow/results/asap7/line_coverage/base/1_2_yosys.v"
odb = "build/flow/results/asap7/line_coverage/base/6_final.odb"
gds = "build/flow/results/asap7/line_coverage/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset inputs are asynchronous and pass only through their reset synchronisers"
