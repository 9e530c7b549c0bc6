# Insertion and skew over the leaves of core_clk and core_div2_clk from the clk pad, at one corner
# Usage: openroad -exit -no_init scripts/clock_tree.tcl with env ODB, SPEF, CORNER, LIBS and SDC.
# PARASITICS=placement instead of SPEF estimates the wires (for a database without routing).

set insertion_limit_ns 3.5
set skew_limit_ns 0.6
set failures 0

proc result { name ok text } {
  global failures
  puts [format "%s %-36s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if { !$ok } {
    incr failures
  }
}
proc info_line { name text } {
  puts [format "INFO %-36s %s" $name $text]
}
proc stop { text } {
  puts [format "FAIL %-36s %s" input $text]
  exit 1
}

# Inputs
foreach name {ODB CORNER LIBS SDC} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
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
if { [catch { read_sdc $::env(SDC) } message] } {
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
info_line "parasitics_$corner" "$parasitics, [file tail $::env(ODB)]"

# Arrivals of one clock at a pin, less the time of the edge that started them, in ns:
# {early late} of the pin's given transition, or {} where that clock does not arrive.
# report_arrival gives the arrivals by clock edge, so it is read rather than the
# worst path, which would take another clock on a shared pin.
proc arrival_of { pin clock_name transition {edges {^ v}} } {
  sta::redirect_string_begin
  report_arrival -digits 5 $pin
  set text [sta::redirect_string_end]
  set clock [get_clocks $clock_name]
  set early {}
  set late {}
  set edges_seen {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> name edge rise_min rise_max fall_min fall_max] } {
      continue
    }
    if { $name ne $clock_name || [lsearch -exact $edges $edge] < 0 } {
      continue
    }
    # The waveform is in seconds
    set edge_time [lindex [$clock waveform] [expr {$edge eq "^" ? 0 : 1}]]
    if { $edge_time eq "" } {
      stop "no waveform for $clock_name"
    }
    set edge_time [expr {$edge_time * 1e9}]
    if { $transition eq "rise" } {
      set values [list $rise_min $rise_max]
    } elseif { $transition eq "fall" } {
      set values [list $fall_min $fall_max]
    } else {
      set values [list $rise_min $rise_max $fall_min $fall_max]
    }
    foreach {min max} $values {
      if { $min eq "---" || $max eq "---" } {
        continue
      }
      set min [expr {$min - $edge_time}]
      set max [expr {$max - $edge_time}]
      if { $early eq {} || $min < $early } {
        set early $min
      }
      if { $late eq {} || $max > $late } {
        set late $max
      }
      lappend edges_seen $edge
    }
  }
  if { $late eq {} } {
    return {}
  }
  return [list $early $late [lsort -unique $edges_seen]]
}

# The divider register: the register whose output drives the source pin of core_div2_clk
proc divider_clock_pin { } {
  foreach source [get_property [get_clocks core_div2_clk] sources] {
    set input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { [llength $clock_pin] == 1 } {
      return $clock_pin
    }
  }
  stop "no divider register found in front of core_div2_clk"
}

# Leaves of a clock: register clock pins, clock gate clock pins and SRAM clock pins
proc leaves_of { clock_name } {
  set pins [all_registers -clock [get_clocks $clock_name] -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set candidates [get_pins -quiet "[$inst getName]/A_CLK [$inst getName]/A_BIST_CLK"]
    } elseif { [string match *lgcp* $master] } {
      set candidates [get_pins -quiet "[$inst getName]/CLK"]
    } else {
      continue
    }
    foreach pin $candidates {
      if { [lsearch -exact [get_name [get_property $pin clocks]] $clock_name] >= 0 } {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

# Latest and earliest arrival at every leaf of a clock
proc measure { clock_name {except {}} } {
  set late {}
  set early {}
  set missing {}
  foreach pin [leaves_of $clock_name] {
    if { [lsearch -exact $except [get_full_name $pin]] >= 0 } {
      continue
    }
    set arrival [arrival_of $pin $clock_name rise]
    if { $arrival eq {} } {
      lappend missing [get_full_name $pin]
      continue
    }
    lappend early [list [lindex $arrival 0] [get_full_name $pin] $clock_name]
    lappend late [list [lindex $arrival 1] [get_full_name $pin] $clock_name [lindex $arrival 2]]
  }
  return [list $late $early $missing]
}

proc spread_text { sorted } {
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "%.3f ns (%.3f at %s to %.3f at %s)" [expr {[lindex $high 0] - [lindex $low 0]}] \
    [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1]]
}

# core_clk and core_div2_clk from the clk pad
# The divider register is the root of core_div2_clk's tree, so its clock pin is no leaf.
# The core_div2_clk registers count from the clk pad through the divider.
if { [llength [get_clocks -quiet core_clk]] == 0 || [llength [get_clocks -quiet core_div2_clk]] == 0 } {
  stop "the SDC has no core_clk or no core_div2_clk"
}
set divider [divider_clock_pin]
lassign [measure core_clk [list [get_full_name $divider]]] core_late core_early core_missing
lassign [measure core_div2_clk] div2_late div2_early div2_missing
set late [lsort -real -index 0 [concat $core_late $div2_late]]
set early [lsort -real -index 0 [concat $core_early $div2_early]]
set missing [concat $core_missing $div2_missing]
set srams [llength [lsearch -all [lmap entry $core_late {lindex $entry 1}] */A_*CLK]]

if { [llength $core_late] == 0 || [llength $div2_late] == 0 } {
  result "core_clk_insertion_$corner" 0 "no leaf of core_clk or core_div2_clk has a clock arrival"
} else {
  info_line "core_clk_leaves_$corner" [format "%d core_clk leaves (%d SRAM clock pins) and %d core_div2_clk leaves, %d without an arrival" \
    [llength $core_late] $srams [llength $div2_late] [llength $missing]]
  foreach pin [lrange $missing 0 9] {
    puts "     no arrival at $pin"
  }
  set divider_arrival [arrival_of $divider core_clk rise]
  info_line "divider_$corner" [format "%.3f ns at %s, root of core_div2_clk" [lindex $divider_arrival 1] [get_full_name $divider]]

  set insertion [lindex $late end 0]
  set skew [expr {$insertion - [lindex $late 0 0]}]
  set over 0
  foreach entry $late {
    if { [lindex $entry 0] > $insertion_limit_ns } {
      incr over
    }
  }
  result "core_clk_insertion_$corner" [expr {$insertion <= $insertion_limit_ns && [llength $missing] == 0}] \
    [format "%.3f ns at %s, %d leaves over the limit of %.1f ns (late, derated)" $insertion [lindex $late end 1] \
      $over $insertion_limit_ns]
  result "core_clk_skew_$corner" [expr {$skew <= $skew_limit_ns && [llength $missing] == 0}] \
    "[spread_text $late], limit $skew_limit_ns ns, spread of the late arrivals"
  info_line "core_clk_skew_early_$corner" [spread_text $early]

  # Rising-edge, falling-edge and core_div2_clk leaves on their own
  set rising {}
  set falling {}
  foreach entry $core_late {
    if { [lindex $entry 3] eq "^" } {
      lappend rising $entry
    } else {
      lappend falling $entry
    }
  }
  foreach group [list $rising $falling $div2_late] label {rising falling core_div2_clk} {
    if { [llength $group] > 0 } {
      set group [lsort -real -index 0 $group]
      set sum 0.0
      foreach entry $group {
        set sum [expr {$sum + [lindex $entry 0]}]
      }
      info_line "core_clk_skew_${label}_$corner" [format "%d leaves, mean %.3f ns, %s" [llength $group] \
        [expr {$sum / [llength $group]}] [spread_text $group]]
    }
  }
  set worst_pair [expr {[lindex $late end 0] - [lindex $early 0 0]}]
  info_line "core_clk_skew_ocv_$corner" [format "%.3f ns, latest late arrival less earliest early one" $worst_pair]
}

# The other clocks
foreach clock_name {rx_clk spi_clk} {
  if { [llength [get_clocks -quiet $clock_name]] == 0 } {
    result "${clock_name}_$corner" 0 "no clock $clock_name in the SDC"
    continue
  }
  lassign [measure $clock_name] late early missing
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  if { [llength $late] == 0 } {
    result "${clock_name}_$corner" 0 "no leaf has a clock arrival"
    continue
  }
  info_line "${clock_name}_insertion_$corner" [format "%.3f ns latest, %.3f ns earliest, %d leaves, %d without an arrival" \
    [lindex $late end 0] [lindex $early 0 0] [llength $late] [llength $missing]]
  info_line "${clock_name}_skew_$corner" [spread_text $late]
}

# Forwarded clock against its data at the east pads
proc port_arrival { port_name clock_name transition } {
  return [arrival_of [sta::get_port_pin [get_ports $port_name]] $clock_name $transition ^]
}
lassign [port_arrival tx_clk tx_clk rise] clock_early clock_late
if { $clock_late eq {} } {
  result "tx_clk_$corner" 0 "no clock arrival at the tx_clk port"
} else {
  set late_offsets {}
  set early_offsets {}
  foreach port [get_ports {tx_data[*] tx_sof}] {
    lassign [port_arrival [get_full_name $port] core_div2_clk either] early late
    if { $late eq {} } {
      result "tx_data_$corner" 0 "no arrival at [get_full_name $port]"
      continue
    }
    lappend late_offsets [list [expr {$late - $clock_late}] [get_full_name $port]]
    lappend early_offsets [list [expr {$early - $clock_early}] [get_full_name $port]]
  }
  set late_offsets [lsort -real -index 0 $late_offsets]
  set early_offsets [lsort -real -index 0 $early_offsets]
  info_line "tx_clk_insertion_$corner" [format "%.3f ns latest, %.3f ns earliest, rising at the tx_clk port" $clock_late $clock_early]
  info_line "tx_data_after_tx_clk_$corner" [format "late %.3f (%s) to %.3f (%s) ns, early %.3f (%s) to %.3f (%s) ns, after the clock at the pins" \
    [lindex $late_offsets 0 0] [lindex $late_offsets 0 1] [lindex $late_offsets end 0] [lindex $late_offsets end 1] \
    [lindex $early_offsets 0 0] [lindex $early_offsets 0 1] [lindex $early_offsets end 0] [lindex $early_offsets end 1]]
}

# The timer's own figure, for comparison
# report_clock_skew is called for every clock, because its -clocks option fails here.
sta::redirect_string_begin
report_clock_skew -setup -digits 3
set skew_text [sta::redirect_string_end]
if { [regexp {Clock core_clk\n.*?(-?[0-9.]+)\s+setup skew} $skew_text -> timer_skew] } {
  info_line "core_clk_report_clock_skew_$corner" "$timer_skew ns setup skew, with the derates, CRPR and the launch and capture edges"
}

puts "$failures failed"
exit [expr {$failures > 0}]
