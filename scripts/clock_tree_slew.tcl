# Slew at every pin of the clock tree against the SDC's clock-path limit, one mode and corner
# Usage: openroad -exit -no_init scripts/clock_tree_slew.tcl with env ODB, SPEF, MODE, CORNER, LIBS and SDC.
# PARASITICS=placement instead of SPEF estimates the wires (for a database without routing).

proc stop { text } {
  puts [format "FAIL %-36s %s" input $text]
  exit 1
}

# Inputs
foreach name {ODB MODE CORNER LIBS SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set tag "$::env(MODE)_$::env(CORNER)"
foreach file [concat $::env(ODB) $::env(LIBS) $::env(SDC)] {
  if { ![file readable $file] } {
    stop "cannot read $file"
  }
}
set estimated [expr {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"}]
if { !$estimated && (![info exists ::env(SPEF)] || ![file readable $::env(SPEF)]) } {
  stop "no SPEF of the routed layout (set SPEF, or PARASITICS=placement to estimate)"
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Clock-path limits as the SDC sets them
# set_max_transition is wrapped while the SDC is read, so that a limit set from any
# sourced file, loop or variable is seen exactly as the timer takes it.
set clock_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  global clock_limits
  set index [lsearch -exact $args -clock_path]
  if { $index >= 0 } {
    set objects [lindex $args end]
    set value [lindex $args end-1]
    lappend clock_limits [list $value [get_name [get_clocks $objects]]]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
set read_failed [catch { read_sdc $::env(SDC) } message]
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
if { $read_failed } {
  stop "SDC: $message"
}

# Clocks are propagated first: the estimate leaves out the wires of an ideal clock.
set_propagated_clock [all_clocks]
if { $estimated } {
  if { ![info exists ::env(PLATFORM_DIR)] } {
    stop "PLATFORM_DIR is needed to estimate parasitics"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source [file join [file dirname [info script]] .. flow set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  if { [catch { read_spef $::env(SPEF) } message] } {
    stop "SPEF: $message"
  }
  set parasitics "from [file tail $::env(SPEF)]"
}
report_worst_slack -max > /dev/null

# Pins of the clock tree: every pin on the latest clock path to a register or SRAM clock pin
set tree_pins {}
set sram_clocks {}
set sinks 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set sram_clock [get_pins -quiet "[$inst getName]/A_CLK"]
    if { [llength $sram_clock] == 1 } {
      lappend sram_clocks $sram_clock
    }
  }
}
set register_clocks [all_registers -clock_pins]
foreach pin [concat $register_clocks $sram_clocks] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" } {
    continue
  }
  incr sinks
  foreach tree_pin [$path pins] {
    dict set tree_pins [get_full_name $tree_pin] $tree_pin
  }
}
set pins [dict values $tree_pins]
if { [llength $pins] == 0 } {
  stop "no clock arrives at any register"
}

# Worst slew over the tree, by clock, and inside the pads
# The clock ports and the pads' bond pins carry the board's edge (set_input_transition).
set worst {}
set worst_inside {}
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set pin_name [get_full_name $pin]
  set outside [expr {[string first "/" $pin_name] < 0 || [string match */pad $pin_name]}]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if { ![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 0] } {
      dict set worst $name [list $slew $pin_name]
    }
    if { !$outside && (![dict exists $worst_inside $name] || $slew > [lindex [dict get $worst_inside $name] 0]) } {
      dict set worst_inside $name [list $slew $pin_name]
    }
  }
}
puts [format "INFO %-36s %d pins on the paths to %d clock pins, %s" "clock_tree_pins_$tag" [llength $pins] $sinks $parasitics]
dict for {name entry} $worst {
  set text [format "%.1f ps at %s" [expr {1000.0 * [lindex $entry 0]}] [lindex $entry 1]]
  if { [dict exists $worst_inside $name] } {
    set inside [dict get $worst_inside $name]
    append text [format ", %.1f ps at %s past the pad" [expr {1000.0 * [lindex $inside 0]}] [lindex $inside 1]]
  }
  puts [format "INFO %-36s %s" "clock_slew_${name}_$tag" $text]
}

if { [llength $clock_limits] == 0 } {
  puts [format "NONE %-36s the SDC sets no set_max_transition -clock_path, so no limit is checked" "clock_path_slew_$tag"]
  exit 0
}

# Every pin of a limited clock against its limit
set failures 0
foreach limit $clock_limits {
  lassign $limit value clock_names
  foreach clock_name $clock_names {
    set over {}
    set count 0
    foreach pin $pins {
      if { [lsearch -exact [get_name [get_property $pin clocks]] $clock_name] < 0 } {
        continue
      }
      incr count
      set slew [get_property $pin slew_max]
      if { $slew > $value } {
        lappend over [list $slew [get_full_name $pin]]
      }
    }
    set over [lsort -real -decreasing -index 0 $over]
    if { $count == 0 } {
      puts [format "FAIL %-36s no tree pin carries %s" "clock_path_slew_${clock_name}_$tag" $clock_name]
      incr failures
    } elseif { [llength $over] > 0 } {
      puts [format "FAIL %-36s %d of %d pins over %.1f ps, worst %.1f ps at %s" "clock_path_slew_${clock_name}_$tag" \
        [llength $over] $count [expr {1000.0 * $value}] [expr {1000.0 * [lindex $over 0 0]}] [lindex $over 0 1]]
      foreach entry [lrange $over 0 9] {
        puts [format "     %.1f ps %s" [expr {1000.0 * [lindex $entry 0]}] [lindex $entry 1]]
      }
      incr failures
    } else {
      set entry [dict get $worst $clock_name]
      puts [format "PASS %-36s %d pins, worst %.1f ps at %s, limit %.1f ps" "clock_path_slew_${clock_name}_$tag" \
        $count [expr {1000.0 * [lindex $entry 0]}] [lindex $entry 1] [expr {1000.0 * $value}]]
    }
  }
}
exit [expr {$failures > 0}]
