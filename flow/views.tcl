# Hand-off views of the routed block

source [file join [file dirname [info script]] setup.tcl]

set step $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $views_dir $work_dir

# Add the typical corner, which no layout stage loads
dict set corner_files tt [list TT 211120 220122 220123]

proc open_final {corners} {
  global tech_lef cell_lefs macro_lefs build
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $corners]} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [corner_libraries $corner] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_db $build/final/final.odb
  puts "views: read $build/final/final.odb with the corners {$corners}"
}

# Write the mean register clock arrival of every clock, which the port budgets count from
proc write_insertion {file corner} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %8s" clock corner mean_ps]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set line [format "%-8s %-6s %8.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    puts $out $line
    puts "views: $line"
  }
  close $out
}

# Write the worst setup and hold slack of each port group at each corner
proc write_port_slack {file corners} {
  set groups {
    "rx0 in" {rx0_data* rx0_los} "rx1 in" {rx1_data* rx1_los} "rx2 in" {rx2_data* rx2_los}
    "rx3 in" {rx3_data* rx3_los} "otn in" {otn_frame otn_grant} "otn out" {otn_data* otn_lane* otn_valid}
    "cfg in" {cfg_req cfg_write cfg_addr* cfg_wdata*} "cfg out" {cfg_rdata* cfg_ack}
    "scan in" {scan_in*} "scan out" {scan_out*}
  }
  set out [open $file w]
  puts $out [format "%-9s %-6s %9s %9s" ports corner setup_ps hold_ps]
  foreach {name patterns} $groups {
    set ports [get_ports $patterns]
    set from [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    foreach corner $corners {
      set row {}
      foreach delay {max min} {
        set slacks [lmap path [find_timing_paths $from $ports -path_delay $delay -corner $corner] {
          get_property $path slack
        }]
        lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "untimed"}]
      }
      set line [format "%-9s %-6s %9s %9s" $name $corner {*}$row]
      puts $out $line
      puts "views: $line"
    }
  }
  close $out
}

switch -glob -- $step {
  ss - tt - ff {
    set corner $step
    open_final [list $corner]
    set_layer_parasitics

    # Extract at the corner's RC. ASAP7 has one rule set, so every corner reads the same rules.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $views_dir/${design}_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef

    # Read the functional constraints without the ports' driving cell, which the
    # model would otherwise count into every arc of the clock ports
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_MODEL_SDC)

    # Time each input of a gate on its own, as the flat sign-off timing does.
    # Timed as switching together, the inputs that one port reaches by two ways
    # give a faster early delay, and the model's hold tables read up to 16 ps
    # more pessimistic than the block (cfg_addr[4] at SS).
    source_hook views_model
    write_timing_model -corner $corner -library_name ${design}_$corner $views_dir/${design}_$corner.lib
    puts "views: wrote the $corner timing model and parasitics"

    write_insertion $work_dir/insertion_$corner.txt $corner
  }

  func - shift {
    set mode $step
    set corners {ss tt ff}
    open_final $corners
    set_layer_parasitics
    foreach corner $corners {
      read_spef -corner $corner $views_dir/${design}_$corner.spef
    }

    # Read the mode's constraints with every corner loaded, so that each port's
    # reference pin is the one nearest the mean arrival at all three
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set raw $work_dir/${design}_$mode.written.sdc
    write_sdc -no_timestamp $raw

    # Drop the list of the build's Liberty files from the head, and the library
    # name from the driving cell, which would tie the file to the slow corner
    set handle [open $raw]
    set lines [split [read $handle] "\n"]
    close $handle
    set out [open $views_dir/${design}_$mode.sdc w]
    foreach line $lines {
      if {[string match "# libraries:*" $line]} {
        continue
      }
      regsub {^(set_driving_cell) -library \S+} $line {\1} line
      puts $out $line
    }
    close $out
    puts "views: wrote the $mode constraints"

    write_port_slack $work_dir/port_slack_$mode.txt $corners
  }

  abstract {
    open_final {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    write_verilog $views_dir/$design.v
    write_verilog -include_pwr_gnd $views_dir/${design}_pg.v

    # Put the supply pins where the bumps land. The bump map feeds each pad at
    # points 3 um apart on every strap of its net under the pad, so a run of
    # such points on one strap marks a pad, and the pin is that strap over the
    # pad's 16 um.
    set pad 16.0
    set handle [open $::env(VIEWS_BUMPS)]
    set bumps [read $handle]
    close $handle
    set m9 [[ord::get_db_tech] findLayer M9]
    foreach net {VDD VSS} {
      if {![regexp "sources\\.$net = (\\\[\[^\n\]*)" $bumps -> list]} {
        error "views: no feed points of $net in $::env(VIEWS_BUMPS)"
      }
      set by_strap [dict create]
      foreach {match layer x y} [regexp -all -inline {\["(M\d)", ([-0-9.]+), ([-0-9.]+)\]} $list] {
        if {$layer ne "M9"} {
          error "views: a $net feed point on $layer, not M9"
        }
        dict lappend by_strap $x $y
      }

      set bterm [$block findBTerm $net]
      set straps {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M9"} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
        odb::dbBPin_destroy $bpin
      }

      set pieces 0
      dict for {x ys} $by_strap {
        set strap {}
        foreach box $straps {
          lassign $box x0 y0 x1 y1
          if {$x0 <= $x * $dbu && $x * $dbu <= $x1} {
            set strap $box
          }
        }
        if {$strap eq ""} {
          error "views: the $net feed point at x = $x lies on no M9 pin strap of $net"
        }
        lassign $strap x0 y0 x1 y1

        # Split the points on this strap into pads
        set runs {}
        set run {}
        foreach y [lsort -real $ys] {
          if {[llength $run] && $y - [lindex $run end] > 3.5} {
            lappend runs $run
            set run {}
          }
          lappend run $y
        }
        lappend runs $run
        foreach run $runs {
          set centre [expr {[tcl::mathop::+ {*}$run] / [llength $run]}]
          set bottom [expr {max($y0, round(($centre - $pad / 2) * $dbu))}]
          set top [expr {min($y1, round(($centre + $pad / 2) * $dbu))}]
          set bpin [odb::dbBPin_create $bterm]
          odb::dbBox_create $bpin $m9 $x0 $bottom $x1 $top
          $bpin setPlacementStatus FIRM
          incr pieces
        }
      }
      puts "views: $net pins on $pieces M9 strap pieces under its bump pads"
    }

    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
    puts "views: wrote the abstract and both netlists"
  }

  default {
    error "views: unknown step '$step'"
  }
}
