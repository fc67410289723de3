# wbuf_slice ECO at the fast corner alone, on the routed database
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco_route.tcl

# The input budgets count from the register nearest the clock's mean
# arrival, and sign-off, on its own extraction, picks another one than the
# flow does. The S6 sign-off found 8 fill inputs 4.7 ps short of hold at FF
# where the flow read +5.0 ps, at either corner alone or both. A hold margin
# of 15 ps over the whole slice asked for more than 263 buffers, so only the
# fill inputs under 15 ps get a buffer at the port.
read_asap7_liberty fast $macro_masters
read_db $build/5_eco_vt.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
read_spef $build/5_eco.spef
report_worst_slack -min

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

# The scan_mode net into the clock gates' SE pins read 0.43 ns of slew at
# sign-off (limit 0.32) after the ECO's repair_design, so the margin is wide.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set count 0
foreach port [get_ports {fill_valid fill_first fill_last fill_bad fill_data[*]}] {
  set net [get_nets [get_full_name $port]]
  set slack [get_property [get_pins -of_objects $net -filter "direction == input"] slack_min]
  set worst [tcl::mathfunc::min {*}$slack]
  if {$worst >= 15.0} continue
  incr count
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net $net \
    -buffer_name hold_port_$count -net_name hold_port_net_$count
}
puts "ECO: $count fill inputs under 15 ps of hold got a buffer"

# Scan enable in shift
# S8's sign-off found scan enable pins up to 2.0 ps short of hold at FF in
# mode shift, where this session's view of the shift constraints read 15
# ps or more on the same pins, because the two pick other reference
# registers. Shift leaves 10 ns for setup on scan_en and the functional
# mode holds it constant, so the whole scan enable tree is delayed by two
# buffers at its port (about 20 ps at FF).
foreach stage {1 2} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets scan_en] \
    -buffer_name hold_scan_en_$stage -net_name hold_scan_en_net_$stage
}
puts "ECO: scan_en delayed by two buffers at its port"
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
eco_route_and_fill $changed $build/5_eco_fast_drc.rpt $build/5_eco_fast.odb
