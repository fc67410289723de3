# Placement picture with the global routing overflow of a report marked
# DB=... REPORT=... IMAGE=... [MACROS=...] openroad -no_init -exit scripts/congestion_image.tcl
read_db $::env(DB)
foreach path [list $::env(REPORT)] {
  if {![file readable $path]} {
    error "congestion_image: can't read $path"
  }
}
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L R SL} {
  lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
# MACROS names the level's macros, by master or by LEF path
set macros {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
if {[info exists ::env(MACROS)]} {
  set macros $::env(MACROS)
}
foreach macro $macros {
  lappend lefs [expr {[file exists $macro] ? $macro : "$lef_dir/$macro.lef"}]
}
set def [file rootname $::env(IMAGE)]_image.def
write_def $def
set die [[ord::get_db_block] getDieArea]
set height [expr {int(1600.0 * [$die dy] / [$die dx])}]
puts [exec klayout -zz -r scripts/congestion_image.py -rd def_file=$def -rd report=$::env(REPORT) \
  -rd lef_files=[join $lefs] -rd image_file=$::env(IMAGE) -rd width=1600 -rd height=$height]
file delete $def
