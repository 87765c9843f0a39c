# Global placement

source [file join [file dirname [info script]] setup.tcl]

open_stage spares
source $build/floorplan/floorplan_record.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build/global_place
file mkdir $stage_dir

proc dbu_box {x0 y0 x1 y1} {
  global dbu
  return [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Make a region of boxes and put every movable cell whose name matches into it
proc make_region {name boxes pattern} {
  global block
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[dbu_box {*}$box]
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {$count == 0} {
    error "global_place: no cell matches $pattern for region $name"
  }
  puts "global_place: region $name holds $count cells"
}

# Leave a channel between the regions for the top-level cells, since a region
# takes no cell of another
set channel 1.08
set half_channel [expr {$channel / 2}]

# Keep the register file at the west end
make_region register_file \
  [list [list $floorplan_core_x0 $floorplan_core_y0 [expr {$floorplan_lane_x0 - $half_channel}] $floorplan_core_y1]] \
  {^u_register_file[./]}

# Keep the calendar in a band at the south centre
set calendar_top [expr {$floorplan_core_y0 + $floorplan_calendar_height}]
make_region calendar \
  [list [list $floorplan_calendar_x0 $floorplan_core_y0 $floorplan_calendar_x1 $calendar_top]] \
  {^u_calendar[./]}
set calendar_x0 [expr {$floorplan_calendar_x0 - $channel}]
set calendar_x1 [expr {$floorplan_calendar_x1 + $channel}]
set calendar_top [expr {$calendar_top + $channel}]

# Keep each lane in its column, around the calendar band
foreach {column_x0 column_x1} $floorplan_lane_columns lane {0 1 2 3} {
  set x0 [expr {$column_x0 + $half_channel}]
  set x1 [expr {$column_x1 - $half_channel}]
  if {$lane == 3} {
    set x1 $floorplan_core_x1
  }
  set boxes {}
  if {$x1 <= $calendar_x0 || $x0 >= $calendar_x1} {
    lappend boxes [list $x0 $floorplan_core_y0 $x1 $floorplan_core_y1]
  } else {
    lappend boxes [list $x0 $calendar_top $x1 $floorplan_core_y1]
    if {$x0 < $calendar_x0} {
      lappend boxes [list $x0 $floorplan_core_y0 $calendar_x0 $calendar_top]
    }
    if {$x1 > $calendar_x1} {
      lappend boxes [list $calendar_x1 $floorplan_core_y0 $x1 $calendar_top]
    }
  }
  make_region lane$lane $boxes "^u_lane${lane}\[./\]"
}

# Place for timing with ideal clocks
set placement_density $::env(PLACEMENT_DENSITY)
global_placement -timing_driven -density $placement_density

check_design_inputs $stage_dir/design_check.txt

# Drop the regions once the lanes lie in their columns, so that repair
# buffers and clock trees can go anywhere
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Report the estimate with the scan enable held off
estimate_parasitics -placement
report_clock_slack $stage_dir/clock_slack.txt ss
report_design_area
report_worst_slack -max
report_tns

save_stage global_place
write_verilog $stage_dir/global_place.v
