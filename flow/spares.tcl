# Spare-cell islands

source [file join [file dirname [info script]] setup.tcl]

open_stage scan_swap 0
source $build/floorplan/floorplan_record.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build/spares
file mkdir $stage_dir

# Read the island's cells from the plan
set plan_cells {}
set plan_islands [dict create]
set plan [open [file join [file dirname [info script]] spare_plan.txt]]
foreach line [split [read $plan] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] == 0 || [string match "#*" [lindex $words 0]]} {
    continue
  }
  switch -- [lindex $words 0] {
    cell {
      lassign $words - master count role
      if {[$db findMaster $master] eq "NULL"} {
        error "spares: no master $master"
      }
      lappend plan_cells [list $master $count $role]
    }
    islands {
      dict set plan_islands [lindex $words 1] [lindex $words 2]
    }
    default {
      error "spares: unparsed line in the plan: $line"
    }
  }
}
close $plan

# Lay the island out in two rows: the gates with one tie cell, then the
# flip-flops and the clock gate with the other
set short_names {INV inv BUF buf NAND2 nand NOR2 nor AOI21 aoi OAI21 oai XOR2 xor TIELO tie SDFH ff ICG icg}
set island_rows {{} {}}
set used [dict create]
foreach entry $plan_cells {
  lassign $entry master count role
  regexp {^([A-Z]+[0-9]*)x} $master -> family
  set short [dict get $short_names $family]
  for {set index 0} {$index < $count} {incr index} {
    set cell [list ${short}$index $master $role]
    if {$role eq "tie"} {
      lset island_rows $index [linsert [lindex $island_rows $index] 0 $cell]
    } elseif {$role eq "gate"} {
      lset island_rows 0 [concat [lindex $island_rows 0] [list $cell]]
    } else {
      lset island_rows 1 [concat [lindex $island_rows 1] [list $cell]]
    }
  }
}
proc row_width {cells} {
  global db dbu
  set width 0
  foreach cell $cells {
    incr width [[$db findMaster [lindex $cell 1]] getWidth]
  }
  return $width
}
set island_width [expr {max([row_width [lindex $island_rows 0]], [row_width [lindex $island_rows 1]])}]

# Find the macros' boxes with their halos, and the taps, which an island must miss
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($floorplan_macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst isFixed]} {
    set box [$inst getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  global keepouts
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# Find the row that starts at a height, and whether it covers a span
proc row_at {y x0 x1} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && $x1 <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# Find a free place for an island of two rows near a point, stepping a site
# at a time to either side
proc island_place {x y} {
  global block dbu island_width
  set site [expr {round(0.054 * $dbu)}]
  set row_height [expr {round(0.27 * $dbu)}]
  set core [$block getCoreArea]
  set row_y [expr {[$core yMin] + round(($y * $dbu - [$core yMin]) / double($row_height) - 1.0) * $row_height}]
  set start [expr {[$core xMin] + round(($x * $dbu - $island_width / 2.0 - [$core xMin]) / double($site)) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach side {1 -1} {
      set x0 [expr {$start + $side * $step * $site}]
      set x1 [expr {$x0 + $island_width}]
      set y1 [expr {$row_y + 2 * $row_height}]
      if {[row_at $row_y $x0 $x1] eq "" || [row_at [expr {$row_y + $row_height}] $x0 $x1] eq ""} {
        continue
      }
      if {![overlaps $x0 $row_y $x1 $y1]} {
        return [list $x0 $row_y]
      }
    }
  }
  error "spares: no free place for an island near ([format %.2f $x], [format %.2f $y]) um"
}

# Plan the islands: the register file column, three in each lane's north band
# (west strip, channel between the macros' pin edges, east strip) and a row in
# each south band, and a row in the shared region over the south pins
set macro_box [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_lane([0-3])[./].*u_sram_(low|high)} [$inst getName] -> lane half]} {
    set box [$inst getBBox]
    dict set macro_box $lane $half [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set otn_net [[$block findBTerm clk_otn] getNet]
set cfg_net [[$block findBTerm clk_cfg] getNet]
set islands {}
set count [dict get $plan_islands register_file]
set rf_x [expr {($floorplan_core_x0 + $floorplan_lane_x0) / 2.0}]
for {set index 0} {$index < $count} {incr index} {
  set y [expr {$floorplan_core_y0 + ($index + 0.5) * ($floorplan_core_y1 - $floorplan_core_y0) / $count}]
  lappend islands [list spare_register_file$index $rf_x $y $cfg_net]
}
foreach {column_x0 column_x1} $floorplan_lane_columns lane {0 1 2 3} {
  set rx_net [[$block findBTerm clk_rx$lane] getNet]
  lassign [dict get $macro_box $lane low] west_x0 macro_y0 west_x1 macro_y1
  lassign [dict get $macro_box $lane high] east_x0 - east_x1 -
  set north_y [expr {($macro_y0 + $macro_y1) / 2.0}]
  set places [list [list [expr {($column_x0 + $west_x0 - $floorplan_macro_halo) / 2.0}] $rx_net] \
    [list [expr {($west_x1 + $east_x0) / 2.0}] $otn_net] \
    [list [expr {($east_x1 + $floorplan_macro_halo + $column_x1) / 2.0}] $rx_net]]
  if {[llength $places] != [dict get $plan_islands lane_north]} {
    error "spares: the plan asks for [dict get $plan_islands lane_north] north islands a lane, the north band has three places"
  }
  set index 0
  foreach place $places {
    lassign $place x net
    lappend islands [list spare_lane${lane}_north$index $x $north_y $net]
    incr index
  }
  set count [dict get $plan_islands lane_south]
  set south_y [expr {($floorplan_core_y0 + $macro_y0 - $floorplan_macro_halo_bottom) / 2.0}]
  for {set index 0} {$index < $count} {incr index} {
    set x [expr {$column_x0 + ($index + 0.5) * ($column_x1 - $column_x0) / $count}]
    lappend islands [list spare_lane${lane}_south$index $x $south_y $otn_net]
  }
}
set count [dict get $plan_islands shared]
set shared_y [expr {$floorplan_core_y0 + $floorplan_calendar_height / 2.0}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$floorplan_calendar_x0 + ($index + 0.5) * ($floorplan_calendar_x1 - $floorplan_calendar_x0) / $count}]
  lappend islands [list spare_shared$index $x $shared_y $otn_net]
}

# Insert each island as fixed cells: every input on a tie cell, outputs open,
# and the flip-flops and clock gate on their domain's clock, which the clock
# tree then hangs on its nearest free leaf
set table [open $stage_dir/spares.txt w]
puts $table [format "%-26s %9s %8s %-8s %s" island x_um y_um clock cells]
set spare_area 0.0
set spare_cells 0
foreach island $islands {
  lassign $island name x y clock_net
  lassign [island_place $x $y] x0 row_y
  lappend keepouts [list $x0 $row_y [expr {$x0 + $island_width}] [expr {$row_y + 2 * round(0.27 * $dbu)}]]
  set tie_nets {}
  foreach row_index {0 1} {
    set row_y_now [expr {$row_y + $row_index * round(0.27 * $dbu)}]
    set orient [[row_at $row_y_now $x0 [expr {$x0 + $island_width}]] getOrient]
    set cell_x $x0
    set tie_net ""
    foreach cell [lindex $island_rows $row_index] {
      lassign $cell suffix master_name role
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y_now
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
      incr spare_cells
      if {$role eq "tie"} {
        set tie_net [odb::dbNet_create $block ${name}_${suffix}_low]
        [$inst findITerm L] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
  }
  puts $table [format "%-26s %9.3f %8.3f %-8s %d" $name [expr {$x0 / double($dbu)}] [expr {$row_y / double($dbu)}] \
    [[lindex [$clock_net getBTerms] 0] getName] [expr {[llength [lindex $island_rows 0]] + [llength [lindex $island_rows 1]]}]]
}
close $table
global_connect
puts "spares: [llength $islands] islands, $spare_cells cells, [format %.1f $spare_area] um2"

# Keep the spare gates and tie nets through every repair. The flip-flops and
# clock gates stay free of dont_touch, which the tree builder refuses on a sink.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_(tie|inv|buf|nand|nor|aoi|oai|xor)[0-9]+$} [$inst getName]]} {
    lappend kept_cells [$inst getName]
  }
}
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets -regexp {spare_.*_tie[0-9]+_low}]
puts "spares: [llength $kept_cells] gates and tie cells kept from repair"

report_design_area
save_stage spares
