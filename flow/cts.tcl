# Clock trees

source [file join [file dirname [info script]] setup.tcl]

open_stage detail_place
free_test_ports
source $build/floorplan/floorplan_record.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build/cts
file mkdir $stage_dir

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc iterm_location {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Place a clock buffer from an existing net into a new one and keep it as built
proc add_clock_buffer {name master x y input_net} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Find the clock gate that drives a macro's clock pin, if any
proc macro_gate {inst} {
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Take the lane buffer macros off the clock, each with its clock gate; they
# join the register tree after it is built
set macro_pins {}
set macro_gate_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [macro_gate $inst]
    if {$gate ne ""} {
      set iterm [$gate findITerm CLK]
      lappend macro_gate_nets [[[$gate findITerm GCLK] getNet] getName]
    } else {
      set iterm [$inst findITerm clk]
    }
    lappend macro_pins [list $inst [[$iterm getNet] getName] $gate]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] macro clock pins held off the tree, [llength $macro_gate_nets] of them behind their own gates"

# Sort the clk_otn sinks into the four lanes and the shared logic
set otn_net [[$block findBTerm clk_otn] getNet]
set groups [dict create]
foreach iterm [input_iterms $otn_net] {
  if {[regexp {^(u_|spare_)lane([0-3])[./_]} [[$iterm getInst] getName] -> - lane]} {
    dict lappend groups lane$lane $iterm
  } else {
    dict lappend groups shared $iterm
  }
}

proc centroid {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Build the clk_otn trunk from the south-centre pin: the root feeds a west and
# an east branch at the lane 0/1 and 2/3 borders, each feeding the taps of its
# two lanes half a column away, so that the four lane taps see equal wire and
# equal stages. The shared logic hangs on a short centre branch.
set trunk_buffer BUFx12f_ASAP7_75t_L
set centre $floorplan_lane_span_centre
set trunk_y [expr {$floorplan_core_y0 + 0.5}]
set column_centres [lmap {x0 x1} $floorplan_lane_columns {expr {($x0 + $x1) / 2.0}}]
set lane_y 0.0
foreach lane {0 1 2 3} {
  set lane_y [expr {$lane_y + [lindex [centroid [dict get $groups lane$lane]] 1] / 4.0}]
}
set trunk_net [add_clock_buffer clk_otn_root $trunk_buffer $centre $trunk_y $otn_net]
set west_net [add_clock_buffer clk_otn_west $trunk_buffer [lindex $floorplan_lane_columns 2] $trunk_y $trunk_net]
set east_net [add_clock_buffer clk_otn_east $trunk_buffer [lindex $floorplan_lane_columns 6] $trunk_y $trunk_net]
set centre_net [add_clock_buffer clk_otn_centre $trunk_buffer $centre $trunk_y $trunk_net]
set tap_nets {}
foreach lane {0 1 2 3} branch [list $west_net $west_net $east_net $east_net] {
  set x [lindex $column_centres $lane]
  lappend tap_nets [add_clock_buffer clk_otn_tap$lane $trunk_buffer $x $lane_y $branch]
}
lassign [centroid [dict get $groups shared]] shared_x shared_y
lappend tap_nets [add_clock_buffer clk_otn_tap_shared $trunk_buffer $centre $shared_y $centre_net]

# Move each sink to its tap
foreach group {lane0 lane1 lane2 lane3 shared} tap_net $tap_nets {
  foreach iterm [dict get $groups $group] {
    $iterm disconnect
    $iterm connect $tap_net
  }
  puts "cts: tap [$tap_net getName] takes [llength [dict get $groups $group]] clk_otn sinks"
}
set trunk_cells [get_cells {clk_otn_root clk_otn_west clk_otn_east clk_otn_centre clk_otn_tap*}]
set_dont_touch $trunk_cells

# List the nets that get a tree: the taps, the other clocks' roots and every gated clock
set tree_nets [lmap net $tap_nets {$net getName}]
foreach port {clk_rx0 clk_rx1 clk_rx2 clk_rx3 clk_cfg} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL" && [lsearch -exact $macro_gate_nets [[$gated getNet] getName]] < 0} {
    lappend gated_nets [[$gated getNet] getName]
  }
}
lappend tree_nets {*}$gated_nets
puts "cts: trees for [llength $tree_nets] nets, [llength $gated_nets] of them behind clock gates"

# Build the trees; a tool hook may add options that bound skew
set tree_options {}
source_hook cts_options
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -clk_nets $tree_nets -sink_clustering_enable -balance_levels {*}$tree_options
detailed_placement

# Time the built trees
set ::clock_tree_built 1
read_constraints
free_test_ports
estimate_parasitics -placement

# Collect the clock nets below a net, through buffers and inverters
proc subtree_nets {net} {
  set nets [list $net]
  set index 0
  while {$index < [llength $nets]} {
    set current [lindex $nets $index]
    incr index
    foreach iterm [input_iterms $current] {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
}

proc early_arrival {iterm} {
  return [get_property [get_pins [pin_name $iterm]] arrival_min_rise]
}

# Register clock pins on the free leaves of a subtree, outside clock gates
proc free_leaves {nets} {
  set pins {}
  foreach net $nets {
    foreach iterm [input_iterms $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc mean_late {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [late_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_arrival {net} {
  set driver [driver_of_net $net]
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    return [list [get_property [get_ports [$port getName]] arrival_max_rise] {*}[bterm_location $port]]
  }
  return [list [late_arrival $driver] {*}[iterm_location $driver]]
}

proc bterm_location {bterm} {
  global dbu
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Read the worst slew at the loads of a net, at SS
proc net_slew {net} {
  set worst 0.0
  foreach iterm [input_iterms $net] {
    set pin [get_pins [pin_name $iterm]]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

# Aim the tree's estimated slews at 4/5 of the constraints' clock-path limit of
# 80 ps, which leaves room for the routed wires
set clock_slew_aim 64.0

# Connect a clock pin to the net of a tree that brings a measured arrival
# nearest to its target. The nets within reach are ranked by their driver's
# arrival and the wire to the pin, and the best few are tried and timed. A net
# whose slew the pin would take past the aim is passed over, and the pin stays
# where it was if every one is.
proc hang_on_tree {iterm nets target reach predict measure} {
  lassign [iterm_location $iterm] pin_x pin_y
  set ranked {}
  foreach net $nets {
    lassign [driver_arrival $net] arrival x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach || [driver_of_net $net] eq ""} {
      continue
    }
    set estimate [{*}$predict [expr {$arrival + 0.3 * $distance}]]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  set best [$iterm getNet]
  set best_error 1e30
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
    set net [lindex $candidate 1]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    if {[net_slew $net] > $::clock_slew_aim} {
      continue
    }
    set error [expr {abs([{*}$measure] - $target)}]
    if {$error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  $iterm disconnect
  $iterm connect $best
  estimate_parasitics -placement
  return $best
}

# Bring each gated branch level with the free leaves of its tree. The tree
# builder leaves gated branches late by the gate and their own tree, so the
# gate is first hung on an earlier net of the tree, and a gated branch that
# still comes early gets buffers after its gate.
proc gated_mean {gate} {
  return [mean_late [free_leaves [subtree_nets [[$gate findITerm GCLK] getNet]]]]
}

set level_rows {}
set trees [concat [lmap net $tap_nets {$net getName}] [lrange $tree_nets 5 9]]
foreach root $trees {
  set nets [subtree_nets [$block findNet $root]]
  set gates {}
  foreach net $nets {
    foreach iterm [input_iterms $net] {
      if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"
          && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  # Give the gates under a port a buffer of their own at their centroid. The
  # port net is the only one early enough for them, and its driver, which the
  # constraints model at the port, cannot drive them within the slew limit.
  set gate_driver ""
  set gate_drivers {}
  if {[driver_of_net [$block findNet $root]] eq "" && [llength $gates]} {
    # Move every gate onto it. A gate left on a net of the free tree is delayed
    # again by the buffers that level the free branches below, and comes out
    # about 55 ps late at SS. Where the buffer would pass the slew aim, it
    # drives two or three buffers that split the gates from west to east, so
    # that the port net still carries one gate buffer.
    # Put the buffer halfway from the port's pin to the gates, which halves the
    # port net's wire to it: at the gates' centroid it took the port net of
    # clk_rx2 to 85 ps at SS, behind the port's modelled driver.
    lassign [centroid [lmap gate $gates {$gate findITerm CLK}]] x y
    lassign [bterm_location [$block findBTerm $root]] pin_x pin_y
    set x [expr {($x + $pin_x) / 2.0}]
    set y [expr {($y + min($pin_y, $::floorplan_core_y1 - 1.0)) / 2.0}]
    set top_net [add_clock_buffer ${root}_gates BUFx12f_ASAP7_75t_L $x $y [$block findNet $root]]
    foreach gate $gates {
      set clock_pin [$gate findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $top_net
    }
    set gate_drivers [list $top_net]
    estimate_parasitics -placement
    set worst [net_slew $top_net]
    set by_x [lsort -real -index 0 [lmap gate $gates {list [lindex [iterm_location [$gate findITerm CLK]] 0] $gate}]]
    for {set parts 2} {$parts <= 3 && $worst > $::clock_slew_aim} {incr parts} {
      foreach net [lrange $gate_drivers 1 end] {
        foreach iterm [input_iterms $net] {
          $iterm disconnect
          $iterm connect $top_net
        }
        set buffer [[driver_of_net $net] getInst]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
      }
      set gate_drivers [list $top_net]
      for {set part 0} {$part < $parts} {incr part} {
        set first [expr {$part * [llength $by_x] / $parts}]
        set last [expr {($part + 1) * [llength $by_x] / $parts - 1}]
        set members [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
        lassign [centroid [lmap gate $members {$gate findITerm CLK}]] x y
        set part_net [add_clock_buffer ${root}_gates_part$part BUFx12f_ASAP7_75t_L $x $y $top_net]
        foreach gate $members {
          set clock_pin [$gate findITerm CLK]
          $clock_pin disconnect
          $clock_pin connect $part_net
        }
        lappend gate_drivers $part_net
      }
      estimate_parasitics -placement
      set worst 0.0
      foreach net $gate_drivers {
        set worst [expr {max($worst, [net_slew $net])}]
      }
    }
    if {$worst > $::clock_slew_aim} {
      error "cts: the gate buffers of $root pass the slew aim at [format {%.1f} $worst] ps"
    }
    set gate_driver [lindex $gate_drivers 0]
    lappend nets {*}$gate_drivers
  }

  # Go over the gates twice, since each move loads the nets that the others read
  foreach gate [concat $gates $gates] {
    set free_mean [mean_late [free_leaves $nets]]
    set clock_pin [$gate findITerm CLK]
    set before [gated_mean $gate]
    set branch_delay [expr {$before - [late_arrival $clock_pin]}]
    if {$gate_driver eq "" && $before - $free_mean > 12.0} {
      hang_on_tree $clock_pin $nets [expr {$free_mean - 3.0}] 80.0 [list expr $branch_delay +] [list gated_mean $gate]
    }
    set added 0
    while {$free_mean - [gated_mean $gate] > 12.0 && $added < 4} {
      set gated_net [[$gate findITerm GCLK] getNet]
      set name [string map {. _ / _ [ _ ] _ \\ {}} [$gate getName]]_level$added
      lassign [iterm_location [$gate findITerm GCLK]] x y
      insert_buffer -net [$gated_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      estimate_parasitics -placement
      incr added
    }
    lappend level_rows [format "%-56s %-24s %8.1f %9.1f %8.1f %2d" [$gate getName] $root $free_mean \
      $before [gated_mean $gate] $added]
  }

  # Delay the free branches under a port until the gated ones are level with
  # them. A gated branch carries the gate and a tree of its own, and stays
  # about 60 ps late at SS even from its own buffer, so each buffer goes in
  # between the port and every free load of the port net.
  if {$gate_driver ne ""} {
    set gated_leaves {}
    foreach gate $gates {
      lappend gated_leaves {*}[free_leaves [subtree_nets [[$gate findITerm GCLK] getNet]]]
    }
    set delayed 0
    set free_before [mean_late [free_leaves [subtree_nets [$block findNet $root]]]]
    while {[mean_late $gated_leaves] - [mean_late [free_leaves [subtree_nets [$block findNet $root]]]] > 12.0
           && $delayed < 6} {
      set port_net [$block findNet $root]
      set free_inputs {}
      foreach iterm [input_iterms $port_net] {
        if {![string match "${root}_gates*" [[$iterm getInst] getName]]} {
          lappend free_inputs $iterm
        }
      }
      lassign [centroid $free_inputs] x y
      set delayed_net [add_clock_buffer ${root}_free_delay$delayed BUFx4_ASAP7_75t_L $x $y $port_net]
      foreach iterm $free_inputs {
        $iterm disconnect
        $iterm connect $delayed_net
      }
      estimate_parasitics -placement
      incr delayed
    }
    puts [format "cts: free branches of %s %.1f ps, now %.1f ps, gated ones %.1f ps, %d buffers" $root $free_before \
      [mean_late [free_leaves [subtree_nets [$block findNet $root]]]] [mean_late $gated_leaves] $delayed]
  }

  if {$gate_driver ne ""} {
    puts "cts: [llength $gates] gates of $root on [llength $gate_drivers] buffers of their own"
  }
}
set level_file [open $stage_dir/gated_levels.txt w]
puts $level_file [format "%-56s %-24s %8s %9s %8s %2s" gate tree free_ps before_ps after_ps buffers]
puts $level_file [join $level_rows "\n"]
close $level_file

# Bring the shared tap level with the lane taps. Its tree has about 150 sinks
# against about 1,100 on each lane tap, so it comes out early by the depth of
# the larger trees, which puts the south port registers far from the mean
# clock arrival. Buffers between the trunk and its tap buffer delay it, until
# the gap is under half a buffer's delay.
proc tap_mean {net_name} {
  return [mean_late [free_leaves [subtree_nets [[ord::get_db_block] findNet $net_name]]]]
}
set lane_mean 0.0
foreach lane {0 1 2 3} {
  set lane_mean [expr {$lane_mean + [tap_mean clk_otn_tap${lane}_net] / 4.0}]
}
set shared_before [tap_mean clk_otn_tap_shared_net]
set shared_buffers 0
while {$lane_mean - [tap_mean clk_otn_tap_shared_net] > 12.0 && $shared_buffers < 10} {
  set tap_input [[$block findInst clk_otn_tap_shared] findITerm A]
  set delayed [add_clock_buffer clk_otn_shared_delay$shared_buffers BUFx4_ASAP7_75t_L \
    $centre [expr {$trunk_y + 1.0}] [$tap_input getNet]]
  unset_dont_touch [get_cells clk_otn_tap_shared]
  $tap_input disconnect
  $tap_input connect $delayed
  set_dont_touch [get_cells {clk_otn_tap_shared clk_otn_shared_delay*}]
  estimate_parasitics -placement
  incr shared_buffers
}
puts "cts: shared tap [format {%.1f} $shared_before] ps, now [format {%.1f} [tap_mean clk_otn_tap_shared_net]] ps, lane taps [format {%.1f} $lane_mean] ps, $shared_buffers buffers"

detailed_placement

# Realize the SRAM clock offsets, last of all the steps that move arrivals.
# Each SRAM clock pin gets a buffer of its own beside it, fed from the net of
# its lane's tree and sized so that its late arrival at SS comes nearest to the
# scheduled offset from the mean of the clk_otn registers. The mean is taken
# over the registers that have no offset, as the clock-tree check takes it.
set macro_offset -60.0
set offset_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

set reference_pins {}
foreach pin [all_registers -clock clk_otn -edge_triggered -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    lappend reference_pins [get_full_name $pin]
  }
}
puts "cts: offsets are set from the mean of [llength $reference_pins] clk_otn register clock pins"

proc reference_arrival {} {
  set sum 0.0
  foreach name $::reference_pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $::reference_pins]}]
}

proc iterm_pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc offset_error {clock_pin target} {
  estimate_parasitics -placement
  return [expr {[late_arrival $clock_pin] - $target}]
}

# Hang a macro's own clock gate straight on a net of its lane's tree or on
# the lane's trunk branch, and size it. With a buffer in front of it, the gate
# brought the macro about 25 ps later than its offset even from the lane's
# tap, so the gate itself is the last stage of the offset.
set gate_masters {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx5_ASAP7_75t_L}
proc realize_gate_offset {record target} {
  global block db gate_masters
  lassign $record inst name lane gate
  set clock_pin [$inst findITerm clk]
  set input [$gate findITerm CLK]
  lassign [iterm_location $input] x y
  set branch [expr {$lane < 2 ? "clk_otn_west_net" : "clk_otn_east_net"}]
  set ranked {}
  foreach net [concat [list [$block findNet $branch] [$block findNet clk_otn_sram_tap${lane}_net]] \
                 [subtree_nets [$block findNet clk_otn_tap${lane}_net]]] {
    lassign [driver_arrival $net] arrival driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > 90.0} {
      continue
    }
    set estimate [expr {$arrival + 0.3 * $distance + 30.0}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  if {[llength $ranked] == 0} {
    error "cts: no clk_otn net of lane $lane within 90 um of [$gate getName]"
  }
  set best_net ""
  set best_error 1e30
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    set error [offset_error $clock_pin $target]
    if {[net_slew $net] > $::clock_slew_aim || [net_slew [$clock_pin getNet]] > $::clock_slew_aim} {
      continue
    }
    if {abs($error) < abs($best_error)} {
      set best_net $net
      set best_error $error
    }
  }
  if {$best_net eq ""} {
    error "cts: every clk_otn net of lane $lane near [$gate getName] would pass the slew aim"
  }
  $input disconnect
  $input connect $best_net
  set best_master [[$gate getMaster] getName]
  foreach master $gate_masters {
    $gate swapMaster [$db findMaster $master]
    set error [offset_error $clock_pin $target]
    if {[net_slew $best_net] > $::clock_slew_aim || [net_slew [$clock_pin getNet]] > $::clock_slew_aim} {
      continue
    }
    if {abs($error) < abs($best_error)} {
      set best_master $master
      set best_error $error
    }
  }
  $gate swapMaster [$db findMaster $best_master]
  return [list [$best_net getName] $best_master [offset_error $clock_pin $target]]
}

# Try the best few nets with a mid-size buffer, then every size on the best net
proc realize_offset {record target} {
  global block db offset_buffers
  lassign $record inst buffer_name lane gate
  if {$gate ne ""} {
    return [realize_gate_offset $record $target]
  }
  set clock_pin [$inst findITerm clk]
  set buffer [$block findInst $buffer_name]
  set input [$buffer findITerm A]
  lassign [iterm_location $input] x y
  set ranked {}
  foreach net [subtree_nets [$block findNet clk_otn_tap${lane}_net]] {
    if {[string match clk_otn_sram* [$net getName]]} {
      continue
    }
    lassign [driver_arrival $net] arrival driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance > 60.0} {
      continue
    }
    set estimate [expr {$arrival + 0.3 * $distance + 20.0}]
    lappend ranked [list [expr {abs($estimate - $target)}] $net]
  }
  if {[llength $ranked] == 0} {
    error "cts: no clk_otn net of lane $lane within 60 um of $buffer_name"
  }
  $buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
  set best_net ""
  set best_error 1e30
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    set error [offset_error $clock_pin $target]
    if {[net_slew $net] > $::clock_slew_aim} {
      continue
    }
    if {abs($error) < abs($best_error)} {
      set best_net $net
      set best_error $error
    }
  }
  if {$best_net eq ""} {
    error "cts: every clk_otn net of lane $lane near $buffer_name would pass the slew aim"
  }
  $input disconnect
  $input connect $best_net
  set best_master BUFx4_ASAP7_75t_L
  foreach master $offset_buffers {
    $buffer swapMaster [$db findMaster $master]
    set error [offset_error $clock_pin $target]
    if {[net_slew $best_net] > $::clock_slew_aim || [net_slew [$clock_pin getNet]] > $::clock_slew_aim} {
      continue
    }
    if {abs($error) < abs($best_error)} {
      set best_master $master
      set best_error $error
    }
  }
  $buffer swapMaster [$db findMaster $best_master]
  return [list [$best_net getName] $best_master [offset_error $clock_pin $target]]
}

# Hang each SRAM's own clock gate on its lane's tap for a start, or give an
# ungated SRAM clock pin a buffer beside it, outside the macro's halo
set offset_records {}
set lane_gates [dict create]
foreach record $macro_pins {
  lassign $record inst old_net gate
  regexp {^u_lane([0-3])[./]u_buffer[./]u_sram_(\w+)[./]} [$inst getName] -> lane half
  set clock_pin [$inst findITerm clk]
  lassign [iterm_pin_location $clock_pin] pin_x pin_y
  lassign [iterm_location $clock_pin] centre_x centre_y
  set side [expr {$pin_x < $centre_x ? -1.0 : 1.0}]
  set name clk_otn_sram${lane}_$half
  if {$gate ne ""} {
    [$gate findITerm CLK] connect [$block findNet clk_otn_tap${lane}_net]
    dict lappend lane_gates $lane [$gate findITerm CLK]
    set name [$gate getName]
  } else {
    set output [add_clock_buffer $name BUFx4_ASAP7_75t_L [expr {$pin_x + $side * 3.5}] [expr {$pin_y - 1.0}] \
      [$block findNet clk_otn_tap${lane}_net]]
    $clock_pin connect $output
  }
  lappend offset_records [list $inst $name $lane $gate]
}

# Give each lane's SRAM gates a tap of their own from the lane's trunk branch,
# at their centroid. Both gates on the lane tap's net took it past the slew aim
# over their long wires, and a gate on a lower net of the tree came 43 ps late.
dict for {lane pins} $lane_gates {
  lassign [centroid $pins] x y
  set branch [$block findNet [expr {$lane < 2 ? "clk_otn_west_net" : "clk_otn_east_net"}]]
  set sram_tap [add_clock_buffer clk_otn_sram_tap$lane BUFx12f_ASAP7_75t_L $x $y $branch]
  foreach pin $pins {
    $pin disconnect
    $pin connect $sram_tap
  }
}
detailed_placement

set reference [reference_arrival]
set offset_rows [dict create]
foreach record $offset_records {
  lassign [realize_offset $record [expr {$reference + $macro_offset}]] net master error
  dict set offset_rows [lindex $record 1] [list $net $master $error]
  puts "cts: [lindex $record 1] on $net as $master, [format {%.1f} $error] ps from its target"
}
foreach record $offset_records {
  set_dont_touch [get_cells [lindex $record 1]]
}
set_dont_touch [get_cells clk_otn_sram_tap*]

# Repair setup and hold at both corners, counting the hold buffers. Setup
# repair touches failing paths alone, because setup is met here and the
# whole-design sizing was seen to trade away 40 ps on the mapper sum chains
# that routing could not win back.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -few_cells
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
time_scan_inputs_for_hold
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# Trim any offset that repair and legalization moved by more than 5 ps, and
# repair hold again behind a trimmed one
estimate_parasitics -placement
set moved_reference [reference_arrival]
puts "cts: repair moved the clk_otn register mean by [format {%.1f} [expr {$moved_reference - $reference}]] ps"
set trimmed 0
foreach record $offset_records {
  set name [lindex $record 1]
  set target [expr {$moved_reference + $macro_offset}]
  set error [offset_error [[lindex $record 0] findITerm clk] $target]
  if {abs($error) > 5.0} {
    unset_dont_touch [get_cells $name]
    lassign [realize_offset $record $target] net master error
    set_dont_touch [get_cells $name]
    puts "cts: $name trimmed to $net as $master, [format {%.1f} $error] ps from its target"
    incr trimmed
  }
  dict set offset_rows $name [lreplace [dict get $offset_rows $name] 2 2 $error]
}
if {$trimmed} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing -hold -hold_margin 5
  detailed_placement
  check_placement -verbose
}

set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# Report timing, the trees and the offsets
estimate_parasitics -placement
report_clock_slack $stage_dir/clock_slack.txt ss
report_clock_slack $stage_dir/hold_slack_ff.txt ff min
report_clock_slack $stage_dir/hold_slack_ss.txt ss min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_paths.txt
report_clock_skew > $stage_dir/clock_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

set tree_file [open $stage_dir/clock_trees.txt w]
puts $tree_file [format "%-18s %7s %9s %9s %9s %9s %9s" tree sinks late_min late_max late_mean early_min early_max]
foreach root $trees {
  set leaves {}
  foreach net [subtree_nets [$block findNet $root]] {
    foreach iterm [input_iterms $net] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^SDFH} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $iterm
      }
    }
    foreach iterm [input_iterms $net] {
      set gate [$iterm getInst]
      if {[regexp {^ICG} [[$gate getMaster] getName]] && [[$gate findITerm GCLK] getNet] ne "NULL"} {
        lappend leaves {*}[free_leaves [subtree_nets [[$gate findITerm GCLK] getNet]]]
      }
    }
  }
  set late [lsort -real [lmap pin $leaves {late_arrival $pin}]]
  set early [lsort -real [lmap pin $leaves {early_arrival $pin}]]
  if {[llength $late] == 0} {
    continue
  }
  puts $tree_file [format "%-18s %7d %9.1f %9.1f %9.1f %9.1f %9.1f" $root [llength $late] \
    [lindex $late 0] [lindex $late end] [mean_late $leaves] [lindex $early 0] [lindex $early end]]
}
close $tree_file

# Write the offset schedule that the clock-tree check compares the sinks with
set schedule_file [open $stage_dir/offsets.tsv w]
puts $schedule_file "# sink pattern, scheduled offset in ps at SS, path served, path that pays"
puts $schedule_file [join [list u_lane*.u_buffer.u_sram_*.u_macro $macro_offset \
  "SRAM read (clock to rd_out into the read register), and the SRAM's 50 ps hold at its inputs" \
  "register to SRAM address and write inputs, setup"] "\t"]
close $schedule_file

set offset_file [open $stage_dir/offsets.txt w]
set reference [reference_arrival]
puts $offset_file [format "%-38s %-44s %-26s %-22s %9s %9s %9s" sink driver net cell target_ps late_ps offset_ps]
foreach record $offset_records {
  lassign $record inst name lane gate
  lassign [dict get $offset_rows $name] net master
  set arrival [late_arrival [$inst findITerm clk]]
  puts $offset_file [format "%-38s %-44s %-26s %-22s %9.1f %9.1f %9.1f" [$inst getName] $name $net $master \
    [expr {$reference + $macro_offset}] $arrival [expr {$arrival - $reference}]]
}
close $offset_file

set hold_file [open $stage_dir/hold_buffers.txt w]
puts $hold_file [format "hold_buffers %d" $hold_count]
puts $hold_file [format "hold_buffer_area_um2 %.2f" $hold_area]
puts $hold_file [format "standard_cell_area_um2 %.2f" $cell_area]
puts $hold_file [format "hold_buffer_share %.2f%%" [expr {100.0 * $hold_area / $cell_area}]]
close $hold_file
puts "cts: [format {%d hold buffers, %.1f um2, %.2f%% of standard-cell area} $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]"

report_design_area
write_layout_settings $stage_dir/layout_settings.json
save_stage cts
