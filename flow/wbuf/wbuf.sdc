# wbuf functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Test inputs are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# West: fill stream and credits
set fill_inputs [get_ports {fill_tdata[*] fill_tvalid fill_tlast}]
set_input_delay {*}$core -max 400 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs

set fill_outputs [get_ports {fill_tready fill_credit*}]
set_output_delay {*}$core -max 400 $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# South: request channels and weight outputs
set request_inputs [get_ports {req*_valid req*_op[*] req*_slot[*] req*_row[*]}]
set_input_delay {*}$core -max 310 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs

set south_outputs [get_ports {req*_ready wgt*}]
set_output_delay {*}$core -max 310 $south_outputs
set_output_delay {*}$core -min 0 $south_outputs

# North: register port on reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -max 2500 $register_inputs
set_input_delay {*}$reg -min 0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -max 2500 $register_outputs
set_output_delay {*}$reg -min 0 $register_outputs

# Resets and test inputs
set_input_delay {*}$core -max 310 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 310 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg -max 310 [get_ports reg_rst_n]
set_input_delay {*}$reg -min 0 [get_ports reg_rst_n]

# Scan chains: chain 0 on reg_clk, the others on core_clk
set core_scan_inputs [get_ports {scan_in[*]} -filter "name != scan_in\[0\]"]
set core_scan_outputs [get_ports {scan_out[*]} -filter "name != scan_out\[0\]"]
set_input_delay {*}$core -max 310 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 310 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$reg -max 310 [get_ports {scan_in[0]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg -max 310 [get_ports {scan_out[0]}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out[0]}]

# The chains carry data in shift only. Here scan_en is held at 0, and the
# bench asserts it low at every clock edge of every run, but the scan
# flops' Liberty checks on SI have no condition on SE, so the scan ports'
# paths would still be timed against these budgets (T13: -18.2 ps from
# scan_in[8] into u_slice1 after the last ECO stage). Their setup is false
# here and timed in mode shift. Their hold checks stay.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# The reset pins are asynchronous and, in functional mode, reach only the
# first stage of their synchronizer. We bound that path to one period and
# drop its hold check. The bound keeps the clock latency at both ends, since
# the input delay already counts from the registers' mean arrival. With the
# latency ignored at the capture end only, the bound came out 575 ps shorter
# than the period (run T5). It names the first stages, because the test-mode
# bypass ends at a gate that case analysis holds, with no clock to capture.
set_max_delay 889 -from [get_ports core_rst_n] -to [get_pins u_core_reset.u_sync.first_stage*/D]
set_max_delay 889 -from [get_ports reg_rst_n] -to [get_pins u_reg_reset.u_sync.first_stage*/D]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register port crosses between reg_clk and core_clk with a four-phase
# handshake, and address, data and read data are held while the request or
# acknowledge is high. We bound every crossing to one core period, so the
# held data settles before the synchronized handshake samples it, and drop
# its hold check.
set_max_delay 889 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
