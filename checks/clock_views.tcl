# Layout views for the clock checks

proc check_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc check_fail {message} {
  puts "$::check_name: FAIL: $message"
  exit 1
}

set def_file [check_setting CHECK_DEF ""]
set sdc_file [check_setting CHECK_SDC constraints/func.sdc]
set spef_file [check_setting CHECK_SPEF ""]

# Take the kit views, corners and wire settings of the flow
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

proc open_clock_views {name} {
  global def_file sdc_file spef_file platform parasitics_source
  foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file exists $file]} {
      check_fail "no file '$file' to read"
    }
  }
  read_views
  read_def $def_file
  puts "$name: read $def_file"

  # Read the constraints as sign-off does, with the built trees propagated
  set ::clock_tree_built 1
  read_sdc $sdc_file
  puts "$name: read $sdc_file"
  set_layer_parasitics

  # Take the SPEF if there is one, else the routed wires, else the placement
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef_file ne "" && [file exists $spef_file]} {
    foreach corner {ss ff} {
      read_spef -corner $corner $spef_file
    }
    set parasitics_source "parasitics from $spef_file"
  } elseif {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set parasitics_source "parasitics extracted from its routed wires"
  } else {
    estimate_parasitics -placement
    set parasitics_source "parasitics estimated from the placement, since it has no routed wires"
  }
  puts "$name: $parasitics_source"
}
