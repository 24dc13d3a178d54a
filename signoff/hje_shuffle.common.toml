# MODES
[[mode]]
name = "func"
sdc = ["constraints/hje_shuffle.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hje_shuffle.sdc"]
vars = { SDC_MODE = "shift" }

# MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# The top-level bench also builds the slices' memories.
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and the RTL drives scan_out low"

# PIN BUDGETS
# The fabric pins pass straight to the top's ports, so they get the top's
# 380 ps and 100 ps for the port buffer and the wire to the partition edge.
[[timing.port]]
name = ["fab_tx_*", "fab_rx_*"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Every other pin is a flop or feeds one, and 70% of the period outside it
# leaves the top's wire about 600 ps between a partition pin and a top flop.
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
