# Top: setup at the slow corner, with that corner alone in the session
#
# Sign-off judges setup at SS with SS alone and the extracted wires read
# before the SDC, so its port budgets count from the register nearest the
# SS mean on those wires (budgets.tcl). The ECO stages before this one load
# SS and FF together and so count from the register nearest the mean at
# both at once, which can stand some picoseconds off. Here SS is loaded
# alone, as sign-off loads it, and each logic cell on a path under the
# margin goes to SLVT, again while any path is under it. Flavours share
# their layouts, so a swap needs no routing. Flops, clock gates and hold
# buffers keep their flavour, so that no hold path gets faster at its start.
# The hold passes at FF and TT (hold_corner.tcl) come after this pass, and
# the hold and slew stage after them judges the swaps at both corners.
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
set build $::env(TOP_BUILD)
set margin 15.0

read_asap7_liberty slow $macro_masters
read_liberty $::env(SLICE_SLOW_LIB)
read_db $build/$::env(SETUP_FROM).odb
set ::clock_tree_built 1
read_spef $build/eco_hold_before.spef
read_budgets
report_stage_timing $build/eco_setup_before_timing.rpt

set swapped 0
for {set round 0} {$round < 20 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $margin] {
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
      puts "Setup: [get_full_name $cell] $master to $faster"
      incr changed
    }
  }
  puts [format "Setup: slow round %d, %d cells to SLVT, worst setup %.1f ps" $round $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  incr swapped $changed
  if {$changed == 0} break
}
puts "Setup: $swapped cells swapped to SLVT at slow"
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < 0} {
  puts [format "Setup: %.1f ps at slow after the swaps, left as a miss" $worst]
}
report_stage_timing $build/eco_setup_timing.rpt
write_db $build/$::env(SETUP_TO).odb
