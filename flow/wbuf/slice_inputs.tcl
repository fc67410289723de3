# Top: repeaters on long nets into the slices' inputs
#
# The top times each slice by its view, whose setup and hold checks at an
# input are scalars, taken at an ideal slew: the views are written from the
# slice's SDC without its driving cells (flow/wbuf_slice/abstract.tcl). A
# pin that is reached at a slow slew takes longer inside the slice than its
# view says, and neither the top's stages nor its sign-off see that; flat
# timing does. On T23, u_slice1/core_rst_n was reached at 226.6 ps of slew
# at SS, behind 74.6 ps of wire from a BUFx16f 178 um away; the view read
# +43.1 ps of setup there, flat timing +9.2 ps, and the pin missed its
# 444 ps reset budget by 2.4 ps (runs/s13_t23_clean_budgets.rst). 184
# slice inputs were over 100 ps of slew there, fill_data bits up to 268.5
# ps, most of them behind a driver within 40 um of the pin.
#
# Each slice input over max_slew_ps, whose driver stands more than
# min_distance_um away, gets a repeater halfway along the driver's path to
# it. The repeater drives the pin and every other load of the net that
# stands nearer to it than to the driver, so that the driver's wire ends at
# the repeater. Half the wire has a quarter of its delay, so the pin is
# reached at a slew nearer to the view's, and where the wire's delay is
# large, earlier. The repeater stands on one of the two L shapes from the
# driver to the pin, at the point nearest halfway that lies outside every
# macro and slice. Nets into the clock pins and nets of the clock tree are
# left alone.

proc slice_input_blocks {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return $boxes
}

proc slice_input_covered {xy boxes halo} {
  lassign $xy x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
      return 1
    }
  }
  return 0
}

# The point at distance d along an L from a to b: first along x, or first
# along y
proc slice_input_along {a b x_first d} {
  lassign $a ax ay
  lassign $b bx by
  if {$x_first} {
    set leg [expr {abs($bx - $ax)}]
    if {$d <= $leg} {
      return [list [expr {$ax + ($bx > $ax ? $d : -$d)}] $ay]
    }
    set rest [expr {$d - $leg}]
    return [list $bx [expr {$ay + ($by > $ay ? $rest : -$rest)}]]
  }
  set leg [expr {abs($by - $ay)}]
  if {$d <= $leg} {
    return [list $ax [expr {$ay + ($by > $ay ? $d : -$d)}]]
  }
  set rest [expr {$d - $leg}]
  return [list [expr {$ax + ($bx > $ax ? $rest : -$rest)}] $by]
}

# The point nearest halfway along either L from a to b that stands outside
# every macro and slice, in steps of 1 um; empty where there is none
proc slice_input_halfway {a b boxes} {
  set length [distance $a $b]
  set half [expr {$length / 2.0}]
  for {set step 0} {$step <= $half} {incr step} {
    foreach d [list [expr {$half - $step}] [expr {$half + $step}]] {
      foreach x_first {1 0} {
        set xy [slice_input_along $a $b $x_first $d]
        if {![slice_input_covered $xy $boxes 1.0]} {
          return $xy
        }
      }
    }
  }
  return {}
}

# Returns the slice input pins over max_slew_ps as rows of pin, slew in
# ps, driver, distance in um and the repeater's location (empty where the
# driver stands within min_distance_um)
proc slice_input_plan {instances max_slew_ps min_distance_um} {
  set boxes [slice_input_blocks]
  set rows {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "input"} continue
      set net [get_nets -of_objects $pin]
      if {$net eq ""} continue
      if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $max_slew_ps} continue
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        error "Slice inputs: [get_full_name $pin] has [llength $driver] drivers"
      }
      set from [pin_xy $driver]
      set to [pin_xy $pin]
      set far [distance $from $to]
      set location {}
      if {$far > $min_distance_um} {
        set location [slice_input_halfway $from $to $boxes]
        if {![llength $location]} {
          set location $to
        }
      }
      lappend rows [list $pin $slew $driver $far $location]
    }
  }
  return $rows
}

proc slice_input_repeaters {instances max_slew_ps min_distance_um buffer_cell} {
  set count 0
  foreach row [slice_input_plan $instances $max_slew_ps $min_distance_um] {
    lassign $row pin slew driver far location
    set name [get_full_name $pin]
    if {![llength $location]} {
      puts [format "Slice inputs: %s at %.1f ps, driver %s only %.1f um away, left" \
        $name $slew [get_full_name $driver] $far]
      continue
    }
    # The repeater takes every load that stands nearer to it than to the
    # driver, so that the driver's wire ends at the repeater. The net can
    # have lost loads to an earlier repeater on it.
    set net [get_nets -of_objects $pin]
    set from [pin_xy $driver]
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set xy [pin_xy $load]
      if {[distance $xy $location] < [distance $xy $from]} {
        lappend loads $load
      }
    }
    set made [insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads \
      -location $location -buffer_name slice_in_buf -net_name slice_in_net]
    puts [format "Slice inputs: %s at %.1f ps, %.1f um from %s: %s at {%.1f %.1f} for %d loads" \
      $name $slew $far [get_full_name $driver] [get_full_name $made] {*}$location [llength $loads]]
    incr count
  }
  puts "Slice inputs: $count repeaters"
  return $count
}
