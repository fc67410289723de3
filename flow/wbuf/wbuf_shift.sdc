# wbuf scan shift mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Shift: every scan flop takes its chain input, the clock gates are open
# and the reset pins reach their domains directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Both resets are held released while the chains shift. Their first
# synchronizer stages stay out of the chains, and without this the reset
# input would be timed into them as a data path.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# Ports on reg_clk: the register port, its reset and chain 0
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[0]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_input_delay {*}$reg -max 3000 $reg_inputs
set_input_delay {*}$reg -min 0 $reg_inputs
set_output_delay {*}$reg -max 3000 $reg_outputs
set_output_delay {*}$reg -min 0 $reg_outputs

# Ports on core_clk: fill, requests, weights, its reset and chains 1 to 18
set core_inputs [get_ports {fill_tdata[*] fill_tvalid fill_tlast req*_valid req*_op[*] req*_slot[*] req*_row[*] core_rst_n scan_en scan_mode}]
lappend core_inputs {*}[get_ports {scan_in[*]} -filter "name != scan_in\[0\]"]
set core_outputs [get_ports {fill_tready fill_credit* req*_ready wgt*}]
lappend core_outputs {*}[get_ports {scan_out[*]} -filter "name != scan_out\[0\]"]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# The synchronizers' first stages are left out of the chains, so they still
# sample across the clock domains in shift. We bound every crossing to one
# core period, as in the functional mode, and drop its hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
