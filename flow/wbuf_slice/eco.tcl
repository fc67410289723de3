# wbuf_slice ECO on the routed database: timing repair on extracted parasitics
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco_route.tcl

read_asap7_corners $macro_masters
read_db $build/5_route.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer

# Extracted parasitics, from a session of their own
read_spef -corner slow $build/5_eco_before.spef
read_spef -corner fast $build/5_eco_before.spef
report_stage_timing $build/5_eco_before_timing.rpt

# Repair
# Cells that the repair leaves alone stay where they are, so that only new
# and resized cells move in the legalization.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
# Sign-off limits the slew of scan_en too, which case analysis would hide
# from repair_design. The S6 sign-off found 155 pins over at SS, mostly
# fill data inputs that fan out to both halves of the entries.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# The margins cover the difference to sign-off, which times one corner a
# session: on S6 the ECO saw no hold miss where sign-off found four inputs
# short by 3.4 ps at the fast corner.
repair_timing -setup -setup_margin 5
# At the default limit the hold repair added 2,050 buffers to this congested
# layout, and its routing did not converge (run S5). One buffer for every
# hundred cells mends the worst paths, and the repair then stops with
# RSZ-0060, which keeps the buffers that it has placed.
unset_case_analysis [get_ports {scan_en scan_mode}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -max_buffer_percent 1} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "ECO: hold repair stopped at its buffer limit"
}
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

# Reroute the nets of every changed cell and its neighbours
eco_reroute_nets $changed
global_route -end_incremental -allow_congestion
# Up to fifteen passes. The S6 ECO rerouted 1,206 nets and started from
# 11,390 violations, which five passes did not clear.
eco_route_and_fill $changed $build/5_eco_drc.rpt $build/5_eco.odb
