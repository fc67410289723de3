# Top: last fixes on the Vt-swapped database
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
read_db $build/eco_vt.odb
set ::clock_tree_built 1
read_spef -corner slow $build/eco_fix_before.spef
read_spef -corner fast $build/eco_fix_before.spef
read_budgets
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
report_stage_timing $build/eco_fix_before_timing.rpt

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

# Setup margin
# This stage loads SS and FF together, so its port budgets may count from
# another register than sign-off's (budgets.tcl). The swap here goes on
# to 15 ps.
set swapped 0
for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < 15e-12} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -slack_max 15.0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {$cell eq ""} continue
      set master [get_property $cell ref_name]
      if {[string match HB* $master] || [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} continue
      if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
      if {[get_lib_cells */$faster] eq ""} continue
      replace_cell $cell $faster
      incr changed
    }
  }
  puts [format "ECO: round %d, %d cells to SLVT, worst setup %.1f ps" $round $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  incr swapped $changed
  if {$changed == 0} break
}
puts "ECO: $swapped cells swapped to SLVT"

# Slew
# The swaps raise the load on some nets. On T11 a BUFx10 before 73 loads
# read 0.344 ns at FF after them, so the nets are judged at both corners.
chain_slew_nets [signal_slew_nets 320.0 30.0 $build/eco_fix_slew_before.rpt] 20.0 BUFx4f_ASAP7_75t_L

# A net that got a chain above still carries its old extraction, so it is
# reported again and left alone here.
split_unchained_nets [signal_slew_nets 320.0 30.0 $build/eco_fix_slew_sized.rpt] 40 BUFx8_ASAP7_75t_L

# A swap keeps the cell's footprint and needs no routing. Only new and
# resized cells move and have their nets rerouted.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  set old [[ord::get_db] findMaster [dict get $before $name]]
  if {[$old getWidth] != [$master getWidth]} {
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
eco_route_and_fill $changed $build/eco_fix_drc.rpt $build/eco_fix.odb
