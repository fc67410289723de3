# wbuf abstract for the chip, one corner per session
source $::env(TOP_DIR)/flow/wbuf/settings.tcl
source $::env(TOP_DIR)/flow/common/libraries.tcl
source $::env(TOP_DIR)/flow/common/view_derates.tcl
suppress_message STA 1212

# With several corners loaded, every view would get the slow clock-to-output
set corner $::env(TOP_CORNER)
set out $::env(TOP_ABSTRACT_DIR)
read_asap7_liberty $corner $macro_masters
read_liberty $::env(TOP_SLICE_ABSTRACT)/wbuf_slice_$corner.lib
read_db $::env(TOP_BUILD)/6_final.odb

# write_timing_model counts the clock port's driving cell into every arc, so
# the views are timed from the SDC without set_driving_cell.
file mkdir $out
set source [open $::env(TOP_DIR)/flow/wbuf/wbuf.sdc]
set view_sdc [open $out/wbuf_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match {set_driving_cell *} $line]} {
    puts $view_sdc $line
  }
}
close $source
close $view_sdc
set ::clock_tree_built 1
read_sdc $out/wbuf_view.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics
# The slices inside are timed by their own abstracts, so only the top's
# extracted nets are read.
read_spef $::env(TOP_BUILD)/6_final.spef

write_timing_model -library_name wbuf_$corner $out/wbuf_$corner.lib
carry_derates $out/wbuf_$corner.lib $out/wbuf_${corner}_min.lib $out/wbuf_$corner.derates
if {$corner ne "slow"} {
  exit
}

# Supply pins
# The chip feeds the top at its bumps on the M9 straps, so each M9 strap
# becomes a pin of its net here. The routed supply pins are only the
# straps' ends at the die edge. The database is not written back.
set block [ord::get_db_block]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
  }
  if {!$straps} {
    error "Abstract: $name has no M9 strap"
  }
  $pin setPlacementStatus FIRM
  puts "Abstract: $name pin on $straps M9 straps"
}
write_abstract_lef -bloat_occupied_layers $out/wbuf.lef

# Keep-out in the LEF
# write_abstract_lef obstructs each layer over the whole outline. The
# monitor's corner, 32 um square with its halo, is cut out of every layer
# below M8, as the floorplan leaves it free.
proc cut_keepout {path die_width die_height} {
  set keep_x [expr {$die_width - 32.0}]
  set keep_y [expr {$die_height - 32.0}]
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream
  set result {}
  set layer ""
  set obstructions 0
  set cut {}
  foreach line $lines {
    set word [string trim $line]
    if {$word eq "OBS"} {
      set obstructions 1
    } elseif {$obstructions && $word eq "END"} {
      set obstructions 0
    } elseif {$obstructions && [regexp {^LAYER (\S+) ;$} $word -> layer]} {
    } elseif {$obstructions && $layer ni {M8 M9}
              && [regexp {^(\s*)RECT\s+0 0 ([\d.]+) ([\d.]+) ;$} $line -> indent width height]
              && abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3} {
      lappend result [format "%sRECT 0 0 %.3f %.3f ;" $indent $width $keep_y]
      lappend result [format "%sRECT 0 %.3f %.3f %.3f ;" $indent $keep_y $keep_x $height]
      lappend cut $layer
      continue
    }
    lappend result $line
  }
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $cut} {
      error "Abstract: $layer has no obstruction over the whole outline to cut the keep-out from"
    }
  }
  set stream [open $path w]
  puts -nonewline $stream [join $result \n]
  close $stream
  puts "Abstract: keep-out cut from the obstructions on [join $cut {, }]"
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
cut_keepout $out/wbuf.lef [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]
