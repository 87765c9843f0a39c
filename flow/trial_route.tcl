# Trial global route of the placed design

source [file join [file dirname [info script]] setup.tcl]

open_stage detail_place
free_test_ports
source $build/floorplan/floorplan_record.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build/trial_route
file mkdir $stage_dir

# Route globally with the routing stage's layer adjustments, before any clock tree
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
file delete -force $stage_dir/congestion.rpt
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -allow_congestion -verbose

# Sum the cell area in each region of the plan, over the rows that it holds
proc region_density {name x0 y0 x1 y1} {
  global block dbu
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  lassign $box bx0 by0 bx1 by1
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set ibox [$inst getBBox]
    set w [expr {min([$ibox xMax], $bx1) - max([$ibox xMin], $bx0)}]
    set h [expr {min([$ibox yMax], $by1) - max([$ibox yMin], $by0)}]
    if {$w > 0 && $h > 0} {
      set cells [expr {$cells + double($w) * $h}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set w [expr {min([$rbox xMax], $bx1) - max([$rbox xMin], $bx0)}]
    set h [expr {min([$rbox yMax], $by1) - max([$rbox yMin], $by0)}]
    if {$w > 0 && $h > 0} {
      set rows [expr {$rows + double($w) * $h}]
    }
  }
  return [format "%-22s %8.1f %8.1f %6.1f%%" $name [expr {$cells / $dbu / $dbu}] [expr {$rows / $dbu / $dbu}] \
    [expr {$rows > 0 ? 100.0 * $cells / $rows : 0.0}]]
}

# Report density by region: register file, each lane's north and south bands, the shared band
set macro_bottom $floorplan_core_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
set calendar_top [expr {$floorplan_core_y0 + $floorplan_calendar_height}]
set lines [list [format "%-22s %8s %8s %7s" region cells_um2 rows_um2 density]]
lappend lines [region_density register_file $floorplan_core_x0 $floorplan_core_y0 $floorplan_lane_x0 $floorplan_core_y1]
foreach {x0 x1} $floorplan_lane_columns lane {0 1 2 3} {
  lappend lines [region_density lane${lane}_north $x0 $macro_bottom $x1 $floorplan_core_y1]
  lappend lines [region_density lane${lane}_south $x0 $floorplan_core_y0 $x1 $macro_bottom]
}
lappend lines [region_density shared $floorplan_calendar_x0 $floorplan_core_y0 $floorplan_calendar_x1 $calendar_top]
lappend lines [region_density core $floorplan_core_x0 $floorplan_core_y0 $floorplan_core_x1 $floorplan_core_y1]
set out [open $stage_dir/density.txt w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]

# Time with the global routes at the slow corner, clocks still ideal
estimate_parasitics -global_routing
report_clock_slack $stage_dir/clock_slack.txt ss
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_worst_slack -max
report_tns
