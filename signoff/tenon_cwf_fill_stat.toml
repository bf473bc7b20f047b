# Release 1.2 sign-off configuration: FILLSTAT as a functional ECO on the 1.1 layout.
# The limits come from the specification, as for the base configuration.
include = "signoff/tenon_cwf.limits.toml"
design = "eco/fill_stat/design.json"
patience = 4

# the ECO's results; -D results=FOLDER judges another run's
[vars]
results = "build/flow/results/asap7/tenon_cwf/fill_stat"
start = "build/flow/results/asap7/tenon_cwf/eco"

[files]
synth = "build/flow/results/asap7/tenon_cwf/fill_stat_synth/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The 1.1 layout is the start. Its ports, pins and outline stay, and no placed cell moves or goes.
# Logic, netlist, clock tree and base layers change: the function changes, the new flip-flops are clock
# sinks, and there are no spare cells, so the new cells take sites and layers of their own. The fill that
# gives way to them is not counted as a change (run r31), so it needs no exception.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: new logic, new clock sinks and new cells on free sites; placed cells stay"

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

# The ECO's own bounds, from the specification's estimate (section Fill statistics): the synthesis of
# the added logic gives 206 cells, and hold repair adds at most one buffer at each new path end (35 D
# inputs, 35 scan inputs, 11 hold register inputs and 8 rejoined scan links), so 295 cells at most. The
# new nets of those cells, and the 1.1 nets that gain or lose a pin (register outputs read, port
# nets, read data, scan links and enables, clock leaves: about 70), give 450 nets at most.
[[goal]]
figure = "cells_added"
max = 295

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 450
