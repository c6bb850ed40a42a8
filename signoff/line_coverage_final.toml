# Final revision: the base revision with the rectangular-line patch of eco/
include = "signoff/line_coverage.limits.toml"
design = "design_final.json"
# Gate simulation of about 100,000 cells takes several times the default time-outs.
patience = 4

# Built from synthesis onwards by the flow on the patched copy in build/final
[files]
synth = "build/flow_final/results/asap7/line_coverage/base/1_2_yosys.v"
odb = "build/flow_final/results/asap7/line_coverage/base/6_final.odb"
gds = "build/flow_final/results/asap7/line_coverage/base/6_final.gds"

# The outline and every pin stay where the base revision has them
# (make final-start builds the start database from the base revision's
# sign-off commit). Supply terminals are not covered here: make supply-pins
# compares the M9 straps of both final databases.
[frozen]
start = "build/final_start/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both revisions share one outline and one pin placement, so that chip integration takes either without change"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.acknowledge", "u_bridge.idle_core", "u_regs.irq_out"]
reason = "the register bridge's request and acknowledge, and the registered interrupt and idle flags, each enter a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_addr", "u_bridge.core_write", "u_bridge.core_wdata"]
reason = "held on reg_clk from the request's rise until the acknowledge returns; the core registers load them only behind the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_result"]
reason = "held on clk while the acknowledge is up; the register side loads it only behind the synchronised acknowledge"

[[allow]]
what = "unread_input"
names = ["reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]",
         "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]",
         "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]",
         "reg_wdata[31]"]
reason = "no register field takes these write bits: the window origins use bits 15:5 and every other field fits in bits 1:0 (Interface, register map)"
