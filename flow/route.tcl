# Routing

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage cts
free_test_ports
set block [ord::get_db_block]
set stage_dir $build/route
file mkdir $stage_dir

# Route globally, holding back a quarter of the pin layers for the detailed
# router over the core and a tenth of M5 and M7, which carry the long buses
# over the macros and few pin vias. M6 keeps all its tracks: the grid's via
# stacks from M5 to M8 already take some of them near the north edge, where
# the first run left two M6 edges over the reduced capacity. The margins
# outside the core hold no cell pins, so M2 to M4 keep all their tracks there:
# the mended netlist filled the north margin over lane 0 with the register
# file's long nets to lane 1 and left one M4 edge a track over the quarter.
# The reserve is set over the core as a region, since a layer's adjustment
# would cover the margins too. The region stops two cell rows below the north
# edge: the router's gcell row there (0.57 um) holds those rows and the lower
# part of the north margin, where the long nets pass over lane 0's high macro,
# and with the reserve the second route of release 2.2 left three edges full
# at that macro's west corner.
set_global_routing_layer_adjustment M2-M4 0.0
set_global_routing_layer_adjustment M5 0.10
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.10
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set reserve_box [lreplace $core_box 3 3 [expr {[lindex $core_box 3] - 2 * $row_height}]]
foreach layer {M2 M3 M4} {
  set_global_routing_region_adjustment $reserve_box -layer $layer -adjustment 0.25
}
foreach old_report [glob -nocomplain $stage_dir/congestion*.rpt] {
  file delete $old_report
}
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion_first.rpt -verbose

# Repair against the routed wires at both corners, then route again from the start
estimate_parasitics -global_routing
repair_design
repair_timing -setup -repair_tns 100
time_scan_inputs_for_hold
repair_timing -hold -hold_margin 5
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $stage_dir/congestion.rpt -verbose

# Fail on any overflow: the congestion reports hold only congested edges
foreach file [glob -nocomplain $stage_dir/congestion.rpt] {
  if {[file size $file] > 0} {
    error "route: global routing left congestion, listed in $file"
  }
}
estimate_parasitics -global_routing
report_clock_slack $stage_dir/clock_slack_global.txt ss

# Check antennas; the kit's LEF has no antenna rules, so a count here is a fault
check_antennas -report_file $stage_dir/antennas.txt
set antennas [ant::antenna_violation_count]
if {$antennas > 0} {
  error "route: $antennas antenna violations, listed in $stage_dir/antennas.txt"
}

# Fill every row before detailed routing, decaps first, so that the router
# sees their metal. Each threshold voltage takes fill of its own implant.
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

# Route in detail
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
set drc_count 0
if {[file exists $stage_dir/route_drc.rpt]} {
  set report [open $stage_dir/route_drc.rpt]
  set drc_count [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
  close $report
}
puts "route: $drc_count routing violations"

# Save the routed block before extraction, which drops the router's patches
write_layout_settings $stage_dir/layout_settings.json
save_stage route

# Time the routed block from extracted wires, which the ECO stage reads
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
report_clock_slack $stage_dir/clock_slack.txt ss
report_clock_slack $stage_dir/hold_slack_ff.txt ff min
report_clock_slack $stage_dir/hold_slack_ss.txt ss min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_design_area

set summary [open $stage_dir/route_summary.txt w]
puts $summary "congested_edges 0"
puts $summary "antenna_violations $antennas"
puts $summary "routing_violations $drc_count"
close $summary

