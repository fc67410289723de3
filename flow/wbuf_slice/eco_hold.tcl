# wbuf_slice fill input hold at the fast corner, after the last setup stage
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco_route.tcl

# The input budgets count from the register nearest the clock's mean
# arrival. Registers near the mean stand about 10 ps apart, and sign-off, on
# its own extraction, can pick one 10.6 ps earlier than the flow does (S12:
# fill_data[46] read +7.0 ps here and -3.5 ps at sign-off, after the slew
# and setup stages had taken 8 ps from it since the fast ECO). So every fill
# input under the hold margin plus 12 ps gets one more buffer at its port,
# once nothing else will change the slice's timing.
set port_hold_margin [expr {$hold_margin + 12.0}]

read_asap7_liberty fast $macro_masters
read_db $build/5_eco_setup.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
read_spef $build/5_eco_setup.spef
report_worst_slack -min

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

set count 0
foreach port [get_ports {fill_valid fill_first fill_last fill_bad fill_data[*]}] {
  set net [get_nets [get_full_name $port]]
  set slack [get_property [get_pins -of_objects $net -filter "direction == input"] slack_min]
  set worst [tcl::mathfunc::min {*}$slack]
  if {$worst >= $port_hold_margin} continue
  incr count
  puts "ECO: [get_full_name $port] hold [format %.1f $worst] ps"
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
    -buffer_name hold_input_$count -net_name hold_input_net_$count
}
puts "ECO: $count fill inputs under $port_hold_margin ps of hold got a buffer"
report_worst_slack -min

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

eco_reroute_nets $changed
global_route -end_incremental -allow_congestion
eco_route_and_fill $changed $build/5_eco_hold_drc.rpt $build/5_eco_hold.odb
