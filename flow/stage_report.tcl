# Clock tree and timing figures of one stage, one corner
# Environment: ODB, SDC, LIBS (one corner's Liberty files), PLATFORM_DIR, PARASITICS
# (placement, global_route, extracted or spef) and RCX_RULES or SPEF for the last two.

foreach name {ODB SDC LIBS PLATFORM_DIR PARASITICS} {
  if { ![info exists ::env($name)] } {
    puts "FAIL setup                    $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] set_rc.tcl]
set_propagated_clock [all_clocks]

# Parasitics
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    # The database keeps its global routes; only without them is it routed again.
    if { ![grt::have_routes] } {
      global_route -allow_congestion
    }
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  spef {
    read_spef $::env(SPEF)
  }
  default {
    puts "FAIL setup                    unknown parasitics $::env(PARASITICS)"
    exit 1
  }
}

proc figure { name value } {
  puts [format "FIGURE %-34s %s" $name $value]
}

proc ns { value } {
  return [format "%.3f" $value]
}

# Clock arrivals at the register clock pins
# Arrivals count from the clock edge that each register uses. A negative-edge register
# sees the falling edge, whose arrival the timer gives from the half period, and the
# clk pad falls about 0.7 ns slower than it rises.
proc latency { arrival period edge } {
  if { $edge eq "fall" } {
    return [expr {$arrival < $period / 2.0 ? $arrival + $period / 2.0 : $arrival - $period / 2.0}]
  }
  return [expr {$arrival < 0.0 ? $arrival + $period : $arrival}]
}

# Registers that make a generated clock (the divider) are clocked early on purpose and
# are left out of the tree's figures.
set generators {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if { [get_property $source direction] ne "output" } {
      continue
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
        lappend generators [get_full_name [get_cells -of_objects $driver]]
      }
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set groups [dict create]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -clock_pins] {
      if { [get_full_name [get_cells -of_objects $pin]] in $generators } {
        continue
      }
      set cell [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
      set kind [expr {[string match RM_IHPSG13_* $cell] ? "macros" : "registers"}]
      dict lappend groups ${kind}_$edge $pin
    }
  }
  dict for {group pins} $groups {
    set edge [lindex [split $group _] end]
    set low 1e9
    set high -1e9
    set sum 0.0
    set count 0
    foreach pin $pins {
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if { $late eq "" || $early eq "" } {
        continue
      }
      set late [latency $late $period $edge]
      set early [latency $early $period $edge]
      set low [expr {min($low, $late)}]
      set high [expr {max($high, $late)}]
      set sum [expr {$sum + $late}]
      incr count
    }
    if { $count == 0 } {
      figure ${name}_${group} "no arrival"
      continue
    }
    figure ${name}_${group}_count $count
    figure ${name}_${group}_insertion_min_ns [ns $low]
    figure ${name}_${group}_insertion_max_ns [ns $high]
    figure ${name}_${group}_insertion_mean_ns [ns [expr {$sum / $count}]]
    figure ${name}_${group}_spread_ns [ns [expr {$high - $low}]]
  }
}

# Worst slack by clock
proc worst_path { delay args } {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    return ""
  }
  return [lindex $paths 0]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {delay kind} {max setup min hold} {
    set path [worst_path $delay -path_group $name]
    if { $path eq "" } {
      figure ${kind}_${name}_ns "no path"
    } else {
      figure ${kind}_${name}_ns [ns [get_property $path slack]]
    }
  }
}
# The timer's own summaries, read back from their reports
proc reported { pattern args } {
  sta::redirect_string_begin
  {*}$args
  set text [sta::redirect_string_end]
  if { ![regexp $pattern $text -> value] } {
    puts "FAIL report                   no figure in: $text"
    exit 1
  }
  return $value
}
figure setup_wns_ns [reported {worst slack max (\S+)} report_worst_slack -max]
figure setup_tns_ns [reported {tns max (\S+)} report_tns -max]
figure hold_wns_ns [reported {worst slack min (\S+)} report_worst_slack -min]
figure hold_tns_ns [reported {tns min (\S+)} report_tns -min]

# SRAM inputs
# Every SRAM input is launched on the falling edge of core_clk, so hold at the
# macro pins is met by half a period.
foreach pattern {A_DIN A_ADDR A_WEN A_MEN A_REN A_BM} {
  set pins [get_pins -quiet -hierarchical "*u_macro/${pattern}*"]
  if { [llength $pins] == 0 } {
    figure sram_${pattern} "no pins"
    continue
  }
  foreach {delay kind} {min hold max setup} {
    set path [worst_path $delay -to $pins]
    if { $path eq "" } {
      figure sram_${pattern}_${kind}_ns "no path"
    } else {
      figure sram_${pattern}_${kind}_ns [ns [get_property $path slack]]
    }
  }
}

# Forwarded clock and its data at the east pads
set tx_ports [get_ports {tx_data[*] tx_sof}]
foreach {delay kind} {max setup min hold} {
  set path [worst_path $delay -to $tx_ports]
  if { $path ne "" } {
    figure tx_data_${kind}_ns [ns [get_property $path slack]]
  }
}
set path [worst_path max -to [get_ports rx_ready]]
if { $path ne "" } {
  figure rx_ready_setup_ns [ns [get_property $path slack]]
}

report_clock_latency
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded
report_checks -path_delay min -to [get_pins -hierarchical *u_macro/A_DIN*] -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
