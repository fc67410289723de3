# Top clock trees
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/clock.tcl
source $::env(TOP_DIR)/flow/common/block_clock.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
source $::env(TOP_DIR)/flow/common/scan.tcl

read_asap7_corners $macro_masters
read_liberty -corner slow $::env(SLICE_SLOW_LIB)
read_liberty -corner fast [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_fast.lib
read_db $::env(TOP_BUILD)/placed.odb
read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Trees
# The slices come off the clock net for the tree, and are fed afterwards.
set_wire_rc -clock -layer M5
set slice_clocks [detach_macro_clocks wbuf_slice core_clk]
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
trim_delay_chain core_clk
# A flop tens of um from its leaf broke the clock slew limit at T6
# (u_ingress.slice_fill_valid[3], 81.6 ps at typical, behind two wire buffers)
reattach_far_sinks 35.0
# The feeds start from one buffer at the port, which takes the four first
# segments off the port's own driver. A repeater costs more than 90 um of
# wire: with one every 60 um the longest feed took 356 ps, with one every
# 90 um 308 ps (run T5).
set port_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
set feed_root [make_buffer clkbuf_block_root BUFx12_ASAP7_75t_L \
  [ord::dbu_to_microns [$port_box xMin]] [expr {[ord::dbu_to_microns [$port_box yMin]] - 2.0}]]
[$feed_root findITerm A] connect [[[ord::get_db_block] findBTerm core_clk] getNet]
feed_block_clocks $slice_clocks core_clk 90.0 $feed_root
balance_block_feeds $slice_clocks core_clk
delay_to_blocks $slice_clocks core_clk [block_insertion $::env(SLICE_SLOW_LIB)]
advance_input_gates core_clk -35.0
# Registers that only capture inputs may stand up to 35 ps ahead of the
# mean (sign-off holds port registers within 44.45 ps of it), so that the
# inputs' 0 ps hold budget needs no buffer chains at the fill pins (T7).
balance_port_registers core_clk 25.0 4 35.0
set_placement_padding -global -left 1 -right 1
detailed_placement

estimate_parasitics -placement
report_clock_tree $::env(TOP_BUILD)/tree_clock.rpt {slow fast}
write_db $::env(TOP_BUILD)/tree.odb

# Budgets after the tree
read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc
estimate_parasitics -placement

# Repair
set setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
hold_buffers_free
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_buffers_barred
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_clock_tree $::env(TOP_BUILD)/cts_clock.rpt {slow fast}
report_stage_timing $::env(TOP_BUILD)/cts_timing.rpt
report_cells $::env(TOP_BUILD)/cts_cells.rpt
write_db $::env(TOP_BUILD)/cts.odb
