# Nets that an ECO reroutes: those of every new or resized cell and of the
# cells beside it in its row and the rows above and below. With only the
# changed cells' nets, detailed routing stopped with DRT-1231 on an
# untouched flop beside a new hold buffer (run S5).
proc eco_reroute_nets {changed {margin_um 0.5} {row_span 1}} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $margin_um]
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set touched {}
  foreach inst $changed {
    dict set touched $inst 1
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set ys {}
    for {set row -$row_span} {$row <= $row_span} {incr row} {
      lappend ys [expr {[$box yMin] + $row * $height}]
    }
    foreach y $ys {
      if {![dict exists $rows $y]} continue
      foreach other [dict get $rows $y] {
        set near [$other getBBox]
        if {[$near xMax] + $margin >= [$box xMin] && [$near xMin] - $margin <= [$box xMax]} {
          dict set touched $other 1
        }
      }
    }
  }
  set nets {}
  foreach inst [dict keys $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: wires of [dict size $nets] nets removed, around [llength $changed] changed and [expr {[dict size $touched] - [llength $changed]}] neighbouring cells"
}

# Detailed routing of an ECO. It can stop with DRT-1231 (a pin without
# access point) on an untouched cell beside the changed ones (S5, T8, and
# S8 at u_output.wgt_data[11]/SE). The router's error carries only the
# message number, so its log is captured to find the pin. The pin's cell
# and a wider neighbourhood are then rerouted globally and routed again,
# up to twice. A third stop removes every signal wire and routes again
# along the kept guides.
proc eco_detailed_route {changed report} {
  set block [ord::get_db_block]
  set attempt 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter 14 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *DRT-1231* "$message $log"]} {
      error $message
    }
    incr attempt
    set blocked {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      set pin [string map [list \\ ""] $pin]
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL"} {
        lappend blocked $inst
      }
    }
    puts "ECO: detailed routing stopped on a pin without access point ([llength $blocked] cells named), attempt $attempt"
    global_route -start_incremental -allow_congestion
    if {$attempt <= 2} {
      eco_reroute_nets [concat $changed $blocked] [expr {4.0 * $attempt}] [expr {2 * $attempt}]
    } elseif {$attempt == 3} {
      set removed 0
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr removed
        }
      }
      puts "ECO: wires of all $removed signal nets removed"
    } else {
      error "ECO: detailed routing stopped with DRT-1231 four times"
    }
    global_route -end_incremental -allow_congestion
  }
}
