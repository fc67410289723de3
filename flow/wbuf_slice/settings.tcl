# wbuf_slice settings shared by the stages and the floorplan check

set design wbuf_slice
set build build/wbuf_slice
set synth_db $build/orfs/results/asap7/wbuf_slice/base/1_synth.odb
if {[info exists ::env(SLICE_STAGE_DIR)]} {
  set build $::env(SLICE_STAGE_DIR)
}
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
set_thread_count [expr {[info exists ::env(SLICE_THREADS)] ? $::env(SLICE_THREADS) : 6}]
suppress_message STA 1212

# Floorplan
set core_utilization 0.54

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Scan
set scan_chains {core_clk {0 1 2 3}}

# Cells
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Repair margins
# Flat timing reads hold inside a block a few ps worse than the block alone.
set setup_margin 10
set hold_margin 8
