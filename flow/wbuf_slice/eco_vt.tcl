# wbuf_slice Vt swaps on the routed ECO database
source flow/wbuf_slice/settings.tcl
source flow/common/libraries.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

read_asap7_liberty slow $macro_masters
read_db $build/5_eco.odb
set ::clock_tree_built 1
read_sdc_checked flow/wbuf_slice/wbuf_slice.sdc
read_spef $build/5_eco.spef

# The flavours share their layouts, so a swap needs no new routing. Each
# round moves the cells on the worst failing path to SLVT, clock gates too,
# which repair_timing leaves alone. On S6 one reset path into the output
# clock gate missed by 1.7 ps after the ECO.
set swapped 0
for {set round 0} {$round < 20 && [sta::worst_slack_cmd max] < 0} {incr round} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set changed 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    if {$cell eq ""} continue
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster]} continue
    if {[get_lib_cells */$faster] eq ""} continue
    replace_cell $cell $faster
    incr changed
  }
  puts [format "ECO: round %d, %d cells to SLVT, worst setup %.1f ps" $round $changed \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  incr swapped $changed
  if {$changed == 0} break
}
puts "ECO: $swapped cells swapped to SLVT"

report_stage_timing $build/5_eco_vt_timing.rpt
write_db $build/5_eco_vt.odb
