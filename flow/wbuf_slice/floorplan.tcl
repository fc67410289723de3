# wbuf_slice floorplan
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
source flow/common/floorplan.tcl

read_asap7_liberty slow $macro_masters
read_db $synth_db
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell and macro area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# Data macros by name, so that the two halves of a bank sit side by side
set data_macros [instances_of fakeram_256x64]
if {[llength $data_macros] != 8} {
  error "Floorplan: expected 8 fakeram_256x64, found [llength $data_macros]"
}
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]

# Outline
# The width is the row of four macro pairs with their pin channels, and the
# height follows from the utilization. Each channel takes the pins of two
# macros and their hold buffers.
set channel_width 12.0
set site_width 0.054
set rail_pitch 0.54
set core_width [expr {ceil((8 * $data_width + 4 * $channel_width) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $rail_pitch) * $rail_pitch}]
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
puts [format "Floorplan: starting utilization %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
set core_left $margin
set core_top [expr {$margin + $core_height}]

# Data macros
# A row along the north edge in four mirrored pairs. The west macro of each
# pair is flipped, so that both face the pair's pin channel. place_macro puts
# the M4 pins on track, which can move a macro by half a track pitch, so the
# row is rounded down to whole pitches to stay inside the core.
set track_pitch 0.048
set data_bottom [expr {floor(($core_top - $data_height) / $track_pitch) * $track_pitch}]
set bank_order {0 2 1 3}
for {set index 0} {$index < 8} {incr index} {
  set pair [lsearch $bank_order [expr {$index / 2}]]
  set x [expr {$core_left + $pair * (2 * $data_width + $channel_width)}]
  if {$index % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $data_width + $channel_width}]
    set orientation R0
  }
  place_macro -macro_name [[lindex $data_macros $index] getName] \
    -location [list $x $data_bottom] -orientation $orientation
}

# Pin channels
# The placer filled the two inner channels with read and fill logic, and
# global routing of S4 then sent bank read data sideways over the macros
# (1,080 of its 1,888 overflow had no capacity at all). Soft blockages keep
# the global placer out and still let the hold buffers of the macro pins in.
for {set pair 0} {$pair < 4} {incr pair} {
  set x0 [expr {$core_left + $pair * (2 * $data_width + $channel_width) + $data_width}]
  set x1 [expr {$x0 + $channel_width}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($data_bottom * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_top * $dbu)}]]
  $blockage setSoft
}

# Tables
# In the south-east corner, facing west towards the lookup logic, with the
# block table above the row-offset table. In the middle of the south half
# the row-offset table was a 47 um wall between the fill strip and the
# rest: the fill data and the west pair's read data had to pass it in the
# 6 um gaps above and below, and global routing overflowed by 53,000 on
# M2 and M4.
set table_gap 2.0
set row_table [lindex [instances_of fakeram7_64x256] 0]
set block_table [lindex [instances_of fakeram7_64x28] 0]
set row_width [expr {double([[$row_table getMaster] getWidth]) / $dbu}]
set row_height [expr {double([[$row_table getMaster] getHeight]) / $dbu}]
set block_width [expr {double([[$block_table getMaster] getWidth]) / $dbu}]
set block_height [expr {double([[$block_table getMaster] getHeight]) / $dbu}]
set core_right [expr {$margin + $core_width}]
set row_x [expr {(floor(($core_right - $row_width) / $track_pitch) - 1) * $track_pitch}]
set block_x [expr {(floor(($core_right - $block_width) / $track_pitch) - 1) * $track_pitch}]
set row_y [expr {ceil($margin / $track_pitch) * $track_pitch}]
set block_y [expr {ceil(($row_y + $row_height + $table_gap) / $track_pitch) * $track_pitch}]
if {$block_y + $block_height > $data_bottom - $table_gap} {
  error "Floorplan: a core of [format %.2f $core_height] um is too short for the tables below the data macros"
}
place_macro -macro_name [$row_table getName] -location [list $row_x $row_y] -orientation R0
place_macro -macro_name [$block_table getName] -location [list $block_x $block_y] -orientation R0
check_macros

# Pins
# West edge on M4 below the first data macro at a two-track pitch, south
# edge on M5 at an eight-track pitch, each group in port order. With the
# south pins packed into 29 um in the middle, the output logic gathered
# there, and global routing at placement overflowed by 1,130 on M2 and M4;
# spread over 110 um it overflowed by 309 (run S4).
set west_ports [ports_matching {fill_valid fill_ready fill_first fill_last fill_bad fill_data[*]
  free_valid free_beats[*] error core_clk core_rst_n scan_en scan_mode scan_in[*] scan_out[*]}]
set south_ports [ports_matching {req_valid req_ready req_op[*] req_slot[*] req_row[*]
  wgt_valid wgt_error wgt_blocks[*] wgt_data[*]}]
set west_span [expr {2 * 0.048 * [llength $west_ports]}]
set west_start [expr {$margin + ($data_bottom - $margin - $west_span) / 2}]
place_edge_pins $west_ports west M4 $west_start 2
set south_span [expr {8 * 0.048 * [llength $south_ports]}]
place_edge_pins $south_ports south M5 [expr {($die_width - $south_span) / 2}] 8

# Scan flops
# The slice has no synchronizer, so every flop is swapped.
swap_scan_flops scan_en {*first_stage*}

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

# Power grid
# M1 and M2 rails, M5 straps over everything, which are the block's pins and
# reach the macros' M4 supply pins.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
pdngen
check_supplies {VDD VSS}

write_db $build/2_floorplan.odb
