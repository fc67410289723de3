# wbuf settings shared by the stages and the floorplan check

set design wbuf
set build build/wbuf
set synth_db $build/orfs/results/asap7/wbuf/base/1_synth.odb
set macro_masters {fakeram7_64x256 fakeram7_256x32}

# Floorplan
set core_utilization 0.52

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Scan
set scan_chains {reg_clk {0} core_clk {1 2}}

# The west column is derived by the floorplan from the synthesized areas and
# the slice's size, and recorded beside the floorplan.
if {[file exists $build/west_column.tcl]} {
  source $build/west_column.tcl
}

# Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67, which the
# platform's *xp* pattern bars from everything else. HB4xp67 gives about
# 30 ps at FF for 0.102 um2, where BUFx2 gives 11 ps for 0.073 um2. Every
# fill input needs about 30 ps of hold delay at both corners (its budget is
# 0 ps from the reference register, and the input delay's reference earns
# no clock reconvergence credit), and in T8 1,677 BUFx2 stood in the 20 x 60
# um strip at the fill pins.
proc hold_buffers_free {} {
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
}
proc hold_buffers_barred {} {
  set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
}
