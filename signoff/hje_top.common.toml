# MODES
[[mode]]
name = "func"
sdc = ["constraints/hje_top.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hje_top.sdc"]
vars = { SDC_MODE = "shift" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["model/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout, and the RTL drives scan_out low"

# UNUSED RESULT BITS
[[allow]]
what = "constant_output"
names = [
    "res_out_data[99]", "res_out_data[100]", "res_out_data[101]",
    "res_out_data[102]", "res_out_data[103]", "res_out_data[104]",
    "res_out_data[105]", "res_out_data[106]", "res_out_data[107]",
    "res_out_data[108]", "res_out_data[109]", "res_out_data[110]",
    "res_out_data[111]", "res_out_data[112]", "res_out_data[113]",
    "res_out_data[114]", "res_out_data[115]", "res_out_data[116]",
    "res_out_data[117]", "res_out_data[118]", "res_out_data[119]",
    "res_out_data[120]", "res_out_data[121]", "res_out_data[122]",
    "res_out_data[123]", "res_out_data[124]", "res_out_data[125]",
    "res_out_data[126]", "res_out_data[127]"
]
reason = "the match format fixes res_out_data[127:99] at zero, and the merge ties them low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_half_reset", "u_regport.core_hold", "u_regport.reg_half_reset"]
reason = "reset handshake between the two halves of the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_toggle", "u_regport.ack_toggle"]
gated_by = ["u_regport.core_half_reset", "u_regport.reg_half_reset", "u_regport.u_core_half_sync.stage2"]
reason = "request and acknowledge toggles, each synchronizer cleared by its own half's reset"

[[crossing]]
scheme = "qualified"
from = ["u_regport.hold_write", "u_regport.hold_addr", "u_regport.hold_wdata", "u_regport.read_hold"]
reason = "held from the request toggle until the acknowledge, and taken through a clock gate that the synchronized toggle opens"

# SHIFT-MODE AND SCAN PORT BUDGETS
# The functional ports keep their functional budgets while the tester shifts.
[[timing.port]]
name = ["fab_tx_*", "fab_rx_*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = ["host_in_*", "res_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"]
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

# The tester gets half the period at either end of a scan chain.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
input_pct = [0, 50]
output_pct = [0, 50]

# PORT TESTS
# Five faults once seen at the ports, each with a run that must fail on the
# RTL before its mend: the link reset after a frame cut by a core reset, a
# failing header while every lane-buffer slot is taken, the host ingress
# rate, a register access dropped at a core reset, and one dropped before the
# port starts it. make port-tests runs them and make port-tests-case shows
# that each sees its fault. The reset_access runs hold the register port's
# access time after each reset to the interface specification.
[[extra_bench]]
top = "hje_port_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "tb/hje_tb_pkg.sv", "tb/hje_port_fabric.sv", "tb/hje_port_tb.sv"]
plusargs = ["+test=reset_run", "+test=header_error_full +seed=1", "+test=ingress_rate +seed=1",
            "+test=ingress_rate +seed=2", "+test=ingress_rate +seed=3", "+test=dropped_access +seed=1",
            "+test=early_drop +seed=1", "+test=early_drop +seed=2", "+test=reset_access +seed=1",
            "+test=reset_access +seed=2"]
