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
# The same swap then holds each slice input's estimated figure to its
# budget less 30 ps (slice_budgets.tcl), since the slice's view can pass a
# pin that its budget fails. The hold passes at FF and TT (hold_corner.tcl) come after this pass, and
# the hold and slew stage after them judges the swaps at both corners.
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
source $::env(TOP_DIR)/flow/wbuf/slice_budgets.tcl
set build $::env(TOP_BUILD)
set margin 15.0

read_asap7_liberty slow $macro_masters
read_liberty $::env(SLICE_SLOW_LIB)
read_db $build/$::env(SETUP_FROM).odb
set ::clock_tree_built 1
read_spef $build/eco_hold_before.spef
read_budgets
report_stage_timing $build/eco_setup_before_timing.rpt

# Logic cells of a path to SLVT; returns how many were swapped
proc swap_path_to_slvt {path} {
  set changed 0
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
  return $changed
}

set swapped 0
for {set round 0} {$round < 20 && [sta::time_sta_ui [sta::worst_slack_cmd max]] < $margin} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 \
      -endpoint_path_count 1 -slack_max $margin] {
    incr changed [swap_path_to_slvt $path]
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
# Slice input budgets
# Each slice input whose estimated figure comes within 30 ps of its budget
# (slice_budgets.tcl) has the logic cells of its worst path swapped to
# SLVT, again while any input is that close.
set budgets [slice_input_budgets $::env(TOP_DIR)/flow/wbuf_slice/wbuf_slice.sdc]
set stream [open [file rootname $::env(SLICE_SLOW_LIB)].insertion]
set insertion [string trim [read $stream]]
close $stream
set budget_margin 30.0
set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set budget_swaps 0
for {set round 0} {$round < 10} {incr round} {
  set over {}
  foreach row [slice_budget_figures $instances $budgets $insertion] {
    lassign $row pin estimate budget
    if {$estimate > $budget - $budget_margin} {
      lappend over $row
    }
  }
  puts [format "Slice budgets: round %d, %d slice inputs within %.0f ps of their budget" $round [llength $over] $budget_margin]
  if {![llength $over]} break
  set changed 0
  foreach row $over {
    lassign $row pin estimate budget
    puts [format "Slice budgets: %s at %.1f ps of %s ps" [get_full_name $pin] $estimate $budget]
    foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
      incr changed [swap_path_to_slvt $path]
    }
  }
  incr budget_swaps $changed
  if {$changed == 0} {
    puts "Slice budgets: [llength $over] slice inputs left within $budget_margin ps of their budget, no cell left to swap"
    break
  }
}
puts "Slice budgets: $budget_swaps cells swapped to SLVT for the slices' input budgets"
foreach instance $instances {
  set worst {}
  foreach row [slice_budget_figures $instance $budgets $insertion] {
    lassign $row pin estimate budget
    set left [expr {$budget - $estimate}]
    if {$worst eq "" || $left < [lindex $worst 0]} {
      set worst [list $left [get_full_name $pin] $estimate $budget]
    }
  }
  if {[llength $worst]} {
    puts [format "Slice budgets: %s least margin %.1f ps at %s (%.1f of %s ps)" $instance {*}$worst]
  }
}
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < 0} {
  puts [format "Setup: %.1f ps at slow after the budget swaps, left as a miss" $worst]
}

report_stage_timing $build/eco_setup_timing.rpt
write_db $build/$::env(SETUP_TO).odb
