# wbuf_slice ECO for the slew limit, on the routed database and its
# extraction at the slow corner
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
source flow/common/eco_route.tcl

# Cause (S6): the two nets that sign-off found over the slew limit at SS
# are driven by wire buffers of repair_design, whose routed wires run 50 to
# 100 um further than the estimate. The ECOs' repair_design read the SPEF,
# which it cannot update, and inserted 2 buffers for 11 nets; on placement
# estimates it finds no miss at all. So the nets over the limit on the
# extraction get a chain of buffers by script: their loads are grouped by
# distance, and each group away from the driver gets a buffer at its middle,
# which also drives the next group's buffer.
set stage_in $::env(SLICE_ECO_SLEW_FROM)
read_asap7_liberty slow $macro_masters
read_db $build/$stage_in.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M3-$max_routing_layer
read_spef $build/$stage_in.spef

# Sign-off limits the slew of the scan nets too, which case analysis hides
unset_case_analysis [get_ports {scan_en scan_mode}]

# The nets whose pins are over the limit less a margin, from the report.
# The limit is Liberty's 320 ps on the ASAP7 cells' inputs; the SDC sets
# none, so a tighter one is set here for the report alone (this session
# writes no SDC). The margin covers the difference between the ECO's view
# of the new wires and their extraction.
set max_slew_ps 320.0
set margin_ps 30.0
set report $build/5_eco_slew_before.rpt
set_max_transition [expr {$max_slew_ps - $margin_ps}] [current_design]
report_check_types -max_slew -violators > $report
set nets {}
set stream [open $report]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin |-+$)} $line]} continue
  if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
    error "ECO: unparsed line in $report: $line"
  }
  dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
}
close $stream
puts "ECO: [dict size $nets] nets over the slew limit: [dict keys $nets]"
if {[dict size $nets] == 0} {
  error "ECO: no net over the slew limit on $stage_in; the stage has nothing to do"
}

remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Groups of loads within this Manhattan distance of their first member
set radius 20.0
set count 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "ECO: net $name has [llength $driver] drivers"
  }
  set origin [pin_xy $driver]
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads [list [distance $origin [pin_xy $pin]] $pin [pin_xy $pin]]
  }
  set groups {}
  foreach load [lsort -real -index 0 $loads] {
    lassign $load d pin xy
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      if {[distance [lindex $groups $i 0] $xy] <= $radius} {
        lset groups $i 1 [concat [lindex $groups $i 1] [list $pin]]
        lset groups $i 2 [concat [lindex $groups $i 2] [list $xy]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $xy [list $pin] [list $xy]]
    }
  }
  # The group at the driver stays on it; the others form a chain, each next
  # group the nearest to the last
  set chain {}
  set rest {}
  foreach group $groups {
    lassign $group seed pins xys
    set sx 0.0; set sy 0.0
    foreach xy $xys { set sx [expr {$sx + [lindex $xy 0]}]; set sy [expr {$sy + [lindex $xy 1]}] }
    set middle [list [expr {$sx / [llength $xys]}] [expr {$sy / [llength $xys]}]]
    if {[distance $seed $origin] <= $radius} continue
    lappend rest [list $middle $pins]
  }
  set here $origin
  while {[llength $rest] > 0} {
    set best 0
    for {set i 1} {$i < [llength $rest]} {incr i} {
      if {[distance $here [lindex $rest $i 0]] < [distance $here [lindex $rest $best 0]]} {
        set best $i
      }
    }
    lappend chain [lindex $rest $best]
    set here [lindex $rest $best 0]
    set rest [lreplace $rest $best $best]
  }
  # Insert from the far end, so that each buffer also takes the next one
  set next {}
  foreach group [lreverse $chain] {
    lassign $group middle pins
    incr count
    set load_pins $pins
    if {$next ne ""} {
      lappend load_pins $next
    }
    set made [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net $net -load_pins $load_pins \
      -location $middle -buffer_name slew_buf_$count -net_name slew_net_$count]
    set next [get_pins [get_full_name $made]/A]
    puts [format "ECO: %s at (%.1f, %.1f) um drives %d loads of %s" [get_full_name $made] \
      {*}$middle [llength $load_pins] $name]
  }
}
puts "ECO: $count buffers on [dict size $nets] nets"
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
puts "ECO: [llength $changed] new cells"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

eco_reroute_nets $changed
global_route -end_incremental -allow_congestion
detailed_route -output_drc $build/5_eco_slew_drc.rpt -droute_end_iter 14 -verbose 1

set fillers {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies {VDD VSS}
write_db $build/5_eco_slew.odb
