include = ["signoff/rendezvous_engine.limits.toml", "signoff/rendezvous_engine.$variant.toml"]
name = "rendezvous_engine$suffix"
design = "design.json"
patience = 4

# The base, or the kit-update ECO with -D variant=eco -D suffix=-eco
[vars]
variant = "base"
suffix = ""
stage = "final"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Budgets for ports in the mode where the specification gives them none: the scan ports
# in func (static, at the functional clock) and the functional ports in shift (held still,
# at the shift clock). Both at half the period, as the scan ports have in shift.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["host_*", "rail_*", "status_*", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_error"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.u_bridge.request", "u_register_port.u_bridge.acknowledge"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.stage2"]
reason = "the synchronized core reset, taken into reg_clk through a two-flop synchronizer so that pending requests end with reg_error"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_bridge.held_write", "u_register_port.u_bridge.held_addr", "u_register_port.u_bridge.held_wdata"]
to = ["u_register_port.u_bridge.cmd_write", "u_register_port.u_bridge.cmd_addr", "u_register_port.u_bridge.cmd_wdata"]
reason = "request fields held stable in reg_clk while the request level is high, loaded in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.u_bridge.response_rdata", "u_register_port.u_bridge.response_error"]
to = ["u_register_port.rdata_q", "u_register_port.error_q"]
reason = "response held stable in clk while the acknowledge level is high, loaded in reg_clk only after the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23, and the interface specification ignores unlisted bits on write"

# The specification's record latency: a last stripe's completion at the east pins leaves the
# west pins as a record within 8 cycles when nothing contends for the context macro.
[[goal]]
figure = "bench_max_record_latency_cycles"
max = 8

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
