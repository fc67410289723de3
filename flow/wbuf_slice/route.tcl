# wbuf_slice routing
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_asap7_corners $macro_masters
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
set routing_adjustment 0.25
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
pin_access
# The macro row leaves M2 and M4, the only horizontal layers, short under
# the channel mouths, and global routing ends with overflow there (run S3).
# The detailed router gets the rest, and its violations are reported.
global_route -congestion_iterations 20 -allow_congestion \
  -congestion_report_file $build/5_global_congestion.rpt -verbose

# Repair on global route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_global_congestion_repair.rpt

# Antennas
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing $build/5_global_timing.rpt
write_db $build/5_global.odb

# Detailed route
detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter 30 -save_guide_updates -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/5_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -droute_end_iter 10 -verbose 1
}
check_antennas -report_file $build/5_route_antennas.rpt

# Fill
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $build/5_route.odb
