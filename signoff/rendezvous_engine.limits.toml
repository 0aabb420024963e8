kind = "block"
kit = "asap7"
cells = 100000                        # twice the planned 50,000 placed cells

[[corner]]
name = "SS"                           # 0.63 V, 100 C
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_128x64 = 1.5
fakeregfile_64x64 = 0.6
fakeregfile_32x46 = 0.6

# Clocks: core 830 MHz (128 bits at 106.25 Gb/s), register port 100 MHz, scan shift 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.010, 0.030]
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.030]

# Port budgets: external delay as a share of the port's clock period
[[timing.port]]
name = ["rail_cpl_*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]
[[timing.port]]
name = ["rail_cmd_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
[[timing.port]]
name = ["status_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata", "reg_error"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: one stripe per cycle, no completion backpressure
[[goal]]
figure = "bench_stripe_rate_pct"
min = 95
[[goal]]
figure = "bench_completion_stall_cycles"
max = 0

# Outline frozen with the RTL: 52% starting utilization of cells and macros, 1.6 tall to 1 wide
[[goal]]
figure = "die_area_um2"
max = 35800
