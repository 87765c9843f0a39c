# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_views
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build/floorplan
source $stage_dir/floorplan_size.tcl

proc um {value} {
  return [format %.3f $value]
}

proc snap_up {value step origin} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value step origin} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Place the core so that its top edge lies on the M4 pitch. Rows lie on the
# 0.27 um grid, and eight rows make 2.16 um, a multiple of 0.048 um, so the
# macros flush with the top keep their M4 pins on tracks.
set row_height 0.27
set site_width 0.054
set rows $floorplan_core_rows
set sites $floorplan_core_sites
set bottom_rows 8
while {($bottom_rows + $rows) % 8 != 0} {
  incr bottom_rows
}
set core_x0 2.16
set core_y0 [expr {$bottom_rows * $row_height}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_x1 [expr {$core_x1 + 2.16}]

# Leave a wider margin over the north edge, which is the only room where wires
# cross the macros on M2 and M4 as well as M6
set die_y1 [expr {$core_y1 + 3.24}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $platform/openRoad/make_tracks.tcl
apply_settings
puts "floorplan: core [um [expr {$core_x1 - $core_x0}]] x [um [expr {$core_y1 - $core_y0}]] um, die [um $die_x1] x [um $die_y1] um"

# Find the lane buffer macros by master and sort them by lane and half
set macro_master fakeram7_256x34
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_lane([0-3])[./]} $name -> lane]} {
    error "floorplan: macro $name is in no lane"
  }
  if {[regexp {(^|[._])(low|lo|lower)([._\[]|$)} $name]} {
    set half west
  } elseif {[regexp {(^|[._])(high|hi|upper)([._\[]|$)} $name]} {
    set half east
  } else {
    error "floorplan: macro $name names no half (low or high)"
  }
  if {[dict exists $macros $lane $half]} {
    error "floorplan: two $half macros in lane $lane"
  }
  dict set macros $lane $half $inst
}
foreach lane {0 1 2 3} {
  foreach half {west east} {
    if {![dict exists $macros $lane $half]} {
      error "floorplan: lane $lane has no $half macro"
    }
  }
}
set macro_master_db [[dict get $macros 0 west] getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

# Read the macros and pins of a frozen outline, if the build keeps one
set outline_file [expr {[info exists ::env(FLOORPLAN_OUTLINE)] ? $::env(FLOORPLAN_OUTLINE) : ""}]
set outline_macros [dict create]
set outline_pins [dict create]
if {$outline_file ne ""} {
  set handle [open $outline_file]
  set text [read $handle]
  close $handle
  foreach {- name x y orient} [regexp -all -inline -line \
      {^\s*- (\S+) fakeram7_256x34 \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)} $text] {
    dict set outline_macros $name [list $x $y [dict get {N R0 FN MY S R180 FS MX} $orient]]
  }
  set pins_section [lindex [regexp -inline {\nPINS \d+ ;(.*?)\nEND PINS} $text] 1]
  foreach entry [lrange [split [string map {"\n    - " "\x01"} $pins_section] "\x01"] 1 end] {
    # Leave the supply pins to the power grid
    if {[string match "* + SPECIAL *" $entry]} {
      continue
    }
    if {![regexp {^(\S+) .*LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*PLACED \( (-?\d+) (-?\d+) \) (\S+)} \
        $entry -> name layer lx ly ux uy x y orient]} {
      error "floorplan: unparsed pin in $outline_file: [string range $entry 0 60]"
    }
    if {$orient ne "N"} {
      error "floorplan: pin $name in $outline_file is not placed N"
    }
    dict set outline_pins $name [list $layer [expr {($x + ($lx + $ux) / 2.0) / $dbu}] [expr {($y + ($ly + $uy) / 2.0) / $dbu}] \
      [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}]]
  }
  if {[dict size $outline_macros] != 8 || [dict size $outline_pins] != [llength [$block getBTerms]]} {
    error "floorplan: $outline_file holds [dict size $outline_macros] macros and [dict size $outline_pins] pins, not 8 and [llength [$block getBTerms]]"
  }
  puts "floorplan: macros and pins kept from $outline_file"
}

# Size the register file column and the lane columns from their cells at the
# utilization that sized the core. A flip-flop counts at the size of its scan
# twin, which replaces it after the floorplan.
proc instance_area {pattern} {
  global dbu
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}
set column_density $floorplan_utilization_target
set core_height [expr {$core_y1 - $core_y0}]
set core_width [expr {$core_x1 - $core_x0}]
set register_file_area [instance_area {^u_register_file[./]}]
set register_file_width [snap_up [expr {$register_file_area / $column_density / $core_height}] $site_width 0]
set register_file_width [expr {max($register_file_width, 8.1)}]
set lane_x0 [expr {$core_x0 + $register_file_width}]

# Share the rest among the lanes by their cells and macros; the last lane
# takes what the sites leave over
set lane_areas {}
foreach lane {0 1 2 3} {
  lappend lane_areas [instance_area "^u_lane${lane}\[./\]"]
}
set lane_area_sum [expr {[tcl::mathop::+ {*}$lane_areas]}]
set lane_columns {}
set column_x0 $lane_x0
foreach lane {0 1 2 3} area $lane_areas {
  if {$lane == 3} {
    set column_x1 $core_x1
  } else {
    set column_x1 [snap_down [expr {$column_x0 + ($core_x1 - $lane_x0) * $area / $lane_area_sum}] $site_width $core_x0]
  }
  lappend lane_columns [list $column_x0 $column_x1]
  puts "floorplan: lane $lane column [um $column_x0] to [um $column_x1] um ([um [expr {$column_x1 - $column_x0}]] um, [um $area] um2)"
  set column_x0 $column_x1
}
set lane_width [expr {($core_x1 - $lane_x0) / 4.0}]
set lane_span_centre [expr {($lane_x0 + $core_x1) / 2.0}]
puts "floorplan: register file [um $register_file_width] um wide ([um $register_file_area] um2)"

# Size the calendar band at the south centre from its cells
set calendar_area [instance_area {^u_calendar[./]}]
set calendar_height [expr {30 * $row_height}]
set calendar_width [snap_up [expr {$calendar_area / $column_density / $calendar_height}] $site_width 0]
set calendar_width [expr {max($calendar_width, 20.0)}]
set calendar_x0 [snap_down [expr {$lane_span_centre - $calendar_width / 2}] $site_width $core_x0]
set calendar_x1 [snap_up [expr {$lane_span_centre + $calendar_width / 2}] $site_width $core_x0]
puts "floorplan: calendar band [um [expr {$calendar_x1 - $calendar_x0}]] x [um $calendar_height] um ([um $calendar_area] um2)"

# Place each lane's pair under its pins, pin edges facing the channel.
# The halo leaves room for pin access, and the rows between the halos must
# be 14 um or more, since shorter rows get no taps.
set macro_halo 2.16
set channel_rows_width 14.04
set channel [expr {$channel_rows_width + 2 * $macro_halo}]
set macro_y [expr {$core_y1 - $macro_height}]

# End the keep-out under the macros at the row boundary below them. The taps
# cut rows by the side keep-outs only, and the bottom edge has no pins.
set macro_halo_bottom [expr {$macro_y - [snap_down $macro_y $row_height $core_y0]}]
set macro_records {}
foreach lane {0 1 2 3} {
  lassign [lindex $lane_columns $lane] column_x0 column_x1
  set pair_width [expr {2 * $macro_width + $channel}]
  set west_x [snap_down [expr {($column_x0 + $column_x1 - $pair_width) / 2}] $site_width $core_x0]
  set east_x [snap_up [expr {$west_x + $macro_width + $channel}] $site_width $core_x0]
  foreach half {west east} x [list $west_x $east_x] orient {MY R0} {
    set inst [dict get $macros $lane $half]
    set y $macro_y
    if {[dict exists $outline_macros [$inst getName]]} {
      lassign [dict get $outline_macros [$inst getName]] x y orient
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
    } elseif {$outline_file ne ""} {
      error "floorplan: macro [$inst getName] is not in $outline_file"
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend macro_records [list [$inst getName] $lane $half $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    puts "floorplan: lane $lane $half macro [$inst getName] at ([um $x], [um $y]) $orient"
  }
}

# Keep cells off the macros' edges
foreach record $macro_records {
  set inst [$block findInst [lindex $record 0]]
  set halo [expr {round($macro_halo * $dbu)}]
  set halo_bottom [expr {round($macro_halo_bottom * $dbu)}]
  odb::dbBox_create $inst $halo $halo_bottom $halo 0
}

# Place pins evenly over a span of one edge, on the layer's tracks
proc place_pin_row {pins edge from to} {
  global core_x0 core_y0 die_x1 die_y1
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  if {$edge eq "west"} {
    set layer M4
    set size {0.192 0.024}
  } else {
    set layer M5
    set size {0.024 0.192}
  }
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach pin $pins {
    set position [expr {$from + ($index + 0.5) * $step}]
    set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set depth 0.096
    switch $edge {
      north { set location [list [um $position] [um [expr {$die_y1 - $depth}]]] }
      south { set location [list [um $position] $depth] }
      west  { set location [list $depth [um $position]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  set step [expr {$first <= $last ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place each lane's north pins over its column, beside the west macro
foreach lane {0 1 2 3} {
  set column_x0 [lindex $lane_columns $lane 0]
  set west_box [[dict get $macros $lane west] getBBox]
  set strip_x1 [expr {[$west_box xMin] / double($dbu) - $macro_halo}]
  set pins [concat [bus rx${lane}_data 0 9] clk_rx$lane rst_rx${lane}_n rx${lane}_los [bus rx${lane}_data 10 19]]
  place_pin_row $pins north [expr {$column_x0 + 0.5}] $strip_x1
}

# Place the south pins around clk_otn at the centre of the lane span
set south_pitch 0.384
set west_side [concat [bus otn_data 95 48] rst_otn_n otn_frame otn_grant]
set east_side [concat otn_valid [bus otn_lane 1 0] [bus otn_data 47 0]]
set clock_x [expr {0.012 + round(($lane_span_centre - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk_otn -layer M5 -location [list [um $clock_x] 0.096] -pin_size {0.024 0.192} \
  -force_to_die_boundary -placed_status
place_pin_row $west_side south [expr {$clock_x - $south_pitch * ([llength $west_side] + 0.5)}] [expr {$clock_x - $south_pitch / 2}]
place_pin_row $east_side south [expr {$clock_x + $south_pitch / 2}] [expr {$clock_x + $south_pitch * ([llength $east_side] + 0.5)}]

# Place the register port in the north of the west edge and the test pins in the south
set register_pins [concat [bus cfg_addr 15 0] [bus cfg_wdata 31 0] cfg_req cfg_write clk_cfg rst_cfg_n cfg_ack [bus cfg_rdata 31 0]]
set test_pins [concat test_mode scan_en [bus scan_in 0 9] [bus scan_out 0 9]]
set edge_split [expr {$core_y0 + 0.28 * $core_height}]
place_pin_row [lreverse $register_pins] west [expr {$edge_split + 0.5}] [expr {$core_y1 - 0.5}]
place_pin_row [lreverse $test_pins] west [expr {$core_y0 + 0.5}] [expr {$edge_split - 0.5}]

# Put every pin where the frozen outline has it
dict for {name pin} $outline_pins {
  lassign $pin layer x y width height
  place_pin -pin_name $name -layer $layer -location [list [um $x] [um $y]] -pin_size [list [um $width] [um $height]] \
    -force_to_die_boundary -placed_status
}

# Check that every port has a place
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "floorplan: port [$bterm getName] has no place on an edge"
  }
}

# Insert taps and cut the rows around the macros
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo_bottom

# Build the grid: M1 rails doubled on M2, M5 straps over the whole core and
# so over the macros, whose supply bars are on M4, and an M8 and M9 mesh for
# the bumps. The V1 cuts sit inside the M2 rails, because a V1 under a short
# M2 landing has no end-cap and breaks the corner spacing to pin vias beside it.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Space the stacked vias as the deck needs (V6 and V8 spacing). Over the
# macros M6 is the only horizontal signal layer, and a stack as tall as the
# M8 strap closes a quarter of its tracks there. Eight rows of cuts close 1%
# of M6 and take about a third off the drop at the macros, where the stacks
# from M5 to M8 spent most of it with four.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {M4 M5}
pdngen
check_supply_grid

# Record the plan for the later stages and the checks
set record [open $stage_dir/floorplan_record.tcl w]
puts $record "# Generated by flow/floorplan.tcl"
foreach name {core_x0 core_y0 core_x1 core_y1 die_x1 die_y1 register_file_width lane_x0 lane_width \
  lane_span_centre calendar_x0 calendar_x1 calendar_height macro_halo macro_halo_bottom channel} {
  puts $record "set floorplan_$name [um [set $name]]"
}
puts $record "set floorplan_lane_columns {[join [lmap column $lane_columns {list [um [lindex $column 0]] [um [lindex $column 1]]}]]}"
close $record

set json [open $stage_dir/floorplan.json w]
puts $json "\{"
puts $json "  \"core\": \[[um $core_x0], [um $core_y0], [um $core_x1], [um $core_y1]\],"
puts $json "  \"die\": \[0, 0, [um $die_x1], [um $die_y1]\],"
puts $json "  \"register_file_width\": [um $register_file_width],"
puts $json "  \"lane_x0\": [um $lane_x0],"
puts $json "  \"lane_width\": [um $lane_width],"
puts $json "  \"lane_columns\": \[[join [lmap column $lane_columns {format {[%s, %s]} [um [lindex $column 0]] [um [lindex $column 1]]}] {, }]\],"
puts $json "  \"lane_span_centre\": [um $lane_span_centre],"
puts $json "  \"calendar\": \[[um $calendar_x0], [um $core_y0], [um $calendar_x1], [um [expr {$core_y0 + $calendar_height}]]\],"
puts $json "  \"macro_halo\": \[[um $macro_halo], [um $macro_halo_bottom], [um $macro_halo], 0\],"
puts $json "  \"channel_min\": 14.0,"
puts $json "  \"macros\": \["
set lines {}
foreach record $macro_records {
  lassign $record name lane half orient x0 y0 x1 y1
  lappend lines "    \{\"name\": \"$name\", \"lane\": $lane, \"half\": \"$half\", \"orient\": \"$orient\", \"box\": \[[um $x0], [um $y0], [um $x1], [um $y1]\]\}"
}
puts $json [join $lines ",\n"]
puts $json "  \]"
puts $json "\}"
close $json

# Report the area as the outline was sized
report_design_area
save_stage floorplan
