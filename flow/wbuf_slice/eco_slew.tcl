# wbuf_slice ECO for the slew limit, on the routed database and its
# extraction at the slow corner
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco_route.tcl
source flow/common/slew_chains.tcl

# Cause (S6): the two nets that sign-off found over the slew limit at SS
# are driven by wire buffers of repair_design, whose routed wires run 50 to
# 100 um further than the estimate. The ECOs' repair_design read the SPEF,
# which it cannot update, and inserted 2 buffers for 11 nets; on placement
# estimates it finds no miss at all. So the nets over the limit on the
# extraction get a chain of buffers by script: their loads are grouped by
# distance, and each group away from the driver gets a buffer at its middle,
# which also drives the next group's buffer.
set stage_in $::env(SLICE_ECO_SLEW_FROM)
read_asap7_liberty slow $macro_masters
read_db $build/$stage_in.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
read_spef $build/$stage_in.spef

# Sign-off limits the slew of the scan nets too, which case analysis hides
unset_case_analysis [get_ports {scan_en scan_mode}]

# The nets over the limit less a margin
set nets [slew_nets 320.0 30.0 $build/5_eco_slew_before.rpt]
if {[llength $nets] == 0} {
  error "ECO: no net over the slew limit on $stage_in; the stage has nothing to do"
}

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

chain_slew_nets $nets 20.0 BUFx4f_ASAP7_75t_R
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

eco_reroute_nets $changed
global_route -end_incremental -allow_congestion
eco_route_and_fill $changed $build/5_eco_slew_drc.rpt $build/5_eco_slew.odb
