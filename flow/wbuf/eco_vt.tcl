# Top Vt swaps on the routed database of the second ECO round
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
set build $::env(TOP_BUILD)

read_asap7_liberty slow $macro_masters
read_liberty $::env(SLICE_SLOW_LIB)
read_db $build/eco2.odb
set ::clock_tree_built 1
read_spef $build/eco_vt_before.spef
read_budgets

# Each ECO round's routing lengthens some of the paths that its repair
# met (T9: -28.5 ps on 2 endpoints after the second round, through slew
# chains that the round judged by their estimate). The flavours share
# their layouts, so a swap needs no new routing. Each round moves the
# logic cells on every failing path to SLVT. Flops and hold buffers
# keep their flavour, so that no hold path gets faster at its start.
set swapped 0
for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -slack_max 0.0] {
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

report_stage_timing $build/eco_vt_timing.rpt
write_db $build/eco_vt.odb
