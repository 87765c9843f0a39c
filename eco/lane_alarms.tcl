# Lane alarms as a layout ECO

source [file join [file dirname [info script]] .. flow setup.tcl]

set base_dir $::env(ECO_BASE_DIR)
set cells_file $::env(ECO_CELLS)
set stage $::env(ECO_STAGE)
set work_dir $build/alarm_eco
set route_dir $build/route
file mkdir $work_dir $route_dir $build/scan_stitch
set ::clock_tree_built 1

# Clock-tree slew limit of the constraints, the aim for a leaf after the ECO,
# and the most new sinks that one leaf takes
set clock_slew_limit 80.0
set clock_slew_aim 70.0
set leaf_sink_cap 6
set leaf_candidates 12

# Scan enable is static in shift, so a net of its tree may take a few more loads
set scan_enable_added 4

proc say {text} {
  puts "alarm_eco: $text"
  flush stdout
}

proc fail {text} {
  error "alarm_eco: $text"
}

proc open_database {odb} {
  read_views
  read_db $odb
  read_constraints
  apply_settings
  free_test_ports
}

proc read_extracted {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc object_centre {object} {
  if {[is_port $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [centre [$object getInst]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {iterm} {
  return [get_pins [pin_name $iterm]]
}

# Worst slew at the loads of a net, over both transitions
proc net_slew {net} {
  set worst 0.0
  foreach iterm [loads_of $net] {
    set pin [sta_pin $iterm]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

proc write_names {file names} {
  set out [open $file w]
  foreach name [lsort -unique $names] {
    puts $out $name
  }
  close $out
}

proc read_names {file} {
  set in [open $file]
  set names [split [string trim [read $in]] "\n"]
  close $in
  return $names
}

proc write_part {file lines} {
  set out [open $file w]
  puts $out [join $lines "\n"]
  close $out
}

proc timing_figures {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set line [format "%s setup_ps %.1f hold_ps %.1f" $label $setup $hold]
  say "timing $line"
  return $line
}

# Time the scan inputs from a chain file that another folder holds
proc time_scan_inputs_from {folder} {
  set own $::build
  set ::build $folder
  time_scan_inputs_for_hold
  set ::build $own
}

proc new_instance_names {} {
  global eco_flops eco_gates
  set names {}
  foreach flop $eco_flops {
    lappend names [lindex $flop 0]
  }
  foreach gate $eco_gates {
    lappend names [lindex $gate 0]
  }
  return $names
}

source $cells_file

# ---------------------------------------------------------------------------
# Edit: copy the cells, move the read data ports, place
if {$stage eq "edit"} {
  open_database $base_dir/final/final.odb
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Record release 1.0's timing from its extracted wires
  read_extracted $base_dir/eco/eco.spef
  time_scan_inputs_from $base_dir
  set timing_before [timing_figures before]
  report_clock_slack $work_dir/clock_slack_before.txt ss
  report_clock_slack $work_dir/hold_slack_ff_before.txt ff min
  report_clock_slack $work_dir/hold_slack_ss_before.txt ss min

  # Note every start cell's place and status
  remove_fillers
  set start_cells [dict create]
  foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach name [new_instance_names] {
    if {[dict exists $start_cells $name]} {
      fail "the database already holds an instance named $name"
    }
  }
  say "[dict size $start_cells] start cells, [llength $eco_flops] flip-flops and [llength $eco_gates] gates to add"

  set changed_nets {}
  set created_nets 0
  set new_nets [dict create]
  set port_taps [dict create]

  # Resolve a connection of the cell file to a net of the database
  proc reference_net {reference} {
    global block new_nets changed_nets port_taps
    set kind [lindex $reference 0]
    switch -- $kind {
      new {
        set name [lindex $reference 1]
        if {![dict exists $new_nets $name]} {
          if {[$block findNet $name] ne "NULL"} {
            fail "the database already holds a net named $name"
          }
          set net [odb::dbNet_create $block $name]
          dict set new_nets $name $net
          incr ::created_nets
        }
        return [dict get $new_nets $name]
      }
      register {
        lassign $reference kind name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
          fail "no scan flip-flop $name in the database"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          fail "$name has no net on its pin $pin"
        }
        lappend changed_nets [[$iterm getNet] getName]
        return [$iterm getNet]
      }
      macro {
        lassign $reference kind name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
          fail "no net on the macro pin $name/$pin"
        }
        lappend changed_nets [[[$inst findITerm $pin] getNet] getName]
        return [[$inst findITerm $pin] getNet]
      }
      port {
        set name [lindex $reference 1]
        if {[dict exists $port_taps $name]} {
          return [dict get $port_taps $name]
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [$bterm getIoType] ne "INPUT"} {
          fail "no input port $name with a net"
        }
        set net [$bterm getNet]

        # Read an input behind its port buffer, where it has one
        set loads [loads_of $net]
        if {[llength $loads] == 1} {
          set inst [[lindex $loads 0] getInst]
          set output [$inst findITerm Y]
          if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            set net [$output getNet]
          }
        }
        lappend changed_nets [$net getName]
        dict set port_taps $name $net
        return $net
      }
    }
    fail "unknown connection '$reference'"
  }

  # Move each read data port onto its copied gate, keeping an output buffer at the pin
  set old_drivers {}
  set port_moves {}
  foreach output $eco_outputs {
    lassign $output port kind name
    if {$kind ne "new"} {
      fail "port $port is to be driven by '$kind', not by a copied gate"
    }
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      fail "no output port $port with a net"
    }
    set port_net [$bterm getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL" || [is_port $driver]} {
      fail "port $port has no driving cell"
    }
    set driver_inst [$driver getInst]
    set inputs [inputs_of $driver_inst]
    if {[regexp {^BUF} [[$driver_inst getMaster] getName]] && [llength $inputs] == 1
        && [llength [$port_net getITerms]] == 1} {
      set buffer_input [lindex $inputs 0]
      set old_net [$buffer_input getNet]
      lappend old_drivers [[driver_of $old_net] getInst]
      lappend changed_nets [$old_net getName]
      $buffer_input disconnect
      $buffer_input connect [reference_net [list new $name]]
      lappend port_moves "$port: output buffer [$driver_inst getName] now reads $name"
    } else {
      $driver disconnect
      lappend old_drivers $driver_inst
      dict set new_nets $name $port_net
      lappend changed_nets [$port_net getName]
      lappend port_moves "$port: [$driver_inst getName] ([[$driver_inst getMaster] getName]) taken off, the copied gate drives the port net"
    }
  }
  foreach move $port_moves {
    say "port $move"
  }

  # Create the flip-flops as the scan twins of the synthesized ones
  set new_insts {}
  foreach flop $eco_flops {
    lassign $flop name master clock_port
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
      fail "$name is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      fail "no master SDFHx${drive}_ASAP7_75t_$vt for $name"
    }
    set inst [odb::dbInst_create $block $twin $name]
    foreach connection [lrange $flop 3 end] {
      set pin [lindex $connection 0]
      [$inst findITerm $pin] connect [reference_net [lrange $connection 1 end]]
    }
    lappend new_insts $inst
  }

  # Create the copied gates
  foreach gate $eco_gates {
    lassign $gate name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach connection [lrange $gate 2 end] {
      set pin [lindex $connection 0]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        fail "$master_name has no pin $pin"
      }
      $iterm connect [reference_net [lrange $connection 1 end]]
    }
    lappend new_insts $inst
  }

  # Move each changed start register's D pin onto its copied cone
  set register_moves {}
  set old_nets {}
  foreach change $eco_changed {
    lassign $change name connection
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
      fail "no scan flip-flop $name to move onto its copied cone"
    }
    set pin [lindex $connection 0]
    set iterm [$inst findITerm $pin]
    set old_net [$iterm getNet]
    if {$old_net eq "NULL"} {
      fail "$name has no net on its pin $pin"
    }
    set new_net [reference_net [lrange $connection 1 end]]
    $iterm disconnect
    $iterm connect $new_net
    lappend old_nets $old_net
    lappend changed_nets [$old_net getName]
    lappend register_moves "$name/$pin: [$old_net getName] -> [$new_net getName]"
  }
  foreach move $register_moves {
    say "register $move"
  }
  dict for {name net} $new_nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      fail "net $name has [llength [$net getITerms]] pins only"
    }
  }

  # Remove what drove the moved pins once it drives nothing, and what fed only
  # that, back to the registers, ports and macros
  set removed {}
  proc sweep_inst {inst} {
    global removed changed_nets
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|ICG|TAP)} $master] || [[$inst getMaster] isBlock]} {
      return
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
          return
        }
      }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      } else {
        lappend inputs $net
        lappend changed_nets [$net getName]
      }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    foreach name [lsort -unique [lmap net $inputs {$net getName}]] {
      sweep_net $name
    }
  }
  proc sweep_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
      return
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_port $driver]} {
      sweep_inst [$driver getInst]
    }
  }
  foreach inst $old_drivers {
    sweep_inst $inst
  }
  foreach net [lsort -unique [lmap net $old_nets {$net getName}]] {
    sweep_net $net
  }
  set removed_counts [dict create]
  foreach line $removed {
    dict incr removed_counts [lindex $line 1]
  }
  say "[llength $removed] start cells removed: [join [lmap {master count} $removed_counts {set _ "$count $master"}] {, }]"
  global_connect

  # Clock port of a start flip-flop, through buffers, inverters and clock gates
  set start_domains [dict create]
  proc start_domain {inst} {
    global start_domains
    if {[dict exists $start_domains $inst]} {
      return [dict get $start_domains $inst]
    }
    set clocks {}
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
          break
        }
        if {[is_port $driver]} {
          set clocks [list [$driver getName]]
          break
        }
        set source [$driver getInst]
        set input [expr {[regexp {^ICG} [[$source getMaster] getName]] ? [$source findITerm CLK] : [lindex [inputs_of $source] 0]}]
        set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
      }
    }
    dict set start_domains $inst $clocks
    return $clocks
  }

  # Give each new cell the clocks of the new flip-flops that its output
  # reaches, or failing that, of those that feed it
  set domains [dict create]
  foreach flop $eco_flops {
    dict set domains [$block findInst [lindex $flop 0]] [list [lindex $flop 2]]
  }
  foreach change $eco_changed {
    set inst [$block findInst [lindex $change 0]]
    dict set domains $inst [start_domain $inst]
  }
  foreach direction {forward backward} {
    for {set round 0} {$round < 64} {incr round} {
      set grown 0
      foreach inst $new_insts {
        if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
          continue
        }
        if {$direction eq "backward" && [dict exists $domains $inst]} {
          continue
        }
        set clocks {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial]} {
            continue
          }
          if {($direction eq "forward") != [$iterm isOutputSignal]} {
            continue
          }
          foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && ([$other isOutputSignal] != [$iterm isOutputSignal])
                && [dict exists $domains $other_inst]} {
              lappend clocks {*}[dict get $domains $other_inst]
            }
          }
        }
        set clocks [lsort -unique $clocks]
        if {[llength $clocks] && (![dict exists $domains $inst] || [dict get $domains $inst] ne $clocks)} {
          dict set domains $inst $clocks
          set grown 1
        }
      }
      if {!$grown} {
        break
      }
    }
  }

  proc shares_clock {inst other} {
    global domains
    set own [expr {[dict exists $domains $inst] ? [dict get $domains $inst] : {}}]
    set theirs [expr {[dict exists $domains $other] ? [dict get $domains $other] : [start_domain $other]}]
    if {$own eq "" || $theirs eq ""} {
      return 1
    }

    # A flip-flop follows only cells of its own clock alone
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      foreach clock $theirs {
        if {$clock ni $own} {
          return 0
        }
      }
      return 1
    }
    foreach clock $own {
      if {$clock in $theirs} {
        return 1
      }
    }
    return 0
  }

  # Aim each new cell at the centroid of its connected pins, new cells' pins
  # taking the places that the previous round gave them. Pins of another
  # clock's cells count only where no pin shares the cell's clock, and a
  # flip-flop passes over gates that also serve another clock, so that a
  # synchronizer sits with its own clock's logic and the crossing wire is the
  # long one. A start net of more than ten pins counts by its driver alone,
  # which keeps a reset or test net's spread from pulling the cell to the
  # middle of the block.
  set targets [dict create]
  foreach inst $new_insts {
    dict set targets $inst {}
  }
  for {set round 0} {$round < 200} {incr round} {
    set next [dict create]
    foreach inst $new_insts {
      set places {}
      set foreign {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        set others [$net getITerms]
        if {![dict exists $new_nets [$net getName]] && [llength $others] > 10} {
          set driver [driver_of $net]
          set others [expr {$driver eq "NULL" || [is_port $driver] ? {} : [list $driver]}]
        }
        foreach other $others {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $targets $other_inst]} {
            set place [dict get $targets $other_inst]
            if {$place eq ""} {
              continue
            }
          } else {
            set place [centre $other_inst]
          }
          if {[shares_clock $inst $other_inst]} {
            lappend places $place
          } else {
            lappend foreign $place
          }
        }
        foreach bterm [$net getBTerms] {
          lappend places [object_centre $bterm]
        }
      }
      if {[llength $places] == 0} {
        set places $foreign
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach place $places {
        set sum_x [expr {$sum_x + [lindex $place 0]}]
        set sum_y [expr {$sum_y + [lindex $place 1]}]
      }
      set count [llength $places]
      dict set next $inst [expr {$count ? [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] : ""}]
    }
    set targets $next
  }
  set core [$block getCoreArea]
  foreach inst $new_insts {
    set place [dict get $targets $inst]
    if {$place eq ""} {
      fail "[$inst getName] connects to no placed pin"
    }
    set master [$inst getMaster]
    set x [expr {min(max([lindex $place 0] - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([lindex $place 1] - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set targets $inst [list $x $y]
  }

  # Legalize the new cells alone: every start cell is locked meanwhile
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # Pad the new cells by a site on each side, which spreads the copied read
  # logic enough that its wires find tracks beside the SRAMs
  set_placement_padding -instances [get_cells [lmap inst $new_insts {$inst getName}]] -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Check that no start cell moved
  set moved_start 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [dict get $start_cells $name] ne [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved_start
      say "start cell $name moved"
    }
  }
  if {$moved_start} {
    fail "$moved_start start cells moved"
  }

  # Record how far legalization took each new cell from its aim
  set moves {}
  set largest 0.0
  set total 0.0
  foreach inst $new_insts {
    set move [distance [dict get $targets $inst] [$inst getLocation]]
    set total [expr {$total + $move}]
    set largest [expr {max($largest, $move)}]
    lappend moves [format "placed %-64s %-22s %8.2f %8.2f moved %6.2f um" [$inst getName] \
      [[$inst getMaster] getName] {*}[lmap value [$inst getLocation] {expr {$value / double($dbu)}}] $move]
  }
  say [format "%d new cells placed, %.2f um mean and %.2f um largest move from their aims" \
    [llength $new_insts] [expr {$total / [llength $new_insts]}] $largest]

  foreach name [dict keys $new_nets] {
    lappend changed_nets $name
  }
  set kept_nets {}
  foreach name [lsort -unique $changed_nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept_nets $name
    }
  }
  write_names $work_dir/edit_nets.txt $kept_nets
  write_part $work_dir/edit_summary.txt [concat \
    [list "# edit" $timing_before \
      "cells_added [llength $new_insts]" "flip_flops_added [llength $eco_flops]" "gates_added [llength $eco_gates]" \
      "nets_added $created_nets" \
      "registers_moved_onto_copies [llength $register_moves]" \
      "cells_removed [llength $removed]" "start_cells_moved $moved_start" \
      [format "placement_move_mean_um %.2f" [expr {$total / [llength $new_insts]}]] \
      [format "placement_move_largest_um %.2f" $largest]] \
    [lmap line $port_moves {set line "port $line"}] \
    [lmap line $register_moves {set line "register $line"}] \
    [lmap line $removed {set line "removed $line"}] $moves]
  write_db $work_dir/edit.odb
  say "edit stage saved in $work_dir/edit.odb"
  exit
}

# ---------------------------------------------------------------------------
# Connect: clock, scan enable and scan chains of the new flip-flops
if {$stage eq "connect" || $stage eq "clock"} {
  open_database $work_dir/edit.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changed_nets {}

  set new_flops {}
  foreach flop $eco_flops {
    set inst [$block findInst [lindex $flop 0]]
    if {$inst eq "NULL"} {
      fail "the edit stage holds no [lindex $flop 0]"
    }
    lappend new_flops [list $inst [lindex $flop 2]]
  }

  # Trace a clock net up to its port. The answer is the port, the clock gate
  # met on the way, or the first cell that is no buffer or inverter, with the
  # count of inverters passed.
  proc clock_source {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return [list none "" $inverters]
      }
      if {[is_port $driver]} {
        return [list port [$driver getName] $inverters]
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^ICG} $master] || [[$driver getMTerm] getName] eq "GCLK"} {
        return [list gate [$inst getName] $inverters]
      }
      set inputs [inputs_of $inst]
      if {![regexp {^(BUF|INV|CKINV)} $master] || [llength $inputs] != 1} {
        return [list cell "[$inst getName] ($master)" $inverters]
      }
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inverters
      }
      set net [[lindex $inputs 0] getNet]
    }
    return [list deep "" $inverters]
  }

  # List the leaves of a clock: nets that a buffer or inverter drives and
  # that feed flip-flop clock pins, walking through clock gates too
  proc clock_leaves {port} {
    global block
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set flops 0
      set macros 0
      foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [$inst findITerm [expr {[regexp {^ICG} $master] ? "GCLK" : "Y"}]]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        } elseif {[[$inst getMaster] isBlock]} {
          incr macros
        } elseif {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          incr flops
        }
      }
      set driver [driver_of $net]
      if {$flops && !$macros && $driver ne "NULL" && ![is_port $driver]} {
        lappend leaves $net
      }
    }
    return $leaves
  }

  proc net_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
      lappend places [centre [$iterm getInst]]
    }
    return $places
  }

  proc nearest {place places} {
    set best 1e30
    foreach other $places {
      set best [expr {min($best, [distance $place $other])}]
    }
    return $best
  }

  # Read each leaf's slew from the release's extracted wires, then from
  # placement estimates, so that a new sink's share can be added to the former
  read_extracted $base_dir/eco/eco.spef
  set leaves [dict create]
  set slew_extracted [dict create]
  foreach port [lsort -unique [lmap flop $new_flops {lindex $flop 1}]] {
    dict set leaves $port [clock_leaves $port]
    foreach net [dict get $leaves $port] {
      dict set slew_extracted $net [net_slew $net]
    }
    say "clock $port: [llength [dict get $leaves $port]] leaves"
  }
  estimate_parasitics -placement
  set slew_estimated [dict create]
  dict for {port nets} $leaves {
    foreach net $nets {
      dict set slew_estimated $net [net_slew $net]
    }
  }

  proc slew_after {net} {
    global slew_extracted slew_estimated
    estimate_parasitics -placement
    set estimate [net_slew $net]
    return [list [expr {[dict get $slew_extracted $net] + $estimate - [dict get $slew_estimated $net]}] $estimate]
  }

  # Judge a leaf for a flip-flop, before its clock pin is connected
  proc leaf_fault {net port} {
    global added_sinks leaf_sink_cap
    lassign [clock_source $net] kind name inverters
    switch -- $kind {
      gate {
        return "clock gate $name controls it"
      }
      port {
        if {$name ne $port} {
          return "it belongs to $name"
        }
        if {$inverters % 2} {
          return "$inverters inverters lie between it and $port"
        }
      }
      default {
        return "its path to $port passes $kind $name, which is no buffer or inverter"
      }
    }
    set name [$net getName]
    if {[dict exists $added_sinks $name] && [dict get $added_sinks $name] >= $leaf_sink_cap} {
      return "it already takes $leaf_sink_cap new sinks"
    }
    return ""
  }

  # The clock step may be forced onto one leaf, to see its checks fail
  set forced_leaf [expr {[info exists ::env(ECO_FORCE_LEAF)] ? $::env(ECO_FORCE_LEAF) : ""}]
  if {$forced_leaf ne ""} {
    set forced_net [$block findNet $forced_leaf]
    if {$forced_net eq "NULL"} {
      fail "no net $forced_leaf to force"
    }
    lassign [clock_source $forced_net] kind forced_port
    while {$kind eq "gate"} {
      lassign [clock_source [[[$block findInst $forced_port] findITerm CLK] getNet]] kind forced_port
    }
    say "clock choice forced onto $forced_leaf for the first flip-flop of $forced_port"
  }

  set added_sinks [dict create]
  set clock_rows {}
  foreach flop $new_flops {
    lassign $flop inst port
    set clock_pin [$inst findITerm CLK]
    set place [centre $inst]
    if {$forced_leaf ne ""} {
      if {$port ne $forced_port} {
        continue
      }
      set candidates [list [list 0.0 $forced_net]]
    } else {
      set candidates {}
      foreach net [dict get $leaves $port] {
        lappend candidates [list [nearest $place [net_places $net]] $net]
      }
      set candidates [lrange [lsort -real -index 0 $candidates] 0 [expr {$leaf_candidates - 1}]]
    }
    set chosen ""
    foreach candidate $candidates {
      lassign $candidate gap net
      set fault [leaf_fault $net $port]
      if {$fault eq ""} {
        $clock_pin connect $net
        lassign [slew_after $net] slew estimate
        if {$slew > $clock_slew_aim} {
          set fault [format "its slew would reach %.1f ps, over the %.1f ps aim" $slew $clock_slew_aim]
          $clock_pin disconnect
        }
      }
      if {$fault ne ""} {
        if {$forced_leaf ne ""} {
          fail "clock: forced leaf [$net getName] for [$inst getName] fails: $fault"
        }
        say [format "clock: %s: leaf %s at %.1f um passed over: %s" [$inst getName] [$net getName] $gap $fault]
        continue
      }
      set chosen $net
      dict incr added_sinks [$net getName]
      set row [format "%-62s %-8s %-34s %5.1f um, slew %5.1f ps before, %5.1f ps after (placement estimate %5.1f ps)" \
        [$inst getName] $port [$net getName] $gap [dict get $slew_extracted $net] $slew $estimate]
      lappend clock_rows $row
      say "clock: $row"
      lappend changed_nets [$net getName]
      break
    }
    if {$chosen eq ""} {
      fail "clock: no leaf of $port within reach of [$inst getName] passes its checks"
    }
    if {$forced_leaf ne ""} {
      fail "clock: forced leaf $forced_leaf passed its checks for [$inst getName]"
    }
  }
  if {$forced_leaf ne ""} {
    fail "clock: no new flip-flop is clocked from $forced_port"
  }
  if {$stage eq "clock"} {
    say "clock step alone: nothing saved"
    exit
  }

  # Put each scan enable on the nearest net of the scan_en tree with room left
  set enable_nets {}
  set queue [list [[$block findBTerm scan_en] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set enables 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SE"} {
        incr enables
      }
    }
    if {$enables} {
      lappend enable_nets $net
    }
  }
  set enable_rows {}
  set enables_added [dict create]
  foreach flop $new_flops {
    set inst [lindex $flop 0]
    set best ""
    set best_gap 1e30
    foreach net $enable_nets {
      if {[dict exists $enables_added $net] && [dict get $enables_added $net] >= $scan_enable_added} {
        continue
      }
      set gap [nearest [centre $inst] [net_places $net]]
      if {$gap < $best_gap} {
        set best $net
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      fail "scan: no scan_en net with room for [$inst getName]"
    }
    [$inst findITerm SE] connect $best
    dict incr enables_added $best
    lappend changed_nets [$best getName]
    lappend enable_rows [format "%s %s %.1f" [$inst getName] [$best getName] $best_gap]
  }
  say "scan: [llength $new_flops] scan enables on [llength [lsort -unique [lmap row $enable_rows {lindex $row 1}]]] nets of the scan_en tree"

  # Read release 1.0's chains
  set chains [dict create]
  set chain_clock [dict create]
  set in [open $base_dir/scan_stitch/scan_chains.txt]
  foreach line [split [read $in] "\n"] {
    if {[regexp {^(\d+) (\d+) (\S+) (\S+) (scan_in|QN|D) ([01])$} $line -> chain position name clock link parity]} {
      dict lappend chains $chain [list $name $link $parity]
      dict set chain_clock $chain $clock
    } elseif {$line ne "" && ![string match "#*" $line]} {
      close $in
      fail "scan: unparsed chain line: $line"
    }
  }
  close $in

  proc find_flop {name} {
    global block
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    if {$inst eq "NULL"} {
      fail "scan: chain flip-flop $name is not in the database"
    }
    return $inst
  }

  # Inversion from one chain member to the next over its link, from the release's parities
  dict for {chain members} $chains {
    set previous 0
    set entries {}
    foreach member $members {
      lassign $member name link parity
      lappend entries [list $name $link [expr {$parity ^ $previous}] [find_flop $name]]
      set previous $parity
    }
    dict set chains $chain $entries
  }

  # Find the stages of the new synchronizers, as the release's stitching does
  proc earlier_stage {inst} {
    if {![regexp {^(.*[./]u_sync[^./]*)[./]} [$inst getName] -> prefix]} {
      return ""
    }
    set driver [driver_of [[$inst findITerm D] getNet]]
    set inverted 1
    if {$driver eq "NULL" || [is_port $driver]} {
      return ""
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {![regexp {^SDFH} $master]} {
      set inputs [inputs_of $source]
      if {![regexp {^(INV|BUF)} $master] || [llength $inputs] != 1} {
        return ""
      }
      set inverted [expr {[regexp {^INV} $master] ? 0 : 1}]
      set driver [driver_of [[lindex $inputs 0] getNet]]
      if {$driver eq "NULL" || [is_port $driver]} {
        return ""
      }
    }
    set earlier [$driver getInst]
    if {[regexp {^SDFH} [[$earlier getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"
        && [string first $prefix [$earlier getName]] == 0} {
      return [list $earlier $inverted]
    }
    return ""
  }

  proc chain_of {inst port} {
    if {[regexp {^clk_rx([0-3])$} $port -> lane]} {
      return $lane
    }
    if {$port eq "clk_otn" && [regexp {^u_lane([0-3])[./]} [$inst getName] -> lane]} {
      return [expr {4 + $lane}]
    }
    if {$port eq "clk_otn"} {
      return 8
    }
    if {$port eq "clk_cfg"} {
      return 9
    }
    fail "scan: [$inst getName] is clocked from $port, which no chain takes"
  }

  # Gather units: a flip-flop alone, or a synchronizer's stages in order
  set next_stage [dict create]
  set stage_inversion [dict create]
  set later {}
  foreach flop $new_flops {
    set inst [lindex $flop 0]
    set earlier [earlier_stage $inst]
    if {$earlier ne ""} {
      dict set next_stage [lindex $earlier 0] $inst
      dict set stage_inversion $inst [lindex $earlier 1]
      lappend later $inst
    } elseif {[regexp {[./]u_sync[^./]*[./]stage\\\[[1-9]} [$inst getName]]} {
      fail "scan: synchronizer stage [$inst getName] follows no earlier stage"
    }
  }
  set units {}
  foreach flop $new_flops {
    lassign $flop inst port
    if {$inst in $later} {
      continue
    }
    set unit [list $inst]
    set current $inst
    while {[dict exists $next_stage $current]} {
      set current [dict get $next_stage $current]
      lappend unit $current
    }
    lappend units [list [chain_of $inst $port] $port $unit]
  }
  say "scan: [llength $units] units to insert, [llength $later] of the flip-flops as later synchronizer stages"

  # Insert each unit between two consecutive flip-flops where the chain
  # passes nearest, never before a stage that its D links
  set insertions {}
  foreach entry $units {
    lassign $entry chain port unit
    if {[dict get $chain_clock $chain] ne $port} {
      fail "scan: chain $chain runs on [dict get $chain_clock $chain], not $port"
    }
    set members [dict get $chains $chain]
    set first [centre [lindex $unit 0]]
    set last [centre [lindex $unit end]]
    set best ""
    set best_cost 1e30
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set after [lindex $members [expr {$index + 1}]]
      if {[lindex $after 1] ne "QN"} {
        continue
      }
      set a [centre [lindex $members $index 3]]
      set b [centre [lindex $after 3]]
      set cost [expr {[distance $a $first] + [distance $last $b] - [distance $a $b]}]
      if {$cost < $best_cost} {
        set best $index
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      fail "scan: chain $chain has no link to break"
    }
    set before [lindex $members $best 3]
    set after [lindex $members [expr {$best + 1}] 3]
    set previous_net [[$before findITerm QN] getNet]

    # Rewire: the unit reads the earlier flip-flop, the later one reads the unit
    set added {}
    set link_net $previous_net
    foreach inst $unit {
      set scan_input [$inst findITerm SI]
      if {$inst eq [lindex $unit 0]} {
        $scan_input connect $link_net
        lappend added [list [string map {\\ {}} [$inst getName]] QN 1 $inst]
      } else {
        $scan_input connect [[$inst findITerm D] getNet]
        lappend added [list [string map {\\ {}} [$inst getName]] D [dict get $stage_inversion $inst] $inst]
        lappend changed_nets [[[$inst findITerm D] getNet] getName]
      }
      set link_net [[$inst findITerm QN] getNet]
    }
    set after_input [$after findITerm SI]
    $after_input disconnect
    $after_input connect $link_net
    lappend changed_nets [$previous_net getName] [$link_net getName]
    dict set chains $chain [linsert $members [expr {$best + 1}] {*}$added]
    set row [format "chain %d: %s between %s and %s, %.1f um longer" $chain \
      [join [lmap inst $unit {string map {\\ {}} [$inst getName]}] " + "] \
      [string map {\\ {}} [$before getName]] [string map {\\ {}} [$after getName]] $best_cost]
    lappend insertions $row
    say "scan: $row"
  }

  # Write the chains with positions and parities counted again
  set out [open $build/scan_stitch/scan_chains.txt w]
  puts $out "# Generated by eco/lane_alarms.tcl from release 1.0's chains"
  puts $out "# chain position instance clock link parity"
  set summaries {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set parity 0
    set position 0
    set clock [dict get $chain_clock $chain]
    foreach member [dict get $chains $chain] {
      lassign $member name link inversion
      set parity [expr {$link eq "scan_in" ? 0 : $parity ^ $inversion}]
      puts $out "$chain $position $name $clock $link $parity"
      incr position
    }
    set out_parity [expr {$parity ^ 1}]
    lappend summaries "# chain $chain clock $clock length $position scan_in\[$chain\] scan_out\[$chain\] out_parity $out_parity"
    say "scan: chain $chain, $clock, $position flip-flops, scan_out parity $out_parity"
  }
  puts $out [join $summaries "\n"]
  close $out

  global_connect
  set kept_nets {}
  foreach name [lsort -unique $changed_nets] {
    if {[$block findNet $name] ne "NULL"} {
      lappend kept_nets $name
    }
  }
  write_names $work_dir/connect_nets.txt $kept_nets
  set sinks {}
  dict for {net count} $added_sinks {
    lappend sinks "leaf_sinks $net $count"
  }
  write_part $work_dir/connect_summary.txt [concat [list "# connect"] \
    [lmap row $clock_rows {set row "clock $row"}] $sinks \
    [lmap row $enable_rows {set row "scan_enable $row"}] \
    [lmap row $insertions {set row "scan_insertion $row"}]]
  write_db $work_dir/connect.odb
  say "connect stage saved in $work_dir/connect.odb"
  exit
}

# ---------------------------------------------------------------------------
# Route: the changed nets again, fill, extraction
if {$stage eq "route"} {
  open_database $work_dir/connect.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Touch each changed net inside the incremental session, so that the global
  # router routes it again: the edits were made in earlier sessions
  global_route -start_incremental
  set rerouted [dict create]
  foreach name [concat [read_names $work_dir/edit_nets.txt] [read_names $work_dir/connect_nets.txt]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "changed net $name is not in the database"
    }
    if {[$net isSpecial]} {
      continue
    }
    dict set rerouted $name $net
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  say "[dict size $rerouted] nets to route again"
  foreach old_report [glob -nocomplain $route_dir/congestion.rpt] {
    file delete $old_report
  }
  global_route -end_incremental -congestion_report_file $route_dir/congestion.rpt
  if {[file exists $route_dir/congestion.rpt] && [file size $route_dir/congestion.rpt] > 0} {
    fail "global routing left congestion, listed in $route_dir/congestion.rpt"
  }
  set unguided {}
  dict for {name net} $rerouted {
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided $name
    }
  }
  if {[llength $unguided]} {
    fail "[llength $unguided] changed nets have no route guides, such as [lrange $unguided 0 4]"
  }

  # Fill the rows as the release does, then route in detail
  set fillers {}
  foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supply_grid
  detailed_route -output_drc $route_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  set drc_count 0
  if {[file exists $route_dir/route_drc.rpt]} {
    set report [open $route_dir/route_drc.rpt]
    set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
    close $report
  }
  say "$drc_count routing violations"
  global_connect

  # Check that every changed net has its wires again
  set unrouted {}
  dict for {name net} $rerouted {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
  }
  if {[llength $unrouted]} {
    fail "[llength $unrouted] changed nets have no wires, such as [lrange $unrouted 0 4]"
  }

  check_antennas -report_file $route_dir/antennas.txt
  set antennas [ant::antenna_violation_count]
  say "$antennas antenna violations"

  # Save the block before extraction, which drops the router's patches
  write_layout_settings $route_dir/layout_settings.json
  save_stage route
  write_verilog $route_dir/route.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $route_dir/route.spef
  read_extracted $route_dir/route.spef
  time_scan_inputs_for_hold
  set timing_after [timing_figures after_route]
  report_clock_slack $route_dir/clock_slack.txt ss
  report_clock_slack $route_dir/hold_slack_ff.txt ff min
  report_clock_slack $route_dir/hold_slack_ss.txt ss min

  # Gather the stages' records into one summary
  set lines [list "# Lane alarm ECO, written by eco/lane_alarms.tcl"]
  foreach part {edit connect} {
    set in [open $work_dir/${part}_summary.txt]
    lappend lines {*}[split [string trim [read $in]] "\n"]
    close $in
  }
  lappend lines "# route" "nets_rerouted [dict size $rerouted]" "routing_violations $drc_count" \
    "antenna_violations $antennas" $timing_after
  write_part $route_dir/alarm_eco_summary.txt $lines
  say "summary in $route_dir/alarm_eco_summary.txt"
  if {$drc_count > 0 || $antennas > 0} {
    fail "$drc_count routing and $antennas antenna violations remain"
  }
  exit
}

fail "unknown stage '$stage'"
