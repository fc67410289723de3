# Feed points of the cluster's bump grid on a level's top supply straps
# LEVEL=wbuf DB=build/wbuf/6_final.odb openroad -no_init -exit scripts/bump_sources.tcl
#
# The bumps of each rail stand on a 50 um grid, VDD at (25 + 50i, 25 + 50j)
# um and VSS offset by 25 um in x. Each bump has a 16 um pad, and a strap of
# its net under the pad is fed at the middle of the part that the pad
# covers. The slice takes the grid from its own origin. The output is the
# [power] sources table of signoff/LEVEL.toml, which is pasted there.
set level $::env(LEVEL)
set layer_name [dict get {wbuf M9 wbuf_slice M5} $level]
read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pad 8.0

puts "\[power.sources\]"
foreach {net_name x_start} {VDD 25.0 VSS 50.0} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "bump_sources: no net $net_name"
  }
  set points {}
  for {set y 25.0} {$y < $height} {set y [expr {$y + 50.0}]} {
    for {set x $x_start} {$x < $width} {set x [expr {$x + 50.0}]} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
          set x0 [expr {max([ord::dbu_to_microns [$box xMin]], $x - $pad)}]
          set x1 [expr {min([ord::dbu_to_microns [$box xMax]], $x + $pad)}]
          set y0 [expr {max([ord::dbu_to_microns [$box yMin]], $y - $pad)}]
          set y1 [expr {min([ord::dbu_to_microns [$box yMax]], $y + $pad)}]
          if {$x0 < $x1 && $y0 < $y1} {
            lappend points [format {["%s", %.3f, %.3f]} $layer_name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "bump_sources: no $layer_name strap of $net_name under any bump"
  }
  puts "$net_name = \[[join [lsort -unique $points] {, }]\]"
  puts "# $net_name fed at [llength [lsort -unique $points]] points"
}
