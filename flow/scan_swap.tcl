# Scan swap

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan 0
set block [ord::get_db_block]
set db [ord::get_db]
set stage_dir $build/scan_swap
file mkdir $stage_dir

# Connect the scan enable port, which the RTL leaves unread
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Tie the scan inputs low until the chains are stitched
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low_net]
[$tie findITerm L] connect $tie_net

# Swap each DFFHQN for the SDFH of the same drive and threshold voltage.
# Both have D, CLK and QN, with QN = !D in function, so the data paths keep
# their polarity. The new cell takes the old name.
set swapped [dict create]
set growth 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set twin_name SDFHx${drive}_ASAP7_75t_$vt
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: no scan twin $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan_swap: $name has no pin $pin"
    }
    dict set nets $pin [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect $tie_net

  dict incr swapped "[$master getName] -> $twin_name"
  set growth [expr {$growth + ([$twin getWidth] * [$twin getHeight] - [$master getWidth] * [$master getHeight]) / double($dbu) / $dbu}]
}

# Check that no plain flip-flop is left
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "scan_swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

global_connect

set report [open $stage_dir/scan_swap.txt w]
set total 0
dict for {pair count} $swapped {
  puts $report [format "%-50s %6d" $pair $count]
  incr total $count
}
puts $report [format "%-50s %6d" total $total]
puts $report [format "area growth %.1f um2" $growth]
close $report
puts "scan_swap: $total flip-flops swapped, [format %.1f $growth] um2 more"

report_design_area
save_stage scan_swap 0
