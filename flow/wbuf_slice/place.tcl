# wbuf_slice placement
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/reports.tcl
source flow/common/image.tcl

read_asap7_liberty slow $macro_masters
read_db $build/2_floorplan.odb
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
check_macros

# Global placement
# Cells take about a third of the free area. At a target density of 0.6 they
# formed one dense block below the data macros, and global routing overflowed
# on M2 and M4, the only horizontal layers (run S3). At 0.45, and routability
# driven, they spread over the south half.
global_placement -timing_driven -routability_driven -density 0.45

# Scan chains
stitch_scan_chains $scan_chains $build/scan_chains.txt
check_constrained

# Port buffers and electrical repair
# buffer_ports and repair_design leave nets under case analysis alone, which
# would leave scan_en driving every flop from its pin. Both test ports are
# freed for the repair and held at 0 again for the functional timing.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Setup repair
# Synthesis leaves the reset fanout on small buffers, which miss the 444 ps
# input budget of core_rst_n by a few ps once placed.
repair_timing -setup

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
report_stage_timing $build/3_place_timing.rpt
report_cells $build/3_place_cells.rpt
write_db $build/3_place.odb
write_layout_image $build/3_place.png $macro_masters
