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
