# Tenon-CWF sign-off configuration; the limits come from the specification
include = "signoff/tenon_cwf.limits.toml"
design = "design.json"
patience = 4

# the flow's results; -D results=FOLDER judges another run's
[vars]
results = "build/flow/results/asap7/tenon_cwf/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# memories: kit views, our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# register port bits that no register uses
[[allow]]
what = "unread_input"
names = ["reg_wdata[14]", "reg_wdata[15]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a field in bits 15:14 or 31:30 of the write data"

[[allow]]
what = "constant_output"
names = ["reg_rdata[31]"]
reason = "no register has a field in bit 31, so every read returns 0 there"

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# scan capture runs on the tester's clock, as shift does
[[timing.clock]]
name = ["clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register crossing: four-phase handshake with held data
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.xfer_req", "u_cfg_core.xfer_ack"]
reason = "request and acknowledge of the four-phase handshake, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.xfer_write", "u_reg_port.xfer_addr", "u_reg_port.xfer_wdata", "u_cfg_core.xfer_rdata"]
reason = "held while the handshake is busy; read only after the synchronized request or acknowledge"

# resets: asserted asynchronously, released through reset_sync
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset goes only into its domain's reset_sync"

# In the test modes reset_sync is bypassed, so the reset ports reach the logic directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers; the tester holds the resets static while clocking"
