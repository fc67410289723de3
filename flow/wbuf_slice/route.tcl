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
# The macro row leaves M2 and M4, the only horizontal layers, short under
# the channel mouths, and global routing ends with overflow there (run S3).
# The detailed router gets the rest, and its violations are reported.
global_route -congestion_iterations 10 -allow_congestion \
  -congestion_report_file $build/5_global_congestion.rpt -verbose

# Timing is repaired on the extracted routing in the ECO stage. Repair on
# global route parasitics took 20 minutes here, left the SRAM hold misses,
# and its incremental reroute of a congested design kept no routes (run S3).
estimate_parasitics -global_routing
report_stage_timing $build/5_global_timing.rpt
write_db $build/5_global.odb
