# Floorplan helpers by query

# Instances of one master, sorted by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Port names matching each pattern in turn, bits in index order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports $pattern] {
      lappend group [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins along one die edge from start (um), one every step tracks of layer
proc place_edge_pins {names edge layer start step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set size {0.192 0.024}
  } else {
    set tracks [$grid getGridX]
    set size {0.024 0.192}
  }
  set index 0
  while {[lindex $tracks $index] < round($start * $dbu)} {
    incr index
  }

  foreach name $names {
    if {$index >= [llength $tracks]} {
      error "Pins: $edge edge is full at $name"
    }
    set along [expr {double([lindex $tracks $index]) / $dbu}]
    switch $edge {
      west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
      south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
      north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index $step
  }
}
