# wbuf_slice, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan is off in functional operation. Shift is timed with wbuf_slice_shift.sdc.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakerams have a typical view only, so they carry 10% instead of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

set outside [at_mean_arrival core_clk]

# Requests from the south, across the NE context
set requests [get_ports {req_valid req_op[*] req_slot[*] req_row[*]}]
set_input_delay {*}$outside -max 450 $requests
set_input_delay {*}$outside -min 0 $requests

# Request ready, weights and the block count to the south pins. The top
# needs 150 ps for the port buffer and the M7 crossing from the NW and NE
# contexts and 30 ps of port skew, on top of the 310 ps outside.
set weights [get_ports {req_ready wgt_valid wgt_error wgt_data[*] wgt_blocks[*]}]
set_output_delay {*}$outside -max 490 $weights
set_output_delay {*}$outside -min 0 $weights

# Fill from the west column
set fill [get_ports {fill_valid fill_first fill_last fill_bad fill_data[*]}]
set_input_delay {*}$outside -max 400 $fill
set_input_delay {*}$outside -min 0 $fill

# Status back to the west column. These leave slice flops, and the top
# needs most of the period for the wire from the east slices and its logic.
set status [get_ports {fill_ready free_valid free_beats[*] error}]
set_output_delay {*}$outside -max 600 $status
set_output_delay {*}$outside -min 0 $status

# Reset, half a period
set_input_delay {*}$outside -max 444 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]

# Test ports
set_input_delay {*}$outside -max 444 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
