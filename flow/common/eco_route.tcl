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

# Detailed routing of an ECO, with fill, in a child process. It can stop
# with DRT-1231 (a pin without access point) on an untouched cell beside
# the changed ones (S5, T8, and S8 at u_output.wgt_data[11]/SE), and a
# second detailed_route in the same session then starts from the first
# one's broken state (S8: 8,180 violations through fifteen passes). So
# this session writes the unrouted database, and a child routes, fills and
# writes the result. When the child stops on DRT-1231, the named pin's cell
# and its neighbourhood are rerouted globally here, and the child runs
# again. At a second stop every signal wire goes and the child routes the
# whole block from its guides, since T15's first round stopped three times
# on scan flops whose neighbourhood had not changed, each time in another
# place.
proc eco_route_and_fill {changed report output} {
  set block [ord::get_db_block]
  set attempt 0
  while {1} {
    set unrouted [file rootname $output]_unrouted.odb
    set log [file rootname $output]_droute$attempt.log
    write_db $unrouted
    set ::env(ECO_DB_IN) $unrouted
    set ::env(ECO_DB_OUT) $output
    set ::env(ECO_DRC) $report
    set command "set -o pipefail; openroad -no_init -no_splash -exit -threads [ord::thread_count] $::eco_droute_script 2>&1 | tee $log"
    if {![catch {exec bash -c $command >@ stdout 2>@ stderr}]} {
      return
    }
    set stream [open $log]
    set text [read $stream]
    close $stream
    if {![string match {*DRT-1231*} $text] || [incr attempt] > 2} {
      error "ECO: detailed routing in the child failed, see $log"
    }
    if {$attempt == 2} {
      set count 0
      foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
      }
      puts "ECO: detailed routing stopped on a pin without access point again, so the wires of all $count routed nets are removed"
      continue
    }
    set blocked {}
    foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list \\ ""] $name]]
      }
      if {$inst ne "NULL"} {
        lappend blocked $inst
      }
    }
    puts "ECO: detailed routing stopped on a pin without access point ([llength $blocked] cells named), attempt $attempt"
    global_route -start_incremental -allow_congestion
    eco_reroute_nets [concat $changed $blocked] [expr {4.0 * $attempt}] [expr {2 * $attempt}]
    global_route -end_incremental -allow_congestion
  }
}
set eco_droute_script [file normalize [file join [file dirname [info script]] eco_droute.tcl]]
