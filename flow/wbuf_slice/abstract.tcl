# wbuf_slice abstract for the top, one corner per session
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl

# With several corners loaded, every view would get the slow clock-to-output
set corner $::env(SLICE_CORNER)
read_asap7_liberty $corner $macro_masters
read_db $build/3_place.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the SDC without set_driving_cell.
set source [open flow/wbuf_slice/wbuf_slice.sdc]
set view_sdc [open $build/abstract/wbuf_slice_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
read_sdc $build/abstract/wbuf_slice_view.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name wbuf_slice_$corner $build/abstract/wbuf_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/abstract/wbuf_slice.lef
}
