# Top placement: global placement, scan chains, repair, detailed placement
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/scan.tcl
source $::env(TOP_DIR)/flow/common/image.tcl
read_asap7_liberty slow $macro_masters
read_liberty $::env(SLICE_SLOW_LIB)
read_db $::env(TOP_BUILD)/floorplan.odb
read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# The functional SDC holds scan_en and scan_mode low. The flow leaves them
# free, so that repair buffers their fanout and the shift paths are timed.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Cells
# LVT only. The platform's list keeps out the small-drive cells, and DFFHQx4
# has no scan twin.
set_dont_use [get_lib_cells {*_ASAP7_75t_R *_ASAP7_75t_SL}]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# Global placement
global_placement -timing_driven -density 0.65

# Fill stages of the east slices
# Global placement leaves a stage anywhere along the 377 um from the
# ingress to its slice. Each output flop is moved into the vertical channel
# beside the slice, with its spare entry to the west of it, so that the
# slice's fill inputs start at a register a few um away. The flops keep the
# order of their pins but are spread over the channel's height, not only
# beside the 25 um of fill pins. Packed beside the pins, the stage filled
# its channel to 75% and global routing of T12's first placement overflowed
# by 19,730, nearly all of it in and beside the two channels, where the
# stage's own nets spilled onto the slices' M6 and M7. The NE channel keeps
# its north 12 um clear for the core_clk pin and the tree's root.
proc driving_flop {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        lappend inputs $other
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
}

set block [ord::get_db_block]
set stage_cells {}
foreach {slice north_margin} {1 4.0 3 12.0} {
  set inst [$block findInst u_slice$slice]
  set box [$inst getBBox]
  set spare_x [expr {[$box xMin] - [ord::microns_to_dbu 9.0]}]
  set head_x [expr {[$box xMin] - [ord::microns_to_dbu 5.0]}]
  set low [expr {[$box yMin] + [ord::microns_to_dbu 4.0]}]
  set high [expr {[$box yMax] - [ord::microns_to_dbu $north_margin]}]
  set heads {}
  foreach iterm [$inst getITerms] {
    if {![string match {fill_*} [[$iterm getMTerm] getName]] || ![$iterm isInputSignal]} continue
    set flop [driving_flop $iterm]
    if {$flop eq "" || ![string match "g_fill\\\[$slice\\\]*" [string map {\\ ""} [$flop getName]]]} {
      error "Placement: u_slice$slice/[[$iterm getMTerm] getName] is not driven by its fill stage"
    }
    lassign [$iterm getAvgXY] found x y
    lappend heads [list $y $flop]
  }

  set step [expr {double($high - $low) / [llength $heads]}]
  set index 0
  set moved 0
  foreach head [lsort -integer -index 0 $heads] {
    set flop [lindex $head 1]
    set y [expr {round($low + ($index + 0.5) * $step)}]
    $flop setLocation $head_x $y
    dict set stage_cells $flop 1
    incr moved
    set spare [$block findInst [string map {out_data spare_data} [$flop getName]]]
    if {$spare ne "NULL" && $spare ne $flop} {
      $spare setLocation $spare_x $y
      dict set stage_cells $spare 1
      incr moved
    }
    incr index
  }

  # The clock gates stand in the middle of the stage
  set middle [expr {($low + $high) / 2}]
  foreach gate {u_head_gate u_spare_gate} {
    set icg [$block findInst "g_fill\\\[$slice\\\].g_stage.u_stage.$gate.u_icg"]
    if {$icg eq "NULL"} {
      set icg [$block findInst "g_fill\[$slice\].g_stage.u_stage.$gate.u_icg"]
    }
    if {$icg eq "NULL"} {
      error "Placement: clock gate $gate of the fill stage of u_slice$slice not found"
    }
    $icg setLocation [expr {$spare_x + [ord::microns_to_dbu 2.0]}] $middle
    dict set stage_cells $icg 1
  }
  puts [format "Placement: %d flops of the fill stage of u_slice%d spread from y %.1f to %.1f um" \
    $moved $slice [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
}

# Logic that feeds only the moved flops follows them
# In T10 the input multiplexers and their select buffers stayed where
# global placement had put the stage, 80 um away in the horizontal channel,
# and each bit ran there and back. Every cell whose loads all lie in the
# stage or on the slice's fill pins now moves to the mean of its loads, and
# joins the stage, until no more cells qualify. Flops stop the search, and
# so do the repeaters that global placement's repair put on the long wires
# from the ingress. Such a repeater has a single load, and leads back
# through single-input cells to a flop outside the stage, or to a port.
proc ingress_repeater {inst stage_cells} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $stage_cells $driver]} {
      return 0
    }
    if {[[$driver getMaster] isSequential]} {
      return 1
    }
    set inst $driver
  }
  return 0
}

for {set round 1} {$round <= 8} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $stage_cells $inst] || [$master isBlock] || [$master isSequential] || [$inst isFixed]} continue
    set outside 0
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        set outside 1
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[dict exists $stage_cells $load_inst]} {
          lassign [$load_inst getLocation] x y
        } elseif {[$load_inst getName] in {u_slice1 u_slice3} && [string match {fill_*} [[$load getMTerm] getName]]} {
          lassign [$load getAvgXY] found x y
        } else {
          set outside 1
          break
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$outside || $count == 0 || ($count == 1 && [ingress_repeater $inst $stage_cells])} continue
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    dict set stage_cells $inst 1
    incr joined
  }
  puts "Placement: $joined cells joined the fill stages in round $round"
  if {$joined == 0} break
}

# Scan chains
# One chain on reg_clk and two on core_clk, stitched by location.
stitch_scan_chains $scan_chains $::env(TOP_BUILD)/scan_chains.txt
check_constrained

# Port buffers
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

# Channel repeaters
# The north slices' south pins are 120 um from the south pins of the top.
# A buffer beside each of their pins, in the horizontal channel, keeps the
# slice's own load near the 10 fF of its budget and gives its inputs a
# sharp edge.
set block [ord::get_db_block]
foreach name {u_slice2 u_slice3} {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {req_*} $pin] && ![string match {wgt_*} $pin]} continue
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 4}]]
    set net [get_nets [[$iterm getNet] getName]]
    set repeater [string map {[ _ ] {}} ${name}_${pin}_repeater]
    # The buffer and net names are given, because insert_buffer crashes
    # while making up its own name here.
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location $location \
        -buffer_name $repeater -net_name ${repeater}_net
    } else {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $name/$pin] \
        -location $location -buffer_name $repeater -net_name ${repeater}_net
    }
  }
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Detailed placement
detailed_placement
check_placement

# Timing
# The report is the functional mode's, so scan_en and scan_mode are held
# low again.
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  > $::env(TOP_BUILD)/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(TOP_BUILD)/place_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(TOP_BUILD)/placed.odb

# Slice ports in each context
source $::env(TOP_DIR)/flow/wbuf/slice_ports.tcl

# Layout picture
write_layout_image $::env(TOP_BUILD)/placed.png [concat $macro_masters $::env(SLICE_LEF)]
