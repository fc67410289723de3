# Layout picture through klayout, since save_image needs a display

proc write_layout_image {path macros} {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour {L R SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macros {
    lappend lefs [expr {[file exists $macro] ? $macro : "$lef_dir/$macro.lef"}]
  }
  set def [file rootname $path]_image.def
  write_def $def
  set die [[ord::get_db_block] getDieArea]
  set height [expr {int(1600.0 * [$die dy] / [$die dx])}]
  exec klayout -zz -r flow/common/layout_image.py -rd def_file=$def \
    -rd lef_files=[join $lefs] -rd image_file=$path -rd width=1600 -rd height=$height
  file delete $def
}
