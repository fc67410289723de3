# wbuf_slice detailed routing and fill
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl

set_thread_count 8
read_asap7_liberty slow $macro_masters
read_db $build/5_global.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer

# Detailed route
# Fifteen passes at most. The congested floorplans of S3 and S4 started
# from 30,000 violations and still left 489 after fifteen.
detailed_route -output_drc $build/5_route_drc.rpt \
  -droute_end_iter 14 -save_guide_updates -verbose 1
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $build/5_route_drc.rpt \
    -droute_end_iter 10 -verbose 1
}
check_antennas -report_file $build/5_route_antennas.rpt

write_db $build/5_droute.odb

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
write_db $build/5_route.odb
