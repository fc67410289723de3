# Top routing
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl

read_asap7_corners $macro_masters
read_liberty -corner slow $::env(SLICE_SLOW_LIB)
read_liberty -corner fast [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_fast.lib
read_db $::env(TOP_BUILD)/cts.odb
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
# The budgets are chosen on placement wires, since global routing needs the
# clocks defined
estimate_parasitics -placement
read_budgets
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
# The tree's root nets carry a double-spacing rule, which global routing
# drops one net at a time, each after a full round of congestion passes.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $::env(TOP_BUILD)/global_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage_timing $::env(TOP_BUILD)/global_before_repair_timing.rpt

# Repair on global route parasitics, as in the slice
set setup_margin 10
set hold_margin 10
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
hold_buffers_free
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
hold_buffers_barred
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect
check_supplies {VDD VSS}

estimate_parasitics -global_routing
report_stage_timing $::env(TOP_BUILD)/global_timing.rpt
write_db $::env(TOP_BUILD)/global.odb
