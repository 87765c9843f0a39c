# Detailed placement

source [file join [file dirname [info script]] setup.tcl]

open_stage scan_stitch
free_test_ports
set block [ord::get_db_block]
set stage_dir $build/detail_place
file mkdir $stage_dir

# Place each clock gate at the centre of its sinks. A macro's gate goes
# beside the macro's clock pin, outside the halo, so that the gate drives the
# 25 fF pin over a short wire and the offset is built above the gate.
set dbu [$block getDbUnitsPerMicron]
set gate_rows {}

# Find the macros' keep-outs, their halos included
set macro_keepouts {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    set box [$macro getBBox]
    set halo [$macro getHalo]
    lappend macro_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set moved_off_macros 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  set macro_pin ""
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro_pin $iterm
      }
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  if {$macro_pin ne ""} {
    set pin_box [$macro_pin getBBox]
    set macro_box [[$macro_pin getInst] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
    set x [expr {$side < 0 ? [$macro_box xMin] - round(3.5 * $dbu) : [$macro_box xMax] + round(2.5 * $dbu)}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set x 0
    set y 0
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]

    # Move a centre that falls on a macro or its halo beside it, on the side
    # that holds more of the sinks. Left to legalization, a FIFO gate went to
    # the far side of a macro from its tree's root buffer, and the wire
    # between them took the clock slew past 80 ps.
    foreach keepout $macro_keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if {$x <= $kx0 || $x >= $kx1 || $y <= $ky0 || $y >= $ky1} {
        continue
      }
      set west 0
      foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < ($kx0 + $kx1) / 2} {
          incr west
        }
      }
      set gate_width [[$inst getMaster] getWidth]
      set x [expr {2 * $west >= [llength $sinks] ? $kx0 - $gate_width : $kx1}]
      incr moved_off_macros
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend gate_rows [format "%-52s %-22s %5d %9.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set gate_file [open $stage_dir/clock_gates.txt w]
puts $gate_file [format "%-52s %-22s %5s %9s %8s" gate cell sinks x_um y_um]
puts $gate_file [join $gate_rows "\n"]
close $gate_file
puts "detail_place: [llength $gate_rows] clock gates placed at their sinks, $moved_off_macros of them beside a macro"
detailed_placement

# Buffer every input port, so that no port drives logic straight from its pin
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L

# Repair slew, load and fanout, the scan enable tree among them
estimate_parasitics -placement
repair_design
detailed_placement

# Repair setup at the slow corner with ideal clocks
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_grid

# Report timing at the slow corner with the constraints' derates and uncertainty
estimate_parasitics -placement
report_clock_slack $stage_dir/clock_slack.txt ss
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_design_area
report_design_area > $stage_dir/area.txt

# Count cells by kind and threshold voltage
set counts [dict create cells 0 slvt 0 flops 0 buffers 0 taps 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match TAPCELL* $master]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $master]} {
    dict incr counts flops
  }
  if {[regexp {^(BUF|HB)} $master]} {
    dict incr counts buffers
  }
}
set cell_file [open $stage_dir/cells.txt w]
dict for {kind count} $counts {
  puts $cell_file [format "%-8s %7d" $kind $count]
}
puts $cell_file [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
close $cell_file

write_layout_settings $stage_dir/layout_settings.json

# Hold the clock tree until placement meets its bound at the slow corner
set bounds {clk_otn -46 clk_rx0 -102 clk_rx1 -102 clk_rx2 -102 clk_rx3 -102}
set met 1
set bound_lines {}
foreach {clock bound} $bounds {
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] -corner ss]
  set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -corner ss -group_path_count 100] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set verdict [expr {$worst >= $bound ? "met" : "missed"}]
  if {$verdict eq "missed"} {
    set met 0
  }
  lappend bound_lines [format "%-8s wns %8.1f ps bound %5d ps %s" $clock $worst $bound $verdict]
}
set bound_file [open $stage_dir/placement_bound.txt w]
puts $bound_file [expr {$met ? "met" : "missed"}]
puts $bound_file [join $bound_lines "\n"]
close $bound_file
puts [join $bound_lines "\n"]

save_stage detail_place
write_verilog $build/detail_place/detail_place.v
