# Static drop by metal and via level

# Find where the static drop of each rail is spent. The grid is solved once as
# drawn and once more with each group of levels made near ideal, and the worst
# drop that a group then gives back is its share. This is a diagnosis for the
# power grid's design; the drop limit itself is judged by sign-off.

source [file join [file dirname [info script]] .. flow setup.tcl]

set def_file $::env(CHECK_DEF)
set bump_file $::env(CHECK_BUMPS)
set macro_watts 2e-3
set supply_volts 0.7
set out_file $::env(CHECK_OUT)

read_views
read_def $def_file
read_constraints
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Give each level its resistance from the kit's RC settings: ohms a square
# are the ohms a micron times the layer's minimum width, and M8 and M9, which
# the settings leave out, take M7's figure
set kit_ohms_per_um {M1 70.4175 M2 46.2311 M3 36.3251 M4 20.3083 M5 19.3005 M6 11.8619 M7 12.5311}
set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3}
set sheet [dict create]
dict for {layer ohms_per_um} $kit_ohms_per_um {
  set width [expr {[[$tech findLayer $layer] getWidth] / double([$block getDbUnitsPerMicron])}]
  dict set sheet $layer [expr {$ohms_per_um * $width}]
}
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
set resistance [dict merge $sheet $via_ohms]
puts "ir_levels: ohms a square or a cut: $resistance"

# Read the bump feed points of each rail
set sources [dict create]
set bumps [open $bump_file]
foreach line [split [read $bumps] "\n"] {
  if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net points]} {
    dict set sources $net [regexp -all -inline {\[\s*"(M\d)",\s*([0-9.]+),\s*([0-9.]+)\s*\]} $points]
  }
}
close $bumps
if {![dict exists $sources VDD] || ![dict exists $sources VSS]} {
  error "ir_levels: no VDD or VSS feed points in $bump_file"
}

# Feed each rail at its bumps only: the rail's pins become plain wires, and
# one pin holds a small square at each feed point
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  foreach {match layer x y} [dict get $sources $net_name] {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - 400}] [expr {$cy - 400}] [expr {$cx + 400}] [expr {$cy + 400}]
  }
  $bpin setPlacementStatus FIRM
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Load the macros at the specification's figure; cells take their switching power
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] $macro_watts
  }
}

# Solve a rail and return its worst drop in mV and where it is
proc worst_drop {net_name file} {
  analyze_power_grid -net $net_name -voltage_file $file
  set worst 0.0
  set where ""
  set voltages [open $file]
  gets $voltages
  while {[gets $voltages line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$net_name eq "VDD"} {
      set drop [expr {($::supply_volts - $volts) * 1000.0}]
    } else {
      set drop [expr {$volts * 1000.0}]
    }
    if {$drop > $worst} {
      set worst $drop
      set where "$inst ($x, $y)"
    }
  }
  close $voltages
  return [list $worst $where]
}

# Set each level's resistance, scaled for the levels of one group
proc set_levels {scaled_levels} {
  foreach {layer ohms} $::resistance {
    if {$layer in $scaled_levels} {
      set ohms [expr {$ohms * 1e-4}]
    }
    [$::tech findLayer $layer] setResistance $ohms
  }
}

# Solve the grid as drawn, then with each group near ideal
set groups {
  "as drawn" {}
  "M1 and M2 rails, V1" {M1 V1 M2}
  "V2 to V4 stacks, M3 and M4" {V2 M3 V3 M4 V4}
  "M5 straps" {M5}
  "V5 to V7 stacks, M6 and M7" {V5 M6 V6 M7 V7}
  "M8 and M9 mesh, V8" {M8 V8 M9}
}
set out [open $out_file w]
puts $out [format "%-30s %-4s %9s %9s  %s" group rail drop_mV share_mV "worst point"]
foreach net_name {VDD VSS} {
  set base ""
  foreach {label levels} $groups {
    set_levels $levels
    lassign [worst_drop $net_name [file rootname $out_file].$net_name.csv] drop where
    if {$base eq ""} {
      set base $drop
    }
    set line [format "%-30s %-4s %9.2f %9.2f  %s" $label $net_name $drop [expr {$base - $drop}] $where]
    puts $out $line
    puts "ir_levels: $line"
  }
}
close $out
