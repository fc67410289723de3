# Top floorplan: four slices in a 2x2 grid, the top's logic in a west column
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/checks.tcl
source $::env(TOP_DIR)/flow/common/scan.tcl
read_asap7_liberty slow $macro_masters
read_liberty $::env(SLICE_SLOW_LIB)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design wbuf
read_sdc_checked $::env(TOP_DIR)/flow/wbuf/wbuf.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Block x positions sit on the 0.432 um grid shared by sites and M5 tracks,
# and y positions on the 2.16 um grid shared by rows and M4 tracks, so that
# the slice pins line up with the top's tracks.
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc place_block {name x y orient} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  return $inst
}

# Areas
set slice_master [[$block findInst u_slice0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# The register stages' flops and clock gates stand in the channels and the
# south strip (place.tcl), so the west column is sized without them.
proc stage_cell {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[string match {g_fill\[*} $name] || [string match {g_request\[*} $name]}]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {$master eq $slice_master || [stage_cell $inst]} {
    continue
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan flops
# The synchronizers' first stages stay plain flops.
swap_scan_flops scan_en {*first_stage*}

# West column and die
# The column holds the top's cells and macros from the synthesized netlist
# at 52%. Its north half is narrower by the keep-out and its halo, so its
# area is (2 * width - shift) * slice height.
set shift [snap_up 32 0.432]
set channel_x [snap_up 10 0.432]
set strip [snap_up 6 2.16]
set column_area [expr {($cell_area + $macro_area) / $core_utilization}]
set west_x [snap_up [expr {($column_area / $slice_height + $shift) / 2}] 0.432]
set north_x [expr {$west_x - $shift}]
set east_x [snap_up [expr {$west_x + $slice_width + $channel_x}] 0.432]
set south_y $strip

# The horizontal channel is kept at 10 um or more, because at 9.72 um the
# power grid failed to repair it (PDN-0179). The plan allows at most 12 um.
set north_y [snap_up [expr {$south_y + $slice_height + 10}] 2.16]
if {$north_y - $south_y - $slice_height > 12} {
  error "Floorplan: the horizontal channel would be [expr {$north_y - $south_y - $slice_height}] um, over 12 um"
}
set die_width [expr {$east_x + $slice_width}]
set die_height [expr {$north_y + $slice_height + 0.27}]

# Column record for the floorplan check
set record [open $::env(TOP_BUILD)/west_column.tcl w]
puts $record "set utilization_region {{0 $south_y $west_x [expr {$south_y + $slice_height}]} {0 $north_y $north_x [expr {$north_y + $slice_height}]}}"
close $record
set column_utilization [expr {100 * ($cell_area + $macro_area) / (($west_x + $north_x) * $slice_height)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, column %.2f um south and %.2f um north, die %.2f x %.2f um, column utilization %.1f%%" \
  $cell_area $macro_area $west_x $north_x $die_width $die_height $column_utilization]

# The core stops one row short of the north and south edges, so that the
# outer rails and their vias stay inside the die. The north slices end at
# the core's edge.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0.27 $die_width [expr {$die_height - 0.27}]]
source $platform/openRoad/make_tracks.tcl

# Slices
place_block u_slice0 $west_x $south_y R0
place_block u_slice1 $east_x $south_y R0
place_block u_slice2 $north_x $north_y R0
place_block u_slice3 [expr {$east_x - $shift}] $north_y R0

# Staging buffers
# The SRAM pins are on the west edge of the macro, so the macros are
# mirrored to face the logic in the column. The macro's lowest pin
# (rd_out[0], M4) sits 48 nm above its bottom edge. Stacked without a gap,
# its wire stood one spacing short of the lower macro's M4 obstruction, and
# every routing run left that marker (T8, T9). The gap of 2.16 um is the
# taps' halo on both macros, so it holds no rows.
set staging_gap 2.16
set staging_y $south_y
foreach cell [get_cells -filter "ref_name == fakeram7_64x256" *] {
  set inst [place_block [get_full_name $cell] 0 $staging_y MY]
  set staging_y [expr {$staging_y + [microns [[$inst getMaster] getHeight]] + $staging_gap}]
}
set staging_y [expr {$staging_y - $staging_gap}]

# Pins
# Pins sit two tracks apart, and each zone along an edge is sized from its
# own port count. The fill zone has three tracks for each pin: at two, the
# router left 200 violations at its north end, where the fill inputs turn
# south to their registers (run T5).
proc zone_length {ports {tracks 2}} {
  return [expr {1.1 * [llength $ports] * $tracks * 0.048}]
}

set fill_ports [get_ports {fill_*}]
set fill_low [expr {$staging_y + 1}]
set fill_high [expr {$fill_low + [zone_length $fill_ports 3]}]
set_io_pin_constraint -region left:$fill_low-$fill_high -pin_names $fill_ports

# Directory
set directory [get_full_name [get_cells -filter "ref_name == fakeram7_256x32" *]]
set directory_y [snap_up [expr {$fill_high + 2}] 2.16]
set inst [place_block $directory 0 $directory_y MY]
set directory_top [expr {$directory_y + [microns [[$inst getMaster] getHeight]]}]

set scan_ports [get_ports {scan_*}]
set scan_low [expr {$directory_top + 1}]
set scan_high [expr {$scan_low + [zone_length $scan_ports]}]
set_io_pin_constraint -region left:$scan_low-$scan_high -pin_names $scan_ports

set register_ports [get_ports {reg_* core_rst_n}]
set register_high [expr {1 + [zone_length $register_ports]}]
set_io_pin_constraint -region top:1-$register_high -pin_names $register_ports

set clock_x [expr {$north_x + $slice_width + $channel_x / 2}]
set_io_pin_constraint -region top:[expr {$clock_x - 1}]-[expr {$clock_x + 1}] -pin_names [get_ports core_clk]

set weight_ports [get_ports {wgt*}]
set_io_pin_constraint -region bottom:$north_x-$die_width -pin_names $weight_ports

# Each request channel's pins stand below the request pins of its slice.
# With a register stage between them, the pins had no placed cell to
# follow, and all 56 gathered at x = 225 to 230 um (T12's first placement).
foreach slice {0 1 2 3} {
  set low ""
  set high ""
  foreach iterm [[$block findInst u_slice$slice] getITerms] {
    if {![string match {req_*} [[$iterm getMTerm] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set low [expr {$low eq "" ? $x : min($low, $x)}]
    set high [expr {$high eq "" ? $x : max($high, $x)}]
  }
  set_io_pin_constraint -region bottom:[expr {[microns $low] - 1}]-[expr {[microns $high] + 1}] \
    -pin_names [get_ports req${slice}_*]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Keep-out
# The monitor's 30 x 30 um keep-out with its 2 um halo takes no cells and
# no signal or M1-M7 power routing. Only the M8/M9 mesh crosses it.
set keepout [list [expr {round(($die_width - 32) * $dbu)}] [expr {round(($die_height - 32) * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# Rows and taps
# The tap step cuts the rows around the slices and SRAMs, and the rows that
# reach into the keep-out are shortened here. Rows remain in the west
# column, the channels, the south strip and the notch below the keep-out.
lassign $keepout keepout_x keepout_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  set site [$row getSite]
  set sites [expr {($keepout_x - [$box xMin]) / [$site getWidth]}]
  odb::dbRow_create $block [$row getName] $site [$box xMin] [$box yMin] \
    [$row getOrient] [$row getDirection] $sites [$row getSpacing]
  odb::dbRow_destroy $row
}

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1 \
  -halo_width_y 1.08

# Power grid
# M1/M2 rails and M5 straps wherever the top has rows, and a mesh of M6 to
# M9 straps over the whole die that reaches down to the top's M5 straps and
# to the slices' M5 power pins. Each layer crosses the one below it, so that
# every via stack has pads of the straps' own widths. M6 is dense enough to
# put straps of both nets in every channel. A 1.6 um M8 strap stacked
# straight onto M5 left a 1.6 um tall M6 pad, over M6's width limit.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# The M6 pitch divides the 116.64 um between the slice rows, so that every
# slice is fed at the same points of its M5 straps. The IR analysis draws
# each slice's current from the middle of its M5 pins, so a VSS and VDD pair
# of M6 straps is centred on that line. With the pair 2 um away, the 0.12 um
# pins alone cost 6 mV (run T6).
set slice_pin [lindex [[$slice_master findMTerm VDD] getMPins] 0]
set pin_box [lindex [$slice_pin getGeometry] 0]
set pin_middle [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set m6_offset [expr {fmod($south_y + $pin_middle - 0.192 - 0.27, 4.32)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $m6_offset

# Each slice's 94 mA climbs from that line through M7 to M8 and runs in M9
# to the bumps, so M7 straps are 0.544 um wide and M7 to M9 have a 5.4 um
# pitch. M8 and M9 keep 1.6 um straps, spaced 1.1 um against the rule's
# 1.0 um for wide metal.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the rules want 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# The halo is 0.5 um on the slices' south side, where their M5 signal pins
# are. At 1 um it cut the M5 straps short of the top row's VDD rail in the
# channel and the south strip, under the pin zones (86 um long), and that
# rail dropped 55 mV under the clock tree's buffers (run T6).
define_pdn_grid -name slices -macro -cells wbuf_slice -voltage_domains CORE -halo {1 0.5 1 1}
add_pdn_connect -grid slices -layers {M5 M6}

define_pdn_grid -name srams -macro -cells {fakeram7_64x256 fakeram7_256x32} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Checks
check_macros
check_supplies {VDD VSS}

write_db $::env(TOP_BUILD)/floorplan.odb
