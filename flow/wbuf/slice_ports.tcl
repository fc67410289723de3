# Wires and delays between the slice ports and the top, in each of the four contexts

proc pin_center {term} {
  if {[string match "*dbBTerm*" $term]} {
    set box [[lindex [$term getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [lrange [$term getAvgXY] 1 2]
}

proc hop_length {from to} {
  lassign [pin_center $from] x1 y1
  lassign [pin_center $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Follow a slice pin through buffers to the top port or register at the
# other end, and sum the Manhattan length of the hops in microns.
proc trace_wire {iterm} {
  set length 0
  set here $iterm
  while {1} {
    set net [$here getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [ord::dbu_to_microns [expr {$length + [hop_length $here [lindex $bterms 0]]}]]
    }
    set next ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] != [$here isOutputSignal]} {
        set next $other
        break
      }
    }
    set length [expr {$length + [hop_length $here $next]}]
    set inst [$next getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] > 4} {
      return [ord::dbu_to_microns $length]
    }
    foreach term [$inst getITerms] {
      if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term getNet] ne "NULL" && [$term isOutputSignal] != [$next isOutputSignal]} {
        set here $term
      }
    }
  }
}

# Arrival at the slice pin and at the end of the worst path through a group
proc worst_path {pins} {
  set file $::env(TOP_BUILD)/slice_path.rpt
  report_checks -through $pins -path_delay max -fields {} > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  regexp {(-?[\d.]+)\s+[v^]\s+u_slice\d/((?!core_clk)\S+)} $text -> pin_time pin
  regexp {(-?[\d.]+)\s+data arrival time} $text -> end_time
  regexp {(-?[\d.]+)\s+slack} $text -> slack
  regexp {Endpoint: (\S+)} $text -> endpoint
  regexp {Startpoint: (\S+)} $text -> startpoint
  return [list $pin $pin_time $end_time $slack $startpoint $endpoint]
}

set block [ord::get_db_block]
estimate_parasitics -placement
set groups {
  request {req_valid req_op* req_slot* req_row*}
  weight {req_ready wgt_*}
  fill {fill_valid fill_first fill_last fill_bad fill_data*}
  status {fill_ready free_* error}
  reset {core_rst_n}
}
set report [open $::env(TOP_BUILD)/slice_ports.rpt w]
puts $report "slice group pins wire_min wire_mean wire_max worst_pin pin_arrival end_arrival slack start end"
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $name]
  dict for {group patterns} $groups {
    set lengths {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      foreach pattern $patterns {
        if {[string match $pattern $pin]} {
          lappend lengths [trace_wire $iterm]
          break
        }
      }
    }
    set lengths [lsort -real $lengths]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]
    set pins [get_pins [lmap pattern $patterns {string cat $name / $pattern}]]
    puts $report [format "%s %s %d %.1f %.1f %.1f %s" $name $group [llength $lengths] \
      [lindex $lengths 0] $mean [lindex $lengths end] [worst_path $pins]]
  }
}
close $report
