# Stage reports

# Setup and hold at the loaded corner, with the worst paths
proc report_stage_timing {path} {
  set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  set report [open $path w]
  puts $report $summary
  close $report
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $path
  puts "Timing: $summary"
}

# Cell count by flavour and the placed utilization
proc report_cells {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {L 0 R 0 SL 0}
  set logic 0
  set buffers 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    set area [expr {$area + $size}]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] || [string match {TAPCELL*} $name]} continue
    dict incr counts $flavour
    if {[regexp {^(BUF|INV|TIE|HB)} $name]} {
      incr buffers
    } else {
      incr logic
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report [open $path w]
  puts $report "cells $total (logic $logic, buffers, inverters and ties $buffers)"
  dict for {flavour count} $counts {
    puts $report [format "  %-3s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
  }
  puts $report [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2, utilization %.1f%%" \
    $area $macro_area $core_area [expr {100 * ($area + $macro_area) / $core_area}]]
  close $report
  puts [format "Cells: %d, SLVT %.1f%%, utilization %.1f%%" $total \
    [expr {100.0 * [dict get $counts SL] / $total}] [expr {100 * ($area + $macro_area) / $core_area}]]
}
