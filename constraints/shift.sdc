# CLOCKS
set shift_period 10000.0

create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: test overrides are on.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they take twice the cell derate.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# scan chains
# Chains 0 to 6 carry clk flops and chain 7 carries reg_clk flops.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$register -max [expr {0.50 * $shift_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register -max [expr {0.50 * $shift_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[7]}]

# functional ports, held still during shift
set core_in [get_ports {host_desc_valid host_desc_data[*] host_cpl_ready rail_cmd_ready[*] rail_cpl_valid[*] rail_cpl_data[*] status_rail_up[*]}]
set core_out [get_ports {host_desc_ready host_cpl_valid host_cpl_data[*] rail_cmd_valid[*] rail_cmd_data[*] rail_cpl_ready[*] status_rail_fenced[*]}]
set register_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_out [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$core -max [expr {0.50 * $shift_period}] $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max [expr {0.50 * $shift_period}] $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register -max [expr {0.50 * $shift_period}] $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max [expr {0.50 * $shift_period}] $register_out
set_output_delay {*}$register -min 0 $register_out

# CROSSINGS
# Each chain stays in one clock domain and functional crossings go through synchronizers, so one shift period bounds them.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound for the request direction of the register handshake.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the request direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# RESETS
# The reset pins belong to no clock. A zero input delay only gives the bound below a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
# With test_mode high the reset pins drive the registers' reset logic directly, bounded by one shift period.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Asynchronous inputs have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
