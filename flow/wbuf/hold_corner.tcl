# Top: hold at one corner, with that corner alone in the session
#
# Sign-off judges hold at FF and at TT, each corner alone and with the
# extracted wires read before the SDC, so its port budgets count from the
# register nearest that corner's mean (budgets.tcl). The ECO stages load SS
# and FF together, and their register can stand some picoseconds off, which
# at a 0 ps hold budget decides whether an input path passes. Here the
# corner is loaded alone, the SPEF first, and each register or macro pin
# under the margin gets a delay cell in front of it, again while any is
# under the margin. The hold and slew stage after this places and routes
# the new cells with its own changes, and judges setup at SS.
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/slew_chains.tcl
set build $::env(TOP_BUILD)
set corner $::env(HOLD_CORNER)
set margin 5.0
set delay_cell HB4xp67_ASAP7_75t_L

read_asap7_liberty $corner $macro_masters
read_liberty [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_$corner.lib
read_db $build/$::env(HOLD_FROM).odb
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $build/eco_hold_before.spef
read_budgets

set count 0
for {set round 0} {$round < 4} {incr round} {
  set pins {}
  foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set slack [get_property $path slack]
    if {[get_property $pin is_port]} {
      error "Hold: output port [get_full_name $pin] at $slack ps under the margin at $corner"
    }
    lappend pins $pin $slack
  }
  puts [format "Hold: %s round %d, %d pins under %.1f ps" $corner $round [expr {[llength $pins] / 2}] $margin]
  if {![llength $pins]} break
  foreach {pin slack} $pins {
    set made [insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [pin_xy $pin] -buffer_name hold_corner_${corner}_$count -net_name hold_corner_${corner}_net_$count]
    puts [format "Hold: %s before %s, at %.1f ps" [get_full_name $made] [get_full_name $pin] $slack]
    incr count
  }
}
if {[llength $pins]} {
  error "Hold: [expr {[llength $pins] / 2}] pins still under the margin at $corner after 4 rounds"
}
write_db $build/$::env(HOLD_TO).odb
