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
