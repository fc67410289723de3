# Boundary slacks of a level's Liberty views against the full level, one corner per session
# openroad -no_init -exit scripts/check_abstract.tcl   (the full level, first)
# sta -no_init -exit scripts/check_abstract.tcl        (the views, compared with the first)

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting LEVEL wbuf]
set corner [setting CORNER slow]
set views [setting VIEWS build/views]
set view_lib [setting VIEW_LIB $views/${level}_$corner.lib]
set view_min_lib [setting VIEW_MIN_LIB [file rootname $view_lib]_min.lib]
set view_sdc [setting VIEW_SDC $views/${level}_view.sdc]
set level_db [setting DB build/$level/6_final.odb]
set level_spef [setting SPEF build/$level/6_final.spef]
set slice_lib [setting SLICE_LIB build/wbuf_slice/abstract/wbuf_slice_$corner.lib]
set out [setting CHECK_OUT $views/abstract_check/$level/$corner]
set tolerance [setting TOLERANCE 5.0]
set full_table $out/full.txt

if {$corner ni {slow typical fast}} {
  error "check_abstract: CORNER must be slow, typical or fast, not $corner"
}
if {$level ni {wbuf wbuf_slice}} {
  error "check_abstract: LEVEL must be wbuf or wbuf_slice, not $level"
}

# SRAM masters and clocks of each level
set macros [dict get {
  wbuf {fakeram7_64x256 fakeram7_256x32}
  wbuf_slice {fakeram_256x64 fakeram7_64x256 fakeram7_64x28}
} $level]
set clocks [dict get {wbuf {core_clk reg_clk} wbuf_slice {core_clk}} $level]
file mkdir $out
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}

proc ps {value} {
  if {$value eq "INF" || $value eq "-INF"} {
    return $value
  }
  return [format %.1f $value]
}

# Worst setup and hold slack of the paths from or to every port but the
# clocks, in ps. A port without a constrained path reads INF. The slack
# of the port's own timing node is not used, because a port that reaches
# no register still gets one there.
proc worst_slack {port direction side} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set worst INF
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {![string is double -strict $slack]} {
      error "check_abstract: unparsed slack '$slack' at [get_full_name $port]"
    }
    if {$worst eq "INF" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set rows {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    lappend rows [list $name $direction [worst_slack $port $direction max] [worst_slack $port $direction min]]
  }
  return [lsort -dictionary -index 0 $rows]
}

# Full level
# The level as its sign-off times it, with the extracted parasitics and, at
# the top, the slices by their abstracts. The SDC is read before the clocks
# propagate, so that port delays count from the clock edge here and in the
# views' session alike. The sign-off counts them from the registers' mean
# arrival, which is printed for the record.
if {[info commands ord::get_db] ne ""} {
  file delete $full_table
  set inputs [list $level_db $level_spef $view_sdc]
  if {$level eq "wbuf"} {
    lappend inputs $slice_lib
  }
  foreach path $inputs {
    if {![file readable $path]} {
      error "check_abstract: can't read $path"
    }
  }
  source flow/common/libraries.tcl
  read_asap7_liberty $corner $macros
  if {$level eq "wbuf"} {
    read_liberty $slice_lib
  }
  read_db $level_db
  with_output_to_variable units { report_units }
  if {![regexp {time 1ps} $units]} {
    error "check_abstract: the session's time unit is not 1ps:\n$units"
  }
  set ::clock_tree_built 0
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  read_spef $level_spef

  set rows [port_slacks]
  set stream [open $full_table w]
  foreach row $rows {
    puts $stream $row
  }
  close $stream
  set means {}
  foreach clock $clocks {
    lappend means "$clock [format %.1f [mean_clock_arrival $clock]] ps"
  }
  puts "check_abstract: full $level at $corner, [llength $rows] ports written to $full_table"
  puts "check_abstract: mean register clock arrival of the full $level at $corner: [join $means {, }]"
  exit 0
}

# Views
foreach path [list $view_lib $view_min_lib $view_sdc $full_table] {
  if {![file readable $path]} {
    error "check_abstract: can't read $path"
  }
}
set stream [open $full_table]
set full {}
while {[gets $stream line] >= 0} {
  if {[llength $line] != 4} {
    error "check_abstract: unparsed line of $full_table: $line"
  }
  dict set full [lindex $line 0] [lrange $line 1 end]
}
close $stream
if {![dict size $full]} {
  error "check_abstract: $full_table lists no port"
}

# A context that holds the view and takes each of its ports to a port of
# the same name and width. Names and widths come from the full level, so a
# port that the view lacks stops the link. One that it adds is listed
# below. The min view gives the hold checks and the earliest output arcs.
read_liberty $view_lib
if {[llength [get_lib_cells -quiet */$level]] != 1} {
  error "check_abstract: $view_lib has no cell $level"
}
read_liberty -min $view_min_lib
set buses {}
set directions {}
dict for {name details} $full {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
    set name $base
  } else {
    dict set buses $name {}
  }
  dict set directions $name [lindex $details 0]
}
foreach clock $clocks {
  dict set buses $clock {}
  dict set directions $clock input
}
set declarations {}
set connections {}
dict for {name indices} $buses {
  set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set stream [open $out/context.v w]
puts $stream "module ${level}_context ([join [dict keys $buses] {, }]);"
puts $stream [join $declarations \n]
puts $stream "  $level u_view (\n[join $connections ,\n]\n  );"
puts $stream "endmodule"
close $stream
read_verilog $out/context.v
link_design ${level}_context
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
  error "check_abstract: the session's time unit is not 1ps:\n$units"
}

# The same SDC, with two changes. The derates of the SRAMs go, because the
# SRAMs are inside the view, and a derate on an empty list of cells would
# set it on every cell. The top's reset bounds end at synchronizer pins
# inside it, so here they end at any pin of the view.
set stream [open $view_sdc]
set text [read $stream]
close $stream
set context_sdc $out/context.sdc
set stream [open $context_sdc w]
foreach line [split $text \n] {
  if {[string match {set_timing_derate *fakeram*} $line]} continue
  regsub { -to \[get_pins [^]]*\]} $line {} line
  puts $stream $line
}
close $stream
set ::clock_tree_built 0
read_sdc $context_sdc
set_propagated_clock [all_clocks]

# Comparison
set rows {}
set failures {}
set worst {}
foreach pin [get_pins u_view/*] {
  set name [string range [get_full_name $pin] [string length u_view/] end]
  if {![dict exists $full $name] && $name ni [concat $clocks VDD VSS]} {
    lappend failures "$name is a port of the view only"
  }
}
foreach row [port_slacks] {
  lassign $row name direction setup hold
  if {![dict exists $full $name]} {
    lappend failures "$name is a port of the view only"
    continue
  }
  lassign [dict get $full $name] full_direction full_setup full_hold
  dict unset full $name
  if {$direction ne $full_direction} {
    lappend failures "$name is an $direction of the view and an $full_direction of the full level"
  }
  foreach check {setup hold} view_slack [list $setup $hold] full_slack [list $full_setup $full_hold] {
    set finite [expr {($view_slack ni {INF -INF}) + ($full_slack ni {INF -INF})}]
    if {$finite == 0} {
      set difference untimed
    } elseif {$finite == 1} {
      set difference "timed in one only"
      lappend failures "$name $check is [ps $full_slack] ps in the full level and [ps $view_slack] ps in the view"
    } else {
      set difference [expr {$view_slack - $full_slack}]
      lappend worst [list $difference $name $check $full_slack $view_slack]
      if {abs($difference) > $tolerance} {
        lappend failures "$name $check differs by [format %+.1f $difference] ps"
      }
    }
    lappend rows [list $name $direction $check $full_slack $view_slack $difference]
  }
}
dict for {name details} $full {
  lappend failures "$name is a port of the full level only"
}

set stream [open $out/ports.rpt w]
puts $stream [format "%-18s %-6s %-5s %10s %10s %10s" port dir check full view difference]
foreach row $rows {
  lassign $row name direction check full_slack view_slack difference
  if {[string is double -strict $difference]} {
    set difference [format %+.1f $difference]
  }
  puts $stream [format "%-18s %-6s %-5s %10s %10s %10s" $name $direction $check [ps $full_slack] [ps $view_slack] $difference]
}
close $stream

# Summary
set compared [llength $worst]
set worst [lsort -real -decreasing -index 0 [lmap item $worst {lreplace $item 0 0 [expr {abs([lindex $item 0])}] [lindex $item 0]}]]
set stream [open $out/summary.txt w]
puts $stream "$level views against the full level, corner $corner"
puts $stream "Views: $view_lib, $view_min_lib (min)"
puts $stream "Full level: $level_db, $level_spef[expr {$level eq "wbuf" ? ", slices by $slice_lib" : ""}]"
puts $stream "Constraints: $view_sdc, port delays from the clock edge"
puts $stream ""
puts $stream "Slacks compared: $compared at [expr {[llength $rows] / 2}] ports, tolerance $tolerance ps"
foreach check {setup hold} {
  foreach direction {input output} {
    set differences {}
    foreach item $worst {
      lassign $item size difference name item_check
      set row_direction [lindex [lsearch -exact -inline -index 0 $rows $name] 1]
      if {$item_check eq $check && $row_direction eq $direction} {
        lappend differences $difference
      }
    }
    if {[llength $differences]} {
      puts $stream [format "%-5s %-6s %5d ports, difference from %+.1f to %+.1f ps" $check $direction \
        [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
  }
}
if {[llength $worst]} {
  lassign [lindex $worst 0] size difference name check
  puts $stream [format "Largest difference: %+.1f ps, %s %s" $difference $name $check]
}
puts $stream ""
puts $stream "Largest differences (view less full level), ps"
puts $stream [format "%-18s %-5s %10s %10s %10s" port check full view difference]
foreach item [lrange $worst 0 9] {
  lassign $item size difference name check full_slack view_slack
  puts $stream [format "%-18s %-5s %10s %10s %+10.1f" $name $check [ps $full_slack] [ps $view_slack] $difference]
}
puts $stream ""
if {[llength $failures]} {
  puts $stream "FAIL ([llength $failures])"
  foreach failure [lrange $failures 0 19] {
    puts $stream "  $failure"
  }
  if {[llength $failures] > 20} {
    puts $stream "  and [expr {[llength $failures] - 20}] more in ports.rpt"
  }
} else {
  puts $stream "PASS"
}
close $stream

set stream [open $out/summary.txt]
puts [read $stream]
close $stream
if {[llength $failures]} {
  exit 1
}
