# wbuf_slice abstract for the top, one corner per session
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/view_derates.tcl

# With several corners loaded, every view would get the slow clock-to-output
set corner $::env(SLICE_CORNER)
set stage $::env(SLICE_ABSTRACT_FROM)
set out $::env(SLICE_ABSTRACT_DIR)
read_asap7_liberty $corner $macro_masters
read_db $build/$stage.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the SDC without set_driving_cell.
set source [open flow/wbuf_slice/wbuf_slice.sdc]
set view_sdc [open $out/wbuf_slice_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $out/wbuf_slice_view.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics
# The routed slice has its extracted SPEF. Earlier stages are estimated,
# with the tree on M5 as in the flow.
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} elseif {$stage eq "3_place"} {
  estimate_parasitics -placement
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

write_timing_model -library_name wbuf_slice_$corner $out/wbuf_slice_$corner.lib

# Mean clock arrival at the registers, which the top's tree meets. The
# view's clock tree paths only give the earliest and the latest register.
set insertion [open $out/wbuf_slice_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival core_clk]]
close $insertion

# Derates last, since carrying them leaves the session without them. The
# floorplan's and placement's abstracts feed only synthesis and the early
# checks in CI, so they skip the minute per corner that this takes.
if {$stage eq "6_final"} {
  carry_derates $out/wbuf_slice_$corner.lib $out/wbuf_slice_${corner}_min.lib $out/wbuf_slice_$corner.derates
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/wbuf_slice.lef
}
