# Scan stitching

source [file join [file dirname [info script]] setup.tcl]

open_stage global_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $build/scan_stitch
file mkdir $stage_dir

# Chain order: clk_rx of lanes 0 to 3, clk_otn of lanes 0 to 3, shared clk_otn, clk_cfg
set chain_count 10

proc is_port {object} {
  return [string match *dbBTerm* $object]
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

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  return NULL
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[is_port $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {$gate_clock ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [$gate_clock getNet]
      continue
    }
    set input [single_input $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flip-flops into their chains by clock domain and lane
set chains [dict create]
set flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }

  # Leave the spare flip-flops off the chains until a fix uses one
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  lappend flops $inst
  set name [$inst getName]
  set clock [clock_port [$inst findITerm CLK]]
  if {[regexp {^clk_rx([0-3])$} $clock -> lane]} {
    set chain $lane
  } elseif {$clock eq "clk_otn" && [regexp {^u_lane([0-3])[./]} $name -> lane]} {
    set chain [expr {4 + $lane}]
  } elseif {$clock eq "clk_otn"} {
    set chain 8
  } elseif {$clock eq "clk_cfg"} {
    set chain 9
  } else {
    error "scan_stitch: $name is clocked from '$clock', which no chain takes"
  }
  dict lappend chains $chain $inst
  dict set flop_clock $inst $clock
}
puts "scan_stitch: [llength $flops] scan flip-flops, $spare_flops spare ones left off the chains"

# Find the stages of each synchronizer. A stage follows another when its D is
# the other's QN, directly or through one inverter or buffer, within the same
# synchronizer. Its scan input then takes the net on its D, which carries the
# earlier stage already, so no stage but the last gains a load.
set next_stage [dict create]
set previous_stage [dict create]
set d_inversion [dict create]
foreach inst $flops {
  set name [$inst getName]
  if {![regexp {^(.*[./]u_sync[^./]*)[./]} $name -> prefix]} {
    continue
  }
  set d_net [[$inst findITerm D] getNet]
  if {$d_net eq "NULL"} {
    continue
  }
  set driver [driver_of $d_net]
  set inverted 1
  if {$driver ne "NULL" && ![is_port $driver]} {
    set source_inst [$driver getInst]
    if {![regexp {^SDFH} [[$source_inst getMaster] getName]]} {
      set input [single_input $source_inst]
      if {$input eq "NULL"} {
        continue
      }
      set function [[$source_inst getMaster] getName]
      set inverted [expr {[regexp {^INV} $function] ? 0 : 1}]
      if {![regexp {^(INV|BUF)} $function]} {
        continue
      }
      set driver [driver_of [$input getNet]]
      if {$driver eq "NULL" || [is_port $driver]} {
        continue
      }
    }
    set earlier [$driver getInst]
    if {[regexp {^SDFH} [[$earlier getMaster] getName]] && [[$driver getMTerm] getName] eq "QN"
        && [string first $prefix [$earlier getName]] == 0} {
      dict set next_stage $earlier $inst
      dict set previous_stage $inst $earlier
      dict set d_inversion $inst $inverted
    }
  }
}
puts "scan_stitch: [dict size $previous_stage] synchronizer stages follow another stage"

# Sort units {x y members} into rows that run west and east in turn from the south-west
proc serpentine {units} {
  set x0 1e30
  set y0 1e30
  set x1 -1e30
  set y1 -1e30
  foreach unit $units {
    lassign $unit x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set area [expr {max(1.0, ($x1 - $x0) * ($y1 - $y0))}]
  set row [expr {max(1.08, min(10.8, sqrt(2.0 * $area / max(1, [llength $units]))))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(($y - $y0) / $row)}]
    lappend keyed [list $band [expr {$band % 2 == 0 ? $x : -$x}] $unit]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
}

proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && ![is_port $driver] && [[$driver getMTerm] getName] eq "GCLK"} {
    return [[$driver getInst] getName]
  }
  return ""
}

# Order a chain by location, each unit being a flip-flop or a whole
# synchronizer bit. The flip-flops behind one clock gate go together, because
# they share a branch of the tree: a link between branches skews, and would
# need hold buffers on the scan input.
proc order_chain {members} {
  global previous_stage next_stage dbu
  set groups [dict create]
  foreach inst $members {
    if {[dict exists $previous_stage $inst]} {
      continue
    }
    set unit [list $inst]
    set stage $inst
    while {[dict exists $next_stage $stage]} {
      set stage [dict get $next_stage $stage]
      lappend unit $stage
    }
    lassign [$inst getLocation] x y
    dict lappend groups [clock_gate_of $inst] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
  }
  set blocks {}
  dict for {gate units} $groups {
    set sx 0.0
    set sy 0.0
    foreach unit $units {
      set sx [expr {$sx + [lindex $unit 0]}]
      set sy [expr {$sy + [lindex $unit 1]}]
    }
    set count [llength $units]
    lappend blocks [list [expr {$sx / $count}] [expr {$sy / $count}] [serpentine $units]]
  }
  set ordered {}
  foreach block [serpentine $blocks] {
    foreach unit [lindex $block 2] {
      lappend ordered {*}[lindex $unit 2]
    }
  }
  return $ordered
}

# Remove the ties and buffers that drove a scan output before, once nothing reads them
proc remove_unread {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unread $input
    }
  }
  odb::dbNet_destroy $net
}

proc bterm_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain and write the chain list. Parity is 1 where a flip-flop
# holds the complement of the bit that entered at scan_in, since each link
# from a QN inverts.
set tie_net [$block findNet scan_tie_low_net]
set hold_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set test_mode_net [[$block findBTerm test_mode] getNet]
if {$hold_master eq "NULL" || $buffer_master eq "NULL" || $test_mode_net eq "NULL"} {
  error "scan_stitch: no AND2x2_ASAP7_75t_L or BUFx2_ASAP7_75t_L master, or no test_mode net"
}
set chain_file [open $stage_dir/scan_chains.txt w]
puts $chain_file "# Generated by flow/scan_stitch.tcl"
puts $chain_file "# chain position instance clock link parity"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    error "scan_stitch: chain $chain has no flip-flop"
  }
  set ordered [order_chain [dict get $chains $chain]]
  set previous ""
  set parity 0
  set position 0
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    if {$previous eq ""} {
      $scan_input connect [bterm_net "scan_in\[$chain\]"]
      set link scan_in
    } elseif {[dict exists $previous_stage $inst] && [dict get $previous_stage $inst] eq $previous} {
      $scan_input connect [[$inst findITerm D] getNet]
      set link D
      set parity [expr {$parity ^ [dict get $d_inversion $inst]}]
    } else {
      $scan_input connect [[$previous findITerm QN] getNet]
      set link QN
      set parity [expr {$parity ^ 1}]
    }
    puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]] [dict get $flop_clock $inst] $link $parity"
    set previous $inst
    incr position
  }
  if {[dict exists $next_stage $previous]} {
    error "scan_stitch: chain $chain would end on a synchronizer stage that is not the last"
  }

  # Drive the scan output from the last QN through an AND with test_mode
  # The last flip-flop may have no reset, and the output would then be
  # unknown after reset in functional mode, where the RTL holds it low.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  $out_port disconnect
  set hold [odb::dbInst_create $block $hold_master "scan_out_hold_$chain"]
  $hold setLocation [[$previous getBBox] xMin] [[$previous getBBox] yMin]
  $hold setPlacementStatus PLACED
  [$hold findITerm A] connect [[$previous findITerm QN] getNet]
  [$hold findITerm B] connect $test_mode_net
  set held_net [odb::dbNet_create $block "scan_out_held_$chain"]
  [$hold findITerm Y] connect $held_net

  # Buffer the scan output at its pin, so that no gate drives the port directly
  set port_pin [lindex [$out_port getBPins] 0]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation [[$port_pin getBBox] xMin] [[$port_pin getBBox] yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $held_net
  set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  if {$old_net ne "NULL"} {
    remove_unread $old_net
  }
  set out_parity [expr {$parity ^ 1}]
  puts $chain_file "# chain $chain clock [dict get $flop_clock $previous] length $position scan_in\[$chain\] scan_out\[$chain\] out_parity $out_parity"
  puts "scan_stitch: chain $chain, [dict get $flop_clock $previous], $position flip-flops, scan_out parity $out_parity"
}
close $chain_file

# Connect the supplies of the new gates
global_connect

# Remove the tie once no scan input reads it
if {[llength [$tie_net getITerms]] != 1} {
  error "scan_stitch: [expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net

# Read the constraints again, which time the scan ports once they drive a chain
read_constraints
check_design_inputs $stage_dir/design_check.txt
write_layout_settings $stage_dir/layout_settings.json
save_stage scan_stitch
write_verilog $stage_dir/scan_stitch.v
