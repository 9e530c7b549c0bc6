# Timing view of the ECO: sign-off's libraries, constraints and parasitics in one session

set ::eco_repo [file normalize [file join [file dirname [info script]] ..]]
set ::eco_corners {slow typ fast}
# bist.sdc reads func.sdc unchanged, so scenes of its own would repeat func's.
set ::eco_modes {func shift capture}

proc eco_libraries { corner } {
  return $::env([string toupper $corner]_LIB_FILES)
}

# Database, parasitics of each corner, and one mode and scene for each mode and corner
# A generated clock's latency mixes the corners of the scenes that share its mode (slow
# data against a fast strobe at tx_data), so each scene reads its mode's SDC into a mode
# of its own. Each mode's scene is defined ahead of its SDC: scan_held.tcl asks for the
# clocks at the scan flops while it is read, and a mode without a scene has none.
proc eco_load { odb spef_stem } {
  foreach corner $::eco_corners {
    foreach library [eco_libraries $corner] {
      read_liberty $library
    }
  }
  read_db $odb
  # The same renaming as flow/eco_extract.tcl's, so that the SPEF's names match
  source [file join $::eco_repo flow net_names.tcl]
  rename_nets_named_as_instances [ord::get_db_block]
  foreach corner $::eco_corners {
    read_spef -name $corner ${spef_stem}_$corner.spef
  }

  set here [pwd]
  cd $::eco_repo
  foreach mode $::eco_modes {
    foreach corner $::eco_corners {
      set scene ${mode}_$corner
      set_mode $scene
      define_scene $scene -mode $scene -liberty [eco_libraries $corner] -spef $corner
      set ::env(SIGNOFF_MODE) $mode
      read_sdc -mode $scene constraints/$mode.sdc
      set_mode $scene
      foreach clock [all_clocks] {
        if { ![$clock is_virtual] } {
          set_propagated_clock $clock
        }
      }
      sta::set_analysis_type_cmd on_chip_variation
    }
  }
  unset ::env(SIGNOFF_MODE)
  cd $here
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

proc eco_scenes {} {
  set scenes {}
  foreach mode $::eco_modes {
    foreach corner $::eco_corners {
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}

proc eco_is_diode { inst } {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# Loads of a net without its antenna diodes, which sign-off leaves out of the fanout
proc eco_fanout { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]] } {
      incr count
    }
  }
  return $count
}

# Slack and endpoint of the worst path of a scene over every path group
# The timer frees the paths it found at its next search, so only their figures leave.
proc eco_worst_path { scene side } {
  set worst {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 1 \
                  -endpoint_path_count 1 -scenes $scene] {
    set slack [$path slack]
    if { $worst eq {} || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [$path pin]]]
    }
  }
  return $worst
}

proc eco_failing_ends { scene side } {
  set ends {}
  foreach path [sta::find_timing_paths -path_delay $side -group_path_count 10000000 \
                  -endpoint_path_count 1 -slack_max 0 -scenes $scene] {
    dict set ends [get_full_name [$path pin]] 1
  }
  return [dict size $ends]
}

# Database pin of a pin name as the timer prints it (NULL for a port)
proc eco_find_iterm { name } {
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || [$pin is_top_level_port] } {
    return "NULL"
  }
  return [sta::sta_to_db_pin $pin]
}

proc eco_pin_location { iterm } {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Pins over a slew, capacitance or fanout limit in one scene
# The pads' board-side pins are left out: they drive the 5 pF board load, which the
# sign-off configuration lists as beyond their Liberty limits. A fanout counts no diode.
proc eco_electrical { scene kind } {
  sta::redirect_string_begin
  report_check_types -$kind -violators -scenes $scene -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set over {}
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack] } {
      continue
    }
    set iterm [eco_find_iterm $name]
    if { $iterm ne "NULL" } {
      set inst [$iterm getInst]
      if { [[$inst getMaster] isPad] && [[$iterm getMTerm] getName] eq "pad" } {
        continue
      }
      if { $kind eq "max_fanout" } {
        set value [eco_fanout [$iterm getNet]]
        if { $value <= $limit } {
          continue
        }
      }
    } elseif { [[ord::get_db_block] findBTerm $name] eq "NULL" } {
      utl::error FLW 982 "Pin $name of the $kind report is not in the design."
    }
    lappend over [list $name $limit $value]
  }
  return $over
}

# Summary of every scene, with the worst paths and the electrical misses in files
proc eco_report { tag } {
  set summary [open $::env(REPORTS_DIR)/eco_$tag.rpt w]
  foreach scene [eco_scenes] {
    foreach {side check} {max setup min hold} {
      set worst [eco_worst_path $scene $side]
      if { $worst eq {} } {
        puts $summary [format "%-14s %-5s no path" $scene $check]
        continue
      }
      lassign $worst slack pin
      set line [format "%-14s %-5s %8.4f ns  %5d ends failing  %s" $scene $check \
        [expr {$slack * 1e9}] [eco_failing_ends $scene $side] $pin]
      puts $summary $line
      utl::info FLW 980 "$tag $line"
    }
    report_checks -path_delay max -scenes $scene -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > $::env(REPORTS_DIR)/eco_${tag}_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -format full_clock_expanded \
      -fields {slew cap fanout} -digits 4 > $::env(REPORTS_DIR)/eco_${tag}_${scene}_hold.rpt
  }
  foreach corner $::eco_corners {
    foreach kind {max_slew max_capacitance max_fanout} {
      set over [eco_electrical func_$corner $kind]
      set line [format "%-14s %-15s %4d pins over" func_$corner $kind [llength $over]]
      if { [llength $over] > 0 } {
        append line "  worst [lindex $over 0]"
      }
      puts $summary $line
      utl::info FLW 981 "$tag $line"
      foreach item $over {
        puts $summary "    $item"
      }
    }
  }
  close $summary
}
