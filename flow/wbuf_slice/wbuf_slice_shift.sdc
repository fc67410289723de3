# wbuf_slice, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Shift runs in test mode, which holds every clock gate open. scan_en stays
# free, so that both shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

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

# Every port, 4 ns outside: the top's shift mode puts 3 ns outside its own
# pins, and its port buffers and the crossing to a slice pin took up to
# 322.5 ps more (flat timing on S8 and T9), so 1 ns is the top's share.
# A slice's shift paths from port to chain flop take well under 1 ns of
# the 6 ns that are left.
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
