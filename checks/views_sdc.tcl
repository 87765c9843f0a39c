# Handed constraints read with the final netlist

proc check_fail {message} {
  puts "views_sdc: FAIL: $message"
  exit 1
}

foreach name {CHECK_SDC CHECK_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    check_fail "no readable file in $name"
  }
}
set sdc_file $::env(CHECK_SDC)

# Read the file as text: only constraint commands, no file, path or variable
set commands {
  create_clock create_generated_clock current_design set_case_analysis set_clock_groups
  set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing set_driving_cell
  set_false_path set_input_delay set_input_transition set_load set_max_delay set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_timing_derate set_max_transition
  set_max_fanout set_max_capacitance set_drive set_units
}
set handle [open $sdc_file]
set text [read $handle]
close $handle
set statements [split [string map [list "\\\n" " "] $text] "\n"]
set counts [dict create]
set number 0
foreach statement $statements {
  incr number
  set statement [string trim $statement]
  if {$statement eq "" || [string index $statement 0] eq "#"} {
    continue
  }
  set command [lindex [split $statement] 0]
  if {$command ni $commands} {
    check_fail "$sdc_file:$number: '$command' is no constraint command, so the file names a file or runs a script: $statement"
  }
  if {[regexp {(^|[\s\[\{"])(/[A-Za-z]|\$|~/|\.\./)} $statement match]} {
    check_fail "$sdc_file:$number: names a path or a variable: $statement"
  }
  foreach word {source read_ open exec glob file} {
    if {[regexp "\\\[$word\\M" $statement]} {
      check_fail "$sdc_file:$number: names a file through '$word': $statement"
    }
  }
  dict incr counts $command
}
if {![dict exists $counts create_clock]} {
  check_fail "$sdc_file creates no clock"
}
puts "views_sdc: $sdc_file: [join [lmap {command count} $counts {format "%s %d" $command $count}] {, }]"

# Read it with the netlist at the slow corner: any warning is an object that matches nothing
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
foreach lib [corner_libraries ss] {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design
sta::redirect_string_begin
set status [catch {read_sdc $sdc_file} result]
set messages [sta::redirect_string_end]
if {$status} {
  check_fail "$sdc_file stops with: $result"
}
set faults [regexp -all -inline -line {^.*(Warning|Error).*$} $messages]
if {[llength $faults]} {
  foreach {line kind} [lrange $faults 0 19] {
    puts "views_sdc: $line"
  }
  check_fail "$sdc_file gives [expr {[llength $faults] / 2}] warnings or errors with $::env(CHECK_NETLIST)"
}

# Check that every clock reaches registers
foreach clock [all_clocks] {
  if {[llength [all_registers -clock $clock]] == 0} {
    check_fail "clock [get_name $clock] reaches no register"
  }
}
puts "views_sdc: PASS: $sdc_file reads with $::env(CHECK_NETLIST) without a warning, names no file and creates [llength [all_clocks]] clocks"
