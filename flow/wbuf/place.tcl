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
