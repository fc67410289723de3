# Top extraction, reports and views
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/clock.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
source $::env(TOP_DIR)/flow/common/image.tcl

read_asap7_corners $macro_masters
read_liberty -corner slow $::env(SLICE_SLOW_LIB)
read_liberty -corner fast [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_fast.lib
read_db $::env(TOP_BUILD)/$::env(TOP_FINAL_FROM).odb
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Checks
check_placement -verbose
check_antennas -report_file $::env(TOP_BUILD)/6_final_antennas.rpt
global_connect
check_supplies {VDD VSS}

# Views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(TOP_BUILD)/6_final.odb
write_verilog $::env(TOP_BUILD)/6_final.v
write_def $::env(TOP_BUILD)/6_final.def
write_layout_image $::env(TOP_BUILD)/6_final.png [concat $macro_masters $::env(SLICE_LEF)]

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/6_final.spef
read_spef -corner slow $::env(TOP_BUILD)/6_final.spef
read_spef -corner fast $::env(TOP_BUILD)/6_final.spef
read_budgets

# Reports
report_clock_tree $::env(TOP_BUILD)/6_final_clock.rpt {slow fast}
report_stage_timing $::env(TOP_BUILD)/6_final_timing.rpt
report_cells $::env(TOP_BUILD)/6_final_cells.rpt
