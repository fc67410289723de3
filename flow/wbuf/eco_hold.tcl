# Top: hold and slew repair on the last fixes' database
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
source $::env(TOP_DIR)/flow/common/eco_route.tcl
source $::env(TOP_DIR)/flow/wbuf/slew_repair.tcl
set build $::env(TOP_BUILD)

read_asap7_corners $macro_masters
read_liberty -corner slow $::env(SLICE_SLOW_LIB)
read_liberty -corner fast [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_fast.lib
# The hold pass of each corner alone (hold_corner.tcl) has put delay cells
# into the last fixes' database, which this stage places and routes
read_db $build/eco_hold_corners.odb
set ::clock_tree_built 1
read_spef -corner slow $build/eco_hold_before.spef
read_spef -corner fast $build/eco_hold_before.spef
read_budgets
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
report_stage_timing $build/eco_hold_before_timing.rpt

# Hold
# The last fixes swap cells to SLVT and chain slow nets, which speeds up
# some short paths. In T18 one path into a staging SRAM's write data then
# missed hold by 3.2 ps at FF (the macro asks for 50 ps). Hold buffers go
# in here, with setup held to 10 ps.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  if {[string match hold_corner_* [$inst getName]]} continue
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
unset_case_analysis [get_ports {scan_en scan_mode}]
hold_buffers_free
repair_timing -hold -hold_margin 5 -setup_margin 10
hold_buffers_barred
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Slew
# In T18 a hold buffer of the second round drove 25.3 fF (limit 23.04)
# into scan inputs of u_stage1, at 505 ps of slew at SS, after the last
# fixes had judged its net.
# A hold buffer over the limit gets a BUFx4f beside it for all its loads,
# since the chains below only size BUF drivers and leave loads near the
# driver on it (T18: hold11519, hold11454, hold11502 and hold11472 read 363
# to 488 ps, each before one scan input within 20 um).
set slow_nets {}
foreach name [signal_slew_nets 320.0 30.0 $build/eco_hold_slew_before.rpt] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  if {[llength $driver] == 1 && [string match HB* $master]} {
    set made [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net \
      -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -location [pin_xy $driver] -buffer_name hold_slew_buf -net_name hold_slew_net]
    puts "ECO: [get_full_name $made] after the hold buffer [get_full_name [get_cells -of_objects $driver]] ($master) on $name"
  } else {
    lappend slow_nets $name
  }
}
chain_slew_nets $slow_nets 20.0 BUFx4f_ASAP7_75t_L

# Nets over the limit with more than 40 loads and no chain are split, as
# in the last fixes (T18: 20 pins up to 332 ps at FF behind a BUFx16f). A
# net that the chains above only sized or left alone is split too, even
# where this session's view of the old wire then reads it under the limit
# (T20: place3286, sized to BUFx16f for 98 near loads, read 364 ps at SS at
# sign-off).
set sized_nets {}
foreach name $slow_nets {
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  if {![llength [get_cells -of_objects $loads -filter "name =~ slew_buf_*"]]} {
    lappend sized_nets $name
  }
}
split_unchained_nets [lsort -unique [concat $sized_nets [signal_slew_nets 320.0 30.0 $build/eco_hold_slew_sized.rpt]]] 40 BUFx8_ASAP7_75t_L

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

eco_reroute_nets $changed 1.0 1
global_route -end_incremental -allow_congestion
eco_route_and_fill $changed $build/eco_hold_drc.rpt $build/eco_hold.odb
