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
set spef_setting [check_setting CHECK_SPEF ""]
set check_corners [check_setting CHECK_CORNERS "ss ff"]

# Take the kit views, corners and wire settings of the flow
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# Name the SPEF of each corner: one file for every corner, or CORNER=FILE pairs
proc corner_spef {corner} {
  global spef_setting
  set common ""
  foreach item $spef_setting {
    if {[regexp {^(\w+)=(.+)$} $item -> name file]} {
      if {$name eq $corner} {
        return $file
      }
    } else {
      set common $item
    }
  }
  return $common
}

proc open_clock_views {name} {
  global def_file sdc_file check_corners tech_lef cell_lefs macro_lefs parasitics_source
  foreach corner $check_corners {
    if {![dict exists $::corner_files $corner]} {
      check_fail "no corner '$corner' in the flow's views"
    }
  }
  foreach file [list $def_file $sdc_file] {
    if {$file eq "" || ![file exists $file]} {
      check_fail "no file '$file' to read"
    }
  }
  set spef_files {}
  foreach corner $check_corners {
    set spef [corner_spef $corner]
    if {$spef eq "" || ![file exists $spef]} {
      check_fail "no parasitics file '$spef' for corner $corner"
    }
    lappend spef_files $corner $spef
  }

  # Read only the corners asked for, so that one session times one corner
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners {*}$check_corners
  foreach corner $check_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_def $def_file
  puts "$name: read $def_file, corners $check_corners"

  # Read the constraints as sign-off does, with the built trees propagated
  set ::clock_tree_built 1
  read_sdc $sdc_file
  puts "$name: read $sdc_file"
  set_layer_parasitics

  foreach {corner spef} $spef_files {
    read_spef -corner $corner $spef
  }
  set parasitics_source "parasitics from [join [lsort -unique [dict values $spef_files]] {, }]"
  puts "$name: $parasitics_source"
}
