# Port slacks of the flat block or of its timing model

proc check_fail {message} {
  puts "views_timing: FAIL: $message"
  exit 1
}

foreach name {CHECK_SIDE CHECK_NETLIST CHECK_TOP CHECK_SDC CHECK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
set side $::env(CHECK_SIDE)
foreach file [list $::env(CHECK_NETLIST) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    check_fail "cannot read $file"
  }
}

# Read the cells: the flat block takes the flow's slow corner, the model its own file
if {$side eq "flat"} {
  # OpenSTA alone has no thread setting, which the flow's settings make
  if {[info commands set_thread_count] eq ""} {
    proc set_thread_count {count} {}
  }
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
  foreach lib [corner_libraries ss] {
    read_liberty $lib
  }
} elseif {$side eq "model"} {
  if {![file readable $::env(CHECK_LIBERTY)]} {
    check_fail "cannot read $::env(CHECK_LIBERTY)"
  }
  read_liberty $::env(CHECK_LIBERTY)
} else {
  check_fail "unknown side '$side'"
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "views_timing: $side: linked $::env(CHECK_TOP) from $::env(CHECK_NETLIST)"

if {$side eq "flat"} {
  if {![file readable $::env(CHECK_SPEF)]} {
    check_fail "cannot read $::env(CHECK_SPEF)"
  }
  read_spef $::env(CHECK_SPEF)
  puts "views_timing: flat: read $::env(CHECK_SPEF)"
}

# Fail on a constraint that names nothing
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {Warning|Error} $line]} {
    check_fail "$::env(CHECK_SDC): $line"
  }
}

# Write the worst setup and hold slack from each input and to each output
set out [open $::env(CHECK_OUT) w]
set ports 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  set row [list $port $direction]
  foreach delay {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $object -path_delay $delay]
    } else {
      set paths [find_timing_paths -to $object -path_delay $delay]
    }
    if {[llength $paths]} {
      lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    } else {
      lappend row none
    }
  }
  puts $out $row
  incr ports
}
close $out
puts "views_timing: $side: $ports ports timed"
