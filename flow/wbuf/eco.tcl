# Top ECO on the routed database: timing repair on extracted parasitics
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/wbuf/budgets.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/reports.tcl
source $::env(TOP_DIR)/flow/common/eco_route.tcl
source $::env(TOP_DIR)/flow/wbuf/slew_repair.tcl
source $::env(TOP_DIR)/flow/common/clock.tcl
source $::env(TOP_DIR)/flow/common/block_clock.tcl
source $::env(TOP_DIR)/flow/common/eco_clock.tcl
set build $::env(TOP_BUILD)

read_asap7_corners $macro_masters
read_liberty -corner slow $::env(SLICE_SLOW_LIB)
read_liberty -corner fast [file dirname $::env(SLICE_SLOW_LIB)]/wbuf_slice_fast.lib
# The first round starts from detailed routing, a second from the first
# round's database (T9: its routing lengthened paths that its repair had
# met, to -30.5 ps on 8 endpoints).
set eco_from [expr {[info exists ::env(TOP_ECO_FROM)] ? $::env(TOP_ECO_FROM) : "route"}]
set eco_to [expr {$eco_from eq "route" ? "eco" : "${eco_from}2"}]
read_db $build/$eco_from.odb
set ::clock_tree_built 1
# Extracted parasitics, from a session of their own, ahead of the budgets
read_spef -corner slow $build/${eco_to}_before.spef
read_spef -corner fast $build/${eco_to}_before.spef
read_budgets
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
report_stage_timing $build/${eco_to}_before_timing.rpt

# Repair
# repair_timing's rebuffering builds its trees from the global routes, and
# in T16's second round it stopped on a net whose route it could not
# follow, a flop's QN pin that straddles two routing cells beside a buffer
# of the first round:
#   [ERROR RSZ-0074] Failed to build tree from global routes for pin
#   'u_ingress.check_row_ok\[3\]$_DFF_P_/QN' and net '_03446_' at grid
#   (35055, 103455): found route to 1 pins, expected 2
# Global routes made fresh in the session, pin access points, and
# placement parasitics each stopped there again. A repair that stops so is
# run once more without buffering, which sizes and swaps only, and the
# log says so.
proc eco_repair_timing {args} {
  if {![catch {repair_timing {*}$args} message]} {
    return
  }
  if {$message ne "RSZ-0074"} {
    error $message
  }
  puts "ECO: repair_timing $args stopped on RSZ-0074, run again without buffering"
  repair_timing {*}$args -skip_buffering
}

# Cells that the repair leaves alone stay where they are, so that only new
# and resized cells move in the legalization.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
# Port registers that routing left ahead of the clock's mean (T16: 63.1 ps
# at sign-off, limit 44.45 ps) get delay on their leaf nets first, so that
# the repair below sees their new clock.
balance_routed_port_registers core_clk 30.0 40.0
repair_design
eco_repair_timing -setup -setup_margin 0
# The top's stages size in LVT alone, and what LVT leaves goes to SLVT
# here (T8: -10.0 ps on four fill data paths into u_slice1 after the LVT
# pass).
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
eco_repair_timing -setup -setup_margin 5
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_case_analysis [get_ports {scan_en scan_mode}]
hold_buffers_free
eco_repair_timing -hold -hold_margin 8 -setup_margin 0
hold_buffers_barred

# repair_design cannot mend slew on a read SPEF (run S7), so the nets over
# the limit on the extraction get buffer chains
chain_slew_nets [signal_slew_nets 320.0 30.0 $build/${eco_to}_slew_before.rpt] 20.0 BUFx4f_ASAP7_75t_L
# Sign-off holds clock pins to 60 ps of slew at typical, and SS reads 5 to
# 15% more
buffer_slow_clock_pins 55.0
set_case_analysis 0 [get_ports {scan_en scan_mode}]

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "ECO: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# Reroute the nets of every changed cell and its neighbours, and those
# at detailed routing's last violations (T8: one M4 spacing marker at a
# macro pin)
eco_reroute_nets $changed 1.0 1
set stream [open $build/${eco_from}_drc.rpt]
foreach name [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]] {
  set net [$block findNet [string range $name 4 end]]
  if {$net eq "NULL"} {
    set net [$block findNet [string map [list \\ ""] [string range $name 4 end]]]
  }
  if {$net eq "NULL"} {
    error "ECO: net [string range $name 4 end] of ${eco_from}_drc.rpt not found"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "ECO: wire of [$net getName] removed at a routing violation"
  }
}
close $stream
global_route -end_incremental -allow_congestion
eco_route_and_fill $changed $build/${eco_to}_drc.rpt $build/$eco_to.odb
