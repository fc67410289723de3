# Derates carried into the Liberty views from write_timing_model
#
# write_timing_model ignores set_timing_derate. Its clock-to-output arcs are
# delays, which the parent derates like those of any cell, but the setup and
# hold constraints at the inputs are checks, which a cell derate leaves
# alone. So we raise each input constraint by what the derates take from
# the worst path behind that port and edge in this session, that is the
# port's slack without derates less its slack with them.
#
# The view keeps one clock-to-output arc per port, from the longest path,
# and a second timing group between the same pins is ignored by OpenSTA.
# The shortest paths therefore go into a min view of their own, which the
# parent reads with read_liberty -min (set_min_library elsewhere).
#
# Note that make check-abstract compares the views with the same full-level
# timing that these corrections come from. It shows that they reach the
# views and the parent's analysis intact, not that the derates are right.

proc view_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Worst path from an input port for one edge, without its input delay. Once
# the tree is built, the SDC counts that delay from a register pin inside
# the level, whose clock arrival moves with the derates, so the start
# arrival is taken out.
proc input_margin {port edge delay} {
  set worst ""
  foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1] {
    set start [view_ps [[[$end path] start_path] arrival]]
    set slack [view_ps [$end slack]]
    set margin [expr {$delay eq "max" ? $slack + $start : $slack - $start}]
    if {$worst eq "" || $margin < $worst} {
      set worst $margin
    }
  }
  return $worst
}

proc input_margins {ports} {
  set margins {}
  foreach port $ports {
    foreach check {setup hold} delay {max min} {
      foreach edge {rise fall} {
        set margin [input_margin $port $edge $delay]
        if {$margin ne ""} {
          dict set margins [get_full_name $port] $check $edge $margin
        }
      }
    }
  }
  return $margins
}

# Corrections in ps: input port -> check -> edge -> added constraint, and
# output port -> clock edge -> edge -> offset of the min view's arc from the
# written one
proc view_corrections {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }

  # Clock reconvergence credit would reach the input paths through the
  # reference pin of their input delay, which the parent does not share.
  sta::set_crpr_enabled 0
  set derated [input_margins $inputs]
  unset_timing_derate
  set underated [input_margins $inputs]

  set constraints {}
  dict for {name checks} $underated {
    dict for {check edges} $checks {
      dict for {edge margin} $edges {
        if {[dict exists $derated $name $check $edge]} {
          dict set constraints $name $check $edge [expr {$margin - [dict get $derated $name $check $edge]}]
        }
      }
    }
  }

  # Earliest and latest arrival at each output from each clock edge. The
  # written arc is the latest, taken without exceptions, so a scan output
  # whose setup is false has one too.
  set offsets {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    # The body runs in the scope of with_output_to_variable, so it gets the
    # pin and not the name.
    with_output_to_variable text [list report_arrival -digits 3 [sta::find_pin $name]]
    foreach line [split $text \n] {
      if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock clock_edge \
             rise_min rise_max fall_min fall_max]} {
        dict set offsets $name "$clock $clock_edge" \
          [list rise [expr {$rise_min - $rise_max}] fall [expr {$fall_min - $fall_max}]]
      }
    }
  }
  sta::set_crpr_enabled 1
  return [list $constraints $offsets]
}

# Every number in the quoted lists of a values line, moved by an offset
proc shift_values {line offset} {
  set parts [split $line \"]
  for {set i 1} {$i < [llength $parts]} {incr i 2} {
    set numbers {}
    foreach value [split [lindex $parts $i] ,] {
      lappend numbers [format %.5f [expr {[string trim $value] + $offset}]]
    }
    lset parts $i [join $numbers ,]
  }
  return [join $parts \"]
}

# A timing group with its tables moved, by table name pattern and edge
proc shift_tables {group pattern offsets} {
  set result {}
  set edge ""
  set values 0
  foreach line $group {
    if {[regexp "^\\s*$pattern\\(" $line -> edge]} {
    } elseif {[regexp {^\s*\w+\(} $line] && ![regexp {^\s*(values|index_\d)\(} $line]} {
      set edge ""
    }
    if {[regexp {^\s*values\(} $line]} {
      set values 1
    }
    if {$values && $edge ne ""} {
      set line [shift_values $line [dict get $offsets $edge]]
    }
    if {[string match {*);*} $line]} {
      set values 0
    }
    lappend result $line
  }
  return $result
}

# One timing group as it goes into the view and into the min view
proc correct_timing_group {pin group constraints offsets} {
  if {![regexp {timing_type\s*:\s*(\w+)\s*;} [join $group \n] -> type]} {
    return [list $group $group]
  }
  if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
    if {![dict exists $constraints $pin $check rise] || ![dict exists $constraints $pin $check fall]} {
      error "View: no derate correction for the $check constraint of $pin"
    }
    incr ::view_counts(constraints)
    set group [shift_tables $group {(rise|fall)_constraint} [dict get $constraints $pin $check]]
    return [list $group $group]
  }
  if {[regexp {^(rising|falling)_edge$} $type -> clock_edge]} {
    regexp {related_pin\s*:\s*"(\S+)"} [join $group \n] -> clock
    set key "$clock [dict get {rising ^ falling v} $clock_edge]"
    if {![dict exists $offsets $pin $key]} {
      error "View: no arrival at $pin from $key"
    }
    incr ::view_counts(arcs)
    return [list $group [shift_tables $group {cell_(rise|fall)} [dict get $offsets $pin $key]]]
  }
  return [list $group $group]
}

# Rewrite the view with the corrections, write its min view, and list the
# corrections beside them. The session is left without derates.
proc carry_derates {lib min_lib table} {
  lassign [view_corrections] constraints offsets

  set stream [open $lib]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "View: $lib is not in ps"
  }
  array set ::view_counts {constraints 0 arcs 0}
  set view {}
  set min_view {}
  set pin ""
  set group {}
  set depth 0
  foreach line [split $text \n] {
    if {![llength $group]} {
      regexp {^\s*pin\("(.*)"\)\s*\{\s*$} $line -> pin
      if {[string trim $line] ne "timing() \{"} {
        if {[regexp {^library \((\w+)\) \{$} $line -> name]} {
          lappend view $line
          lappend min_view "library (${name}_min) \{"
        } else {
          lappend view $line
          lappend min_view $line
        }
        continue
      }
    }
    lappend group $line
    incr depth [expr {[llength [split $line \{]] - [llength [split $line \}]]}]
    if {!$depth} {
      lassign [correct_timing_group $pin $group $constraints $offsets] main early
      lappend view {*}$main
      lappend min_view {*}$early
      set group {}
    }
  }
  foreach path [list $lib $min_lib] lines [list $view $min_view] {
    set stream [open $path w]
    puts -nonewline $stream [join $lines \n]
    close $stream
  }

  set stream [open $table w]
  puts $stream [format "%-20s %-6s %9s %9s" port table rise fall]
  foreach {name checks} [lsort -dictionary -stride 2 -index 0 $constraints] {
    foreach check {setup hold} {
      if {[dict exists $checks $check rise] && [dict exists $checks $check fall]} {
        puts $stream [format "%-20s %-6s %+9.1f %+9.1f" $name $check \
          [dict get $checks $check rise] [dict get $checks $check fall]]
      }
    }
  }
  foreach {name clocks} [lsort -dictionary -stride 2 -index 0 $offsets] {
    dict for {key edges} $clocks {
      puts $stream [format "%-20s %-6s %+9.1f %+9.1f" $name min [dict get $edges rise] [dict get $edges fall]]
    }
  }
  close $stream
  puts "View: derates carried into $::view_counts(constraints) input constraints,\
        shortest paths into $::view_counts(arcs) output arcs of [file tail $min_lib]"
}
