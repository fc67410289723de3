# Feed points of the slice where the top's M6 straps cross its M5 straps
# DB=build/wbuf/floorplan.odb OUT=sources.toml openroad -no_init -exit scripts/strap_sources.tcl
#
# The top's M6 straps join the slice's M5 power pins by vias at each
# crossing of the same net. The slice's IR check is fed at those points,
# in slice coordinates, and every instance must see the same set. OUT gets
# the [power.sources] table of signoff/wbuf_slice.toml.
read_db $::env(DB)
set block [ord::get_db_block]
set instances {u_slice0 u_slice1 u_slice2 u_slice3}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set tables {}
foreach instance_name $instances {
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "strap_sources: no instance $instance_name"
  }
  if {[$instance getOrient] ne "R0"} {
    error "strap_sources: $instance_name is [$instance getOrient], not R0"
  }
  set origin [$instance getLocation]
  set origin_x [lindex $origin 0]
  set origin_y [lindex $origin 1]
  set master [$instance getMaster]
  set table {}
  foreach net_name {VDD VSS} {
    set straps {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getName] ne $net_name} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "M5"} {
            lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          }
        }
      }
    }
    if {[llength $straps] == 0} {
      error "strap_sources: $net_name of [$master getName] has no M5 pin"
    }
    set points {}
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2 - $origin_y}]
        foreach strap $straps {
          lassign $strap x0 x1 y0 y1
          set x [expr {($x0 + $x1) / 2}]
          if {$y <= $y0 || $y >= $y1} continue
          if {[$box xMin] > $origin_x + $x || [$box xMax] < $origin_x + $x} continue
          lappend points [format {["M5", %.3f, %.3f]} [microns $x] [microns $y]]
        }
      }
    }
    set points [lsort -unique $points]
    if {[llength $points] == 0} {
      error "strap_sources: no M6 strap of $net_name crosses $instance_name"
    }
    dict set table $net_name $points
  }
  puts [format "strap_sources: %s at (%.3f, %.3f), VDD %d points, VSS %d points" $instance_name \
    [microns $origin_x] [microns $origin_y] [llength [dict get $table VDD]] [llength [dict get $table VSS]]]
  lappend tables $table
}

foreach table [lrange $tables 1 end] instance_name [lrange $instances 1 end] {
  if {$table ne [lindex $tables 0]} {
    error "strap_sources: $instance_name sees other feed points than u_slice0"
  }
}

set out [open $::env(OUT) w]
puts $out "\[power.sources\]"
foreach net_name {VDD VSS} {
  puts $out "$net_name = \[[join [dict get [lindex $tables 0] $net_name] {, }]\]"
}
close $out
