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
# The tree's root nets carry a double-spacing rule, which global routing
# drops one net at a time, each after a full round of congestion passes.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build/5_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $build/5_global_before_repair_timing.rpt

# Repair on global route parasitics
# With free pin channels the slice routes without overflow, and the misses
# are the far bank's address and fill data, 62 SRAM inputs after the tree
# (80 ps at most). Repair before the detailed router leaves the ECO only
# the last few ps. Hold is repaired with both test ports free.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $build/5_global_congestion_repaired.rpt
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_stage_timing $build/5_global_timing.rpt
write_db $build/5_global.odb
