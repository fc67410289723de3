# Buffer chains for nets over the slew limit on an extraction

# Nets with an input pin over max_slew_ps less margin_ps. The ASAP7 cells'
# limit is Liberty's 320 ps and the SDCs set none, so a tighter one is set
# for the report alone; a session that calls this writes no SDC. The margin
# covers the difference between the ECO's view of the new wires and their
# extraction.
proc slew_nets {max_slew_ps margin_ps report} {
  set_max_transition [expr {$max_slew_ps - $margin_ps}] [current_design]
  report_check_types -max_slew -violators > $report
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*$} $line] || [regexp {^(max slew|Pin |-+$)} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> name limit slew slack]} {
      error "ECO: unparsed line in $report: $line"
    }
    dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  }
  close $stream
  puts "ECO: [dict size $nets] nets over the slew limit: [dict keys $nets]"
  return [dict keys $nets]
}

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Each net's loads are grouped within radius um of a group's first member,
# and each group away from the driver gets a buffer at its middle, which
# also drives the next group's buffer, from the driver to the farthest.
proc chain_slew_nets {nets radius buffer_cell} {
  set count 0
  foreach name $nets {
    set net [get_nets $name]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "ECO: net $name has [llength $driver] drivers"
    }
    set origin [pin_xy $driver]
    # A buffer that drives many loads near itself is sized up first (S8: a
    # BUFx10 before 108 loads read 0.328 ns at FF)
    set driver_cell [get_cells -of_objects $driver]
    set near_count 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {[distance $origin [pin_xy $pin]] <= $radius} {
        incr near_count
      }
    }
    set driver_master [get_property $driver_cell ref_name]
    if {$near_count > 40 && [regexp {^BUFx([0-9]+)f?_ASAP7_75t_(.*)$} $driver_master -> drive flavour] && $drive < 16} {
      replace_cell $driver_cell BUFx16f_ASAP7_75t_$flavour
      puts "ECO: [get_full_name $driver_cell] sized from $driver_master to BUFx16f_ASAP7_75t_$flavour for $near_count near loads"
    }
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      lappend loads [list [distance $origin [pin_xy $pin]] $pin [pin_xy $pin]]
    }
    set groups {}
    foreach load [lsort -real -index 0 $loads] {
      lassign $load d pin xy
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        if {[distance [lindex $groups $i 0] $xy] <= $radius} {
          lset groups $i 1 [concat [lindex $groups $i 1] [list $pin]]
          lset groups $i 2 [concat [lindex $groups $i 2] [list $xy]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $xy [list $pin] [list $xy]]
      }
    }
    # The group at the driver stays on it; the others form a chain, each next
    # group the nearest to the last
    set chain {}
    set rest {}
    set near {}
    foreach group $groups {
      lassign $group seed pins xys
      set sx 0.0; set sy 0.0
      foreach xy $xys { set sx [expr {$sx + [lindex $xy 0]}]; set sy [expr {$sy + [lindex $xy 1]}] }
      set middle [list [expr {$sx / [llength $xys]}] [expr {$sy / [llength $xys]}]]
      if {[distance $seed $origin] <= $radius} {
        lappend near {*}$pins
        continue
      }
      lappend rest [list $middle $pins]
    }
    set here $origin
    while {[llength $rest] > 0} {
      set best 0
      for {set i 1} {$i < [llength $rest]} {incr i} {
        if {[distance $here [lindex $rest $i 0]] < [distance $here [lindex $rest $best 0]]} {
          set best $i
        }
      }
      lappend chain [lindex $rest $best]
      set here [lindex $rest $best 0]
      set rest [lreplace $rest $best $best]
    }
    # Insert from the far end, so that each buffer also takes the next one.
    # A hop longer than two radii gets repeaters along it, since a buffer at
    # a lone far load leaves the long wire on the buffer's own input (S8:
    # 0.350 ns at slew_buf_65486/A).
    set points [list $origin]
    foreach group $chain {
      lappend points [lindex $group 0]
    }
    set next {}
    for {set i [llength $chain]} {$i >= 1} {incr i -1} {
      lassign [lindex $chain $i-1] middle pins
      incr count
      set load_pins $pins
      if {$next ne ""} {
        lappend load_pins $next
      }
      set made [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $load_pins \
        -location $middle -buffer_name slew_buf_$count -net_name slew_net_$count]
      set next [get_pins [get_full_name $made]/A]
      puts [format "ECO: %s at (%.1f, %.1f) um drives %d loads of %s" [get_full_name $made] \
        {*}$middle [llength $load_pins] $name]
      set from [lindex $points $i-1]
      set hops [expr {int(ceil([distance $from $middle] / (2.0 * $radius)))}]
      for {set k [expr {$hops - 1}]} {$k >= 1} {incr k -1} {
        set fraction [expr {double($k) / $hops}]
        set location [list [expr {[lindex $from 0] + ([lindex $middle 0] - [lindex $from 0]) * $fraction}] \
          [expr {[lindex $from 1] + ([lindex $middle 1] - [lindex $from 1]) * $fraction}]]
        incr count
        set made [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [list $next] \
          -location $location -buffer_name slew_buf_$count -net_name slew_net_$count]
        set next [get_pins [get_full_name $made]/A]
        puts [format "ECO: %s at (%.1f, %.1f) um repeats %s" [get_full_name $made] {*}$location $name]
      }
    }
    # A buffer at the driver takes the chain and a few near loads, since the
    # ECO sees the new wire into the first buffer only by its estimate (S8:
    # a weak driver read 0.350 ns there at sign-off). A driver with many
    # near loads keeps them (S8: a buffer before 108 loads read 0.410 ns).
    if {$next ne "" && [llength $near] <= 4} {
      incr count
      set made [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins [concat $near [list $next]] \
        -location $origin -buffer_name slew_buf_$count -net_name slew_net_$count]
      puts [format "ECO: %s at the driver of %s drives %d loads" [get_full_name $made] $name [expr {[llength $near] + 1}]]
    }
  }
  puts "ECO: $count buffers on [llength $nets] nets"
  return $count
}

# A net whose loads all stand near its driver keeps its wire, and sizing
# the driver does little where the wire's resistance sets the slew (T11:
# 96 loads in 12 x 18 um read 0.335 ns at FF behind a BUFx16f, and 0.329 ns
# behind a BUFx24). Such a net's loads are cut into four strips along its
# longer side, each behind a buffer of its own at its middle, all driven
# by the original driver. A chain of buffers at 6 um served the slew but
# put nine buffers in series on a path into u_ingress (-4.7 ps).
proc split_near_loads {name parts buffer_cell} {
  set net [get_nets $name]
  set loads {}
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set xy [pin_xy $pin]
    lappend loads [list $pin {*}$xy]
    lappend xs [lindex $xy 0]
    lappend ys [lindex $xy 1]
  }
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $index $loads]
  set size [expr {int(ceil([llength $loads] / double($parts)))}]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
    if {![llength $group]} continue
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $group {
      lassign $load pin x y
      lappend pins $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
      -location [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]] \
      -buffer_name split_buf_$part -net_name split_net_$part
    puts "ECO: split_buf_$part drives [llength $pins] loads of $name"
  }
}
