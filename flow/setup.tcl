# Layout settings shared by every stage

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram7_256x34.lef]

# The RVT views are read only for the port driver that the constraints name
set liberty_dir $platform/lib/NLDM
set corner_files [dict create \
  ss [list SS 211120 220122 220123] \
  ff [list FF 211120 220122 220123]]
set macro_libs [list $liberty_dir/fakeram7_256x34.lib]

proc corner_libraries {corner} {
  global liberty_dir corner_files macro_libs
  lassign [dict get $corner_files $corner] tag logic_date buffer_date sequential_date
  set files {}
  foreach vt {L SL R} {
    set vt_name [dict get {L LVT SL SLVT R RVT} $vt]
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt_name}_${tag}_nldm_${sequential_date}.lib
    lappend files $liberty_dir/asap7sc7p5t_INVBUF_${vt_name}_${tag}_nldm_${buffer_date}.lib.gz
    foreach group {SIMPLE AO OA} {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${vt_name}_${tag}_nldm_${logic_date}.lib.gz
    }
  }
  return [concat $files $macro_libs]
}

# Cells the flow never picks
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4* DFFL* SDFL* DFFASRHQN* DHL* DLL*
}

# Routing layers: signals from M2, clocks from M4, nothing above M7
set signal_layers M2-M7
set clock_layers M4-M7

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners ss ff
  foreach corner {ss ff} {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_layer_parasitics {} {
  global platform
  source $platform/setRC.tcl

  # Give M8 and M9 the extraction rules' resistance, which the platform leaves out
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Estimate clock wires on M5, where the tree is routed, not at the platform's mean
  set_wire_rc -clock -layer M5
}

proc apply_settings {} {
  global dont_use_cells signal_layers clock_layers
  set_dont_use $dont_use_cells
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_layer_parasitics
}

proc open_stage {previous {constraints 1}} {
  global build
  read_views
  read_db $build/$previous/$previous.odb
  if {$constraints} {
    read_constraints
  }
  apply_settings
}

# Read the functional constraints, keeping what they print for the checks
proc read_constraints {} {
  global sdc_messages
  sta::redirect_string_begin
  read_sdc $::env(SDC_FILE)
  set sdc_messages [sta::redirect_string_end]
  puts -nonewline $sdc_messages
}

# Free the scan enable and test mode, which the functional constraints hold at
# 0, so that repair sees the shift paths too. Sign-off holds each mode by case
# analysis.
proc free_test_ports {} {
  foreach port {scan_en test_mode} {
    unset_case_analysis [get_ports $port]
  }

  # Keep the scan outputs out of functional timing, where test_mode would
  # otherwise let a clk_otn chain reach its pin against a 3 ns output delay
  set_false_path -to [get_ports -quiet scan_out*]
}

# Time the scan inputs for hold. The functional constraints leave them untimed,
# and the shift mode checks their hold against the first flip-flop of each chain
# from a minimum delay of 0 at the mean clock arrival. Taking the false path back
# and setting the maximum delay to 0 too lets hold repair buffer these paths
# without seeing a setup miss that only the functional clock would give.
proc time_scan_inputs_for_hold {} {
  set scan_inputs [get_ports -quiet scan_in*]
  if {[llength [get_fanout -from $scan_inputs -flat -endpoints_only]] == 0} {
    return
  }
  unset_path_exceptions -from $scan_inputs
  set chain_clocks [dict create]
  set chains [open $::build/scan_stitch/scan_chains.txt]
  foreach line [split [read $chains] "\n"] {
    if {[regexp {^(\d+)\s+0\s+\S+\s+(\S+)} $line -> chain clock]} {
      dict set chain_clocks $chain $clock
    }
  }
  close $chains
  if {[dict size $chain_clocks] == 0} {
    error "flow: no chain clocks in $::build/scan_stitch/scan_chains.txt"
  }
  dict for {chain clock} $chain_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 0 [get_ports "scan_in\[$chain\]"]
  }
  puts "flow: scan inputs timed for hold against their chains' clocks"
}

proc save_stage {stage {with_def 1}} {
  global build
  file mkdir $build/$stage
  write_db $build/$stage/$stage.odb
  if {$with_def} {
    write_def $build/$stage/$stage.def
  }
}

# Source a tool's hook for a step, named by the variable STEP_HOOK, at global level
proc source_hook {step} {
  set name [string toupper $step]_HOOK
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "hook: $::env($name)"
    uplevel #0 [list source $::env($name)]
  }
}

# Write one line per clock with its worst slack and total negative slack
proc report_clock_slack {file corner {delay max}} {
  set out [open $file w]
  puts $out [format "%-10s %10s %12s %8s" clock wns_ps tns_ps failing]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -to [get_clocks $clock] -corner $corner]
    set wns ""
    set tns 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$wns eq "" || $slack < $wns} {
        set wns $slack
      }
      if {$slack < 0} {
        set tns [expr {$tns + $slack}]
        incr failing
      }
    }
    if {$wns eq ""} {
      set wns none
    } else {
      set wns [format %.1f $wns]
    }
    puts $out [format "%-10s %10s %12.1f %8d" $clock $wns $tns $failing]
  }
  close $out
}

# Tell whether an endpoint has a bounded path: a set_max_delay from an unclocked
# input, or the first scan input of a chain, which the shift mode times
proc bounded_endpoint {pin_name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  if {$pin eq ""} {
    return 0
  }
  sta::redirect_string_begin
  report_checks -to $pin -path_delay max -format end
  set text [sta::redirect_string_end]
  if {[regexp {\(MET\)|\(VIOLATED\)} $text]} {
    return 1
  }
  if {[string match */SI $pin_name]} {
    foreach start [get_fanin -to $pin -flat -startpoints_only] {
      if {[string match scan_in* [get_full_name $start]]} {
        return 1
      }
    }
  }
  return 0
}

# Fail on what the flow must never pass: a constraint that names nothing or
# prints a warning, an unconstrained endpoint, an illegal macro and an
# unconnected supply pin. Run it with the constraints as read.
proc check_design_inputs {report_file} {
  global sdc_messages
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set faults {}

  # Check the constraints as read
  foreach line [split $sdc_messages "\n"] {
    if {[regexp {\[(WARNING|ERROR)} $line]} {
      lappend faults "constraints: $line"
    }
  }
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_text [string trim [sta::redirect_string_end]]
  set bounded 0
  foreach line [split $setup_text "\n"] {
    set pin_name [string trim $line]
    # Skip an endpoint that a set_max_delay bounds, such as a reset synchronizer's
    # first stage behind an asynchronous reset pin, which has no clock to start from
    if {[regexp {^\S+/\S+$} $pin_name] && [bounded_endpoint $pin_name]} {
      incr bounded
      continue
    }
    if {[regexp {^Warning: There are \d+ unconstrained endpoints} $pin_name]} {
      continue
    }
    lappend faults "timing setup: $line"
  }
  if {$bounded} {
    puts "design check: $bounded endpoints are timed only by a set_max_delay bound"
  }

  # Check each macro against the core and the others
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        lappend faults "macro $name overlaps $other_name"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Check that every supply pin has its net and that each grid is whole
  set open_supplies 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$open_supplies > 10} {
    lappend faults "[expr {$open_supplies - 10}] more supply pins are unconnected"
  }

  set out [open $report_file w]
  foreach fault $faults {
    puts $out $fault
  }
  close $out
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 20] {
      puts "design check: $fault"
    }
    error "design check: [llength $faults] faults, listed in $report_file"
  }
  puts "design check: constraints, endpoints, macros and supplies are clean"
}

# Fail unless every placed cell and macro reaches the grid of each supply
proc check_supply_grid {} {
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "grid check: $net does not reach every placed cell"
    }
  }
}

# Record the routing layers held in the database, for the placed-design check
proc write_layout_settings {file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set names {}
  foreach getter {getMinRoutingLayer getMaxRoutingLayer getMinLayerForClock getMaxLayerForClock} {
    set layer [$tech findRoutingLayer [$block $getter]]
    lappend names [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  }
  lassign $names signal_min signal_max clock_min clock_max
  set out [open $file w]
  puts $out "\{"
  puts $out "  \"signal_layers\": \[\"$signal_min\", \"$signal_max\"\],"
  puts $out "  \"clock_layers\": \[\"$clock_min\", \"$clock_max\"\]"
  puts $out "\}"
  close $out
}
