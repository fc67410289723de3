# Top detailed routing and fill
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl

set_thread_count 7
read_asap7_liberty slow $macro_masters
read_liberty $::env(SLICE_SLOW_LIB)
read_db $::env(TOP_BUILD)/global.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer

# Detailed route
# The first pass left 13,366 violations in the dense west column, after 22
# minutes on seven threads (run T4). The router gets ten passes.
detailed_route -output_drc $::env(TOP_BUILD)/route_drc.rpt \
  -droute_end_iter 9 -save_guide_updates -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(TOP_BUILD)/route_drc.rpt \
    -droute_end_iter 10 -verbose 1
}
check_antennas -report_file $::env(TOP_BUILD)/route_antennas.rpt

write_db $::env(TOP_BUILD)/droute.odb

# Fill
# Each flavour has its own implant layer, so each needs its own fillers.
set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $::env(TOP_BUILD)/route.odb
