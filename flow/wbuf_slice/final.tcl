# wbuf_slice extraction, reports and views
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/image.tcl

read_asap7_corners $macro_masters
read_db $build/$::env(SLICE_FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Checks
check_placement -verbose
check_antennas -report_file $build/6_final_antennas.rpt
global_connect
check_supplies {VDD VSS}

# Views
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_verilog $build/6_final.v
write_def $build/6_final.def
write_layout_image $build/6_final.png $macro_masters

# Extraction
# The kit has one set of extraction rules, so both corners get the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# Reports
report_clock_tree $build/6_final_clock.rpt {slow fast}
report_stage_timing $build/6_final_timing.rpt
report_cells $build/6_final_cells.rpt
