# Flow checks that stop a stage

# OpenSTA only warns when a name in the SDC matches nothing, and the
# constraint is then silently lost. We read the SDC with its output captured
# and stop on any warning.
proc read_sdc_checked {path} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $path} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    error "SDC: $path failed: $message"
  }
  if {[regexp -line {^.*(Warning|WARNING).*$} $output line]} {
    error "SDC: $path has a warning, so a constraint may match nothing: $line"
  }
}

# Every endpoint constrained, no clock missing
proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set output [sta::redirect_string_end]
  if {[string trim $output] ne ""} {
    puts $output
    error "Timing: check_setup is not clean"
  }
  puts "Timing: check_setup is clean"
}

# Macros inside the core, on the manufacturing grid, apart from each other
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
          && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  if {[llength $faults]} {
    error "Macros: [join $faults {; }]"
  }
  puts "Macros: [llength $macros] placed legally"
}

# Every supply pin on a net and every supply net a connected grid
proc check_supplies {nets} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "Supply: [llength $open] supply pins are unconnected, first [lindex $open 0]"
  }

  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      error "Supply: $net fails check_power_grid: $message"
    }
  }
  puts "Supply: every supply pin connected, [join $nets { and }] pass check_power_grid"
}
