include = ["signoff/axbridge_tlb.limits.toml", "signoff/power_sources.toml"]
design = "eco/return_count/design.json"
patience = 3

# FUNCTIONAL ECO return_count
# The release 1.1 database with the RET_MISMATCH_COUNT register added by a
# script on its routed layout. files.synth is the patched RTL's synthesis.
[vars]
eco = "build/eco/return_count"
layout = "$eco/pnr/6_final"

[files]
synth = "$eco/synth/axbridge_tlb.v"
odb = "$eco/pnr/eco_final.odb"
def = "$layout.def"
gds = "$layout.gds"

# FROZEN LAYOUT
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
# The removed cells are the ones that fed only the old inputs of the changed
# registers, as the ECO script lists them ("eco: removed" in its log).
except = [
  "u_config_regs.mismatch_count*",
  "_081132_", "_081136_", "_081139_", "_081143_", "_081145_", "_098174_", "_098177_", "_098179_",
  "_098180_", "_098181_", "_098182_", "_098244_", "_098245_", "_098246_", "_098247_", "_098248_",
  "_102405_", "_102426_", "_102480_", "_102910_", "_102917_", "_102919_", "_102920_", "_102921_",
  "_102922_", "_102923_", "_102924_", "_102925_", "_102926_", "_102927_", "_102928_", "_102929_",
  "_102930_", "_102931_", "_102932_", "_102933_", "_102934_", "_102935_", "_102936_", "_102937_",
  "_102938_", "_102939_", "_102940_", "_102941_", "_102942_", "_102943_", "_102944_", "_102945_",
  "_102969_", "_102970_", "_102971_", "_104479_", "_104480_", "_104481_", "_104482_", "_104483_",
  "_104484_", "_104485_", "_104486_", "_105127_", "_105150_", "_105326_", "_105327_", "_105328_",
  "_105476_", "_105504_", "_107505_", "_107506_", "_108467_", "_108470_", "_108601_", "_108602_",
]
reason = "the ECO's new registers (u_config_regs.mismatch_count) are new sinks on leaves of the clk tree; the other names are the cells of the changed registers' old fan-in cones (cfg_resp_err, cfg_resp_rdata[15:0]) that the ECO removed as dead"

# ECO TARGETS
# Nothing of the start moves, the change stays small, and the release's
# margins hold: setup at least 10 ps at SS, hold at least 0.5 ps at FF and
# the port registers within 41.7 ps of the mean.

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 2000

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
reason = "held in clk while the acknowledge is high, and taken once the synchronized acknowledge is seen"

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
