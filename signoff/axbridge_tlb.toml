include = ["signoff/axbridge_tlb.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 3

[vars]
layout = "build/pnr/6_final"

[files]
synth = "build/synth/axbridge_tlb.v"
def = "$layout.def"
gds = "$layout.gds"

# RELEASE 1.3 GOALS
# Standard-cell power of the workload run 10% below release 1.0's 40.50 mW,
# and no margin of releases 1.1 and 1.2 given away: setup at least 10 ps at
# SS, hold at least 0.5 ps at FF, the port registers within 41.7 ps of the
# mean.

[[goal]]
figure = "standard_cell_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 36.45

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0005

[[goal]]
figure = "port_skew_ns"
max = 0.0417

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RESET BUDGETS
# The locked limits leave the resets out; they get the budgets of their clocks' fastest interfaces.

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["presetn"]
modes = ["func"]
input_ns = [0.0, 4.0]

# Scan ports are held by case analysis in func; their budgets there match the AGU ports'.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Shift mode runs every clock at 10 ns, so each port gets 40% of the period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# PORT DRIVERS AND LOADS

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.core_ack", "u_apb_bridge.core_ready", "u_apb_bridge.request"]
reason = "APB handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_addr", "u_apb_bridge.request_wdata", "u_apb_bridge.request_write"]
reason = "held in pclk while the request is high, and read only while the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.core_rdata", "u_apb_bridge.core_err"]
reason = "written in clk only in the cycle the acknowledge rises and kept through a core reset, so steady while the acknowledge or its fall can still be sampled in pclk; taken once the synchronized acknowledge is seen"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["agu0_resp_fault[3]", "agu1_resp_fault[3]", "agu2_resp_fault[3]"]
reason = "a port answers FAULT with codes 2 to 5 only; codes 8 and above come from the token sequencer on agu_cpl_"

[[allow]]
what = "constant_output"
names = ["dc_req_paddr[0]", "dc_req_paddr[1]", "dc_req_paddr[2]"]
reason = "token accesses are 8-byte aligned, checked before the locked read"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words and the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge starts an access on psel and holds pready low until the core domain answers, so the access phase needs no penable"

[[allow]]
what = "unread_input"
names = ["ptw_resp_entry[2]", "ptw_resp_entry[3]", "ptw_resp_entry[4]", "ptw_resp_entry[8]", "ptw_resp_entry[9]", "ptw_resp_entry[10]", "ptw_resp_entry[11]", "ptw_resp_entry[52]", "ptw_resp_entry[53]", "ptw_resp_entry[54]", "ptw_resp_entry[55]", "ptw_resp_entry[56]", "ptw_resp_entry[57]", "ptw_resp_entry[58]", "ptw_resp_entry[59]", "ptw_resp_entry[60]", "ptw_resp_entry[61]", "ptw_resp_entry[62]", "ptw_resp_entry[63]"]
reason = "page-table entry bits other than P, W, A, D, PS and the address are ignored"
