# ECO on the routed block

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage route
free_test_ports
set block [ord::get_db_block]
set stage_dir $build/eco
set final_dir $build/final
file mkdir $stage_dir $final_dir

# Read the routed wires at both corners
foreach corner {ss ff} {
  read_spef -corner $corner $build/route/route.spef
}
time_scan_inputs_for_hold

# Count what is still to mend
proc count_violations {label} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance, %d fanout" \
    $label $setup $hold $slew $cap $fanout]
  return [list $setup $hold $slew $cap $fanout]
}
set before [count_violations before]
report_clock_slack $stage_dir/clock_slack_before.txt ss
report_clock_slack $stage_dir/hold_slack_ff_before.txt ff min

# Note each cell's master and place, to find what the repair touches
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}
set states_before [cell_states]

# Repair slew, capacitance, setup and hold against the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5

# Upsize a register gate whose gated net comes within 4 ps of the 80 ps clock
# slew limit at SS. repair_design leaves clock nets alone, and a FIFO gate
# whose tree root stands across a macro from it drives a long wire there.
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L}
set upsized {}
foreach inst [$block getInsts] {
  set index [lsearch -exact $gate_sizes [[$inst getMaster] getName]]
  set gated [$inst findITerm GCLK]
  if {$index < 0 || $index == [llength $gate_sizes] - 1 || [$gated getNet] eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [[$gated getNet] getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  if {$worst > 76.0} {
    set bigger [lindex $gate_sizes [expr {$index + 1}]]
    replace_cell [get_cells [$inst getName]] $bigger
    lappend upsized [format "%s %.1f ps, now %s" [$inst getName] $worst $bigger]
  }
}
puts "eco: [llength $upsized] register gates upsized for clock slew"
foreach line $upsized {
  puts "eco:   $line"
}

# Buffer an input port that the repairs left driving logic from its pin. A
# setup repair before the tree can move a port's loads back onto the port
# net, where sign-off's port check wants a buffer between pin and logic.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  set loads [$net getITerms]
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ suffix
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -location [list $x $y] \
    -buffer_name port_buffer_$suffix
  lappend port_buffers [format "%s, %d loads" [$bterm getName] [llength $loads]]
}
puts "eco: [llength $port_buffers] input ports buffered again"
foreach line $port_buffers {
  puts "eco:   $line"
}

# Place new and resized cells; every other cell stays where it was
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $states_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $states_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Find the cells that were added, removed, resized or moved
set states_after [cell_states]
set changed {}
dict for {name state} $states_after {
  if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
    lappend changed $name
  }
}
set removed 0
dict for {name state} $states_before {
  if {![dict exists $states_after $name]} {
    incr removed
  }
}
puts "eco: [llength $changed] cells added, resized or moved, $removed removed"

# Take the wires off every net of a changed cell so that they are routed again
set rerouted [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
if {[file exists $stage_dir/congestion.rpt] && [file size $stage_dir/congestion.rpt] > 0} {
  error "eco: global routing left congestion, listed in $stage_dir/congestion.rpt"
}

# Fill the rows again and route the changed nets in detail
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
if {[dict size $rerouted] > 0} {
  detailed_route -output_drc $stage_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
set drc_count 0
if {[file exists $stage_dir/eco_drc.rpt]} {
  set report [open $stage_dir/eco_drc.rpt]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
  close $report
}
puts "eco: $drc_count routing violations"

# Check antennas on the rerouted nets too
check_antennas -report_file $stage_dir/antennas.txt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  error "eco: $antennas antenna violations, listed in $stage_dir/antennas.txt"
}

# Save the block before extraction, which drops the router's patches
write_layout_settings $stage_dir/layout_settings.json
save_stage eco

# Write the views that sign-off and the GDS merge read
write_db $final_dir/final.odb
write_def $final_dir/final.def
write_verilog $final_dir/final.v
write_sdc $final_dir/final.sdc

# Time the final block from extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $stage_dir/eco.spef
}
set after [count_violations after]
report_clock_slack $stage_dir/clock_slack.txt ss
report_clock_slack $stage_dir/hold_slack_ff.txt ff min
report_clock_slack $stage_dir/hold_slack_ss.txt ss min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_design_area

# Record the round
set summary [open $stage_dir/eco_summary.txt w]
puts $summary "cells_changed [llength $changed]"
puts $summary "cells_removed $removed"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "routing_violations $drc_count"
puts $summary "antenna_violations $antennas"
foreach label {before after} values [list $before $after] {
  lassign $values setup hold slew cap fanout
  puts $summary [format "%s setup_ps %.1f hold_ps %.1f slew %d capacitance %d fanout %d" \
    $label $setup $hold $slew $cap $fanout]
}
close $summary
