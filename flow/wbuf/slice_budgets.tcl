# Top: the slices' input budgets, estimated at the slice pins
#
# The slice's SDC gives each input a budget: its latest arrival after the
# mean clock arrival at the slice's flops (flow/wbuf_slice/wbuf_slice.sdc).
# Flat timing judges it at the slice's first loads (scripts/flat_timing.tcl).
# The top times each slice by its view, whose setup check at a pin can pass
# where the budget does not: on T23, u_slice1/core_rst_n read +43.1 ps on
# the view and 2.4 ps over its 444 ps budget in flat timing
# (runs/s13_t23_clean_budgets.rst). Here the figure is estimated at the
# pin, as its latest arrival less the clock's arrival at the slice's clock
# pin and the view's mean insertion (wbuf_slice_slow.insertion). On T23's
# final database this estimate read 9 to 13 ps under flat timing's figure
# at the reset and request pins and 23 to 28 ps under it at the fill pins,
# whose first loads inside the slice lie behind 25 fF of wire.

# The input budgets of the slice's SDC as a list of {patterns budget_ps}.
# The SDC is read by a small interpreter that knows only the commands that
# it uses, so that a change there stops the stage instead of leaving a
# port out.
proc slice_input_budgets {sdc} {
  set ::slice_budget_list {}
  set reader [interp create -safe]
  foreach command {source create_clock set_clock_uncertainty get_clocks set_case_analysis \
      set_driving_cell all_inputs set_load all_outputs set_timing_derate get_lib_cells set_output_delay} {
    interp alias $reader $command {} list
  }
  interp alias $reader at_mean_arrival {} list -clock
  interp alias $reader get_ports {} slice_budget_ports
  interp alias $reader set_input_delay {} slice_budget_delay
  set stream [open $sdc]
  set text [read $stream]
  close $stream
  $reader eval $text
  interp delete $reader
  if {![llength $::slice_budget_list]} {
    error "Slice budgets: no input budget in $sdc"
  }
  return $::slice_budget_list
}

proc slice_budget_ports {args} {
  if {[string match -* [lindex $args 0]]} {
    error "Slice budgets: get_ports [lindex $args 0] in the slice's SDC is not read"
  }
  return [concat {*}$args]
}

proc slice_budget_delay {args} {
  set side both
  set values {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -clock { incr i }
      -max { set side max }
      -min { set side min }
      default {
        if {[string match -* $word]} {
          error "Slice budgets: set_input_delay option $word in the slice's SDC is not read"
        }
        lappend values $word
      }
    }
  }
  if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
    error "Slice budgets: set_input_delay $args in the slice's SDC is not read"
  }
  if {$side ne "min"} {
    lappend ::slice_budget_list [list [lindex $values 1] [lindex $values 0]]
  }
}

# The budget of one port, or empty
proc slice_port_budget {budgets port} {
  set found {}
  foreach entry $budgets {
    lassign $entry patterns budget
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found $budget
      }
    }
  }
  return $found
}

# Rows of {pin estimate budget} for every timed input of the instances
proc slice_budget_figures {instances budgets insertion} {
  set rows {}
  foreach instance $instances {
    set clock [get_property [get_pins $instance/core_clk] arrival_max_rise]
    foreach pin [get_pins $instance/*] {
      if {[get_property $pin direction] ne "input"} continue
      set port [get_property $pin lib_pin_name]
      if {$port eq "core_clk"} continue
      set budget [slice_port_budget $budgets $port]
      if {$budget eq ""} continue
      set arrivals {}
      foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {$value ne "" && $value > -1e20} {
          lappend arrivals $value
        }
      }
      if {![llength $arrivals]} continue
      set arrival [tcl::mathfunc::max {*}$arrivals]
      lappend rows [list $pin [expr {$arrival - $clock - $insertion}] $budget]
    }
  }
  return $rows
}
