# wbuf_slice clock tree
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/block_clock.tcl
source flow/common/reports.tcl
source flow/common/scan.tcl

read_asap7_corners $macro_masters
read_db $build/3_place.odb
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use $dont_use

# Tree
# The platform's clock wire RC is M2's, 51 ohm/um. The tree is routed on M5
# (19 ohm/um), so we estimate it there.
set_wire_rc -clock -layer M5
set sram_clocks [detach_macro_clocks $macro_masters clk]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -balance_levels -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
trim_delay_chain core_clk
reattach_far_sinks 35.0
balance_port_registers core_clk 25.0

# SRAM clocks
# The SRAMs' clock pins sit at the north end of their channels. On the tree
# builder's macro tree, the nets between channels ran down one channel and
# up the next, and on global route parasitics the SRAMs were clocked 210 ps
# after their data at the fast corner (run S4). Each SRAM now gets its own
# repeaters from a buffer at the clock port, along the row below the macros
# and up its channel, with delay at the root and in front of the
# early pins to meet the registers' mean arrival.
estimate_parasitics -placement
set register_mean [mean_clock_arrival core_clk slow]
set port_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
set sram_root [make_buffer clkbuf_sram BUFx12_ASAP7_75t_L \
  [expr {[ord::dbu_to_microns [$port_box xMax]] + 2.0}] [ord::dbu_to_microns [$port_box yMin]]]
[$sram_root findITerm A] connect [[[ord::get_db_block] findBTerm core_clk] getNet]
feed_block_clocks $sram_clocks core_clk 60.0 $sram_root
delay_feed_root $sram_root $sram_clocks core_clk $register_mean
balance_block_feeds $sram_clocks core_clk $register_mean
set_placement_padding -global -left 1 -right 1
detailed_placement

# Scan chains in clock order
estimate_parasitics -placement
reorder_scan_chains $build/scan_chains.txt
estimate_parasitics -placement
report_clock_tree $build/4_1_tree_clock.rpt {slow fast}
write_db $build/4_1_tree.odb

# Budgets after the tree
# The port delays count from the mean arrival at the registers, which the
# SDC finds once the tree is built.
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
estimate_parasitics -placement

# Repair
# Hold is repaired with both test ports free, so that the shift paths from
# scan_in and through SI get their buffers too.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_clock_tree $build/4_cts_clock.rpt {slow fast}
report_stage_timing $build/4_cts_timing.rpt
report_cells $build/4_cts_cells.rpt
write_db $build/4_cts.odb
