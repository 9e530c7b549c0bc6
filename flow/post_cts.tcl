# After the clock tree: taps by hand, then timing repair
source [file join [file dirname [info script]] dead_cells.tcl]
remove_dead_clones

# Falling-edge tree and SRAM clock pins
rehang_falling_root $::clock_root
attach_sram_clocks sg13g2_buf_8
resize_leaf_buffers sg13g2_buf_8

# Port budgets count from the built tree, so the constraints are read again with the
# clock propagated before any repair.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

split_clock_fanout sg13g2_buf_16
estimate_parasitics -placement

ready_register_on_root {u_core/u_link_rx/ready_reg*} sg13g2_buf_16
estimate_parasitics -placement

# Arrivals of core_clk in ns at the slow corner, each sink from its own clock edge
# With both corners loaded, a pin's arrival property mixes them for the falling-edge
# sinks, so the slow corner's figures are read from report_arrival.
proc slow_arrival { pin } {
  sta::redirect_string_begin
  report_arrival -scene slow -digits 5 $pin
  set text [sta::redirect_string_end]
  set latest ""
  foreach line [split $text "\n"] {
    if { [regexp {^\((\S+) ([\^v])\) r \S+:(\S+) f} $line -> clock edge rise_max] && $rise_max ne "---" } {
      set edge_ns [expr {[lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]] * 1e9}]
      set arrival [expr {$rise_max - $edge_ns}]
      if { $latest eq "" || $arrival > $latest } {
        set latest $arrival
      }
    }
  }
  return $latest
}

proc mean_arrival { pins } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [slow_arrival $pin]
    if { $arrival ne "" } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc latest_arrival { pins } {
  set latest 0.0
  foreach pin $pins {
    set arrival [slow_arrival $pin]
    if { $arrival ne "" && $arrival > $latest } {
      set latest $arrival
    }
  }
  return $latest
}

set divider_output [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_clock_reset/u_div2_buffer/u_buffer/A]] \
  -filter "direction == output"]
set ::divider_clock [get_pins [get_full_name [get_cells -of_objects $divider_output]]/CLK]
set ::sram_clocks [get_pins -quiet */A_CLK]
proc rising_sinks { } {
  set pins {}
  foreach pin [concat [all_registers -rise_clock core_clk -clock_pins] $::sram_clocks] {
    if { $pin ne $::divider_clock } {
      lappend pins $pin
    }
  }
  return $pins
}
set falling_pins [falling_clock_pins]

# Rising and falling trees
# The pad falls 0.8 ns slower than it rises at the slow corner. Delay cells go in front
# of whichever tree ends earlier, until the latest sinks of both meet, so that insertion
# stays where the later tree puts it. At the fast corner the pad's lead shrinks by
# 0.25 ns and the cells' delay by about half.
lassign [iterm_center [driver_iterm $::clock_root]] x y
set location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 10}]]
set loads {}
foreach iterm [$::clock_root getITerms] {
  if { [$iterm isInputSignal] && [[$iterm getInst] getName] ne "core_clk_fall_root" } {
    lappend loads [sta_pin $iterm]
  }
}
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
  -buffer_name clk_rise_root -net_name clk_rise_root
set rise_root [[driver_iterm [[sta::sta_to_db_pin [lindex $loads 0]] getNet]] getInst]
[[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
estimate_parasitics -placement

# A chain of up to four cells, each short of what is left, so that the later tree's
# latest sinks are not passed
foreach step {0 1 2 3} {
  set rising_latest [latest_arrival [rising_sinks]]
  set falling_latest [latest_arrival $falling_pins]
  utl::info FLW 934 [format "Rising sinks at %.3f ns (latest %.3f), falling sinks at %.3f ns (latest %.3f)." \
    [mean_arrival [rising_sinks]] $rising_latest [mean_arrival $falling_pins] $falling_latest]
  if { $falling_latest - $rising_latest > 0.04 } {
    delay_loads [list [sta_pin [input_iterm $rise_root]]] [lindex [rising_sinks] 0] \
      [expr {$falling_latest - $rising_latest}] $location clk_rise_delay_$step {} \
      [get_cells [$rise_root getName]] {sg13g2_buf_16 sg13g2_buf_8}
  } elseif { $rising_latest - $falling_latest > 0.04 } {
    delay_loads [list [get_pins core_clk_fall_root/A]] [get_pins core_clk_fall_root/X] \
      [expr {$rising_latest - $falling_latest}] $location clk_fall_delay_$step
  } else {
    break
  }
}
utl::info FLW 937 [format "Rising sinks at %.3f ns (latest %.3f), falling sinks at %.3f ns (latest %.3f)." \
  [mean_arrival [rising_sinks]] [latest_arrival [rising_sinks]] [mean_arrival $falling_pins] \
  [latest_arrival $falling_pins]]

# Divider data loads
# They go behind a buffer of their own, so that the divider's output load stays as it
# is now. A hold buffer that the repair put there took load off it and moved the
# core_div2_clk registers 0.14 ns early.
set divider_inst [get_cells -of_objects $::divider_clock]
set divider_output [get_pins -of_objects $divider_inst -filter "direction == output"]
set data_loads {}
foreach pin [get_pins -of_objects [get_nets -of_objects $divider_output] -filter "direction == input"] {
  if { [get_full_name $pin] ne "u_core/u_clock_reset/u_div2_buffer/u_buffer/A" } {
    lappend data_loads $pin
  }
}
lassign [inst_center [[sta::sta_to_db_pin $::divider_clock] getInst]] x y
insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $data_loads \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name divider_data -net_name divider_data
estimate_parasitics -placement

# Divider tap
# The divider is clocked ahead by the delay of the divider and its own tree, so that the
# core_div2_clk registers meet the core_clk sinks. It takes the latest core tree net
# that is 0.1 ns earlier than that at least, the long wire to it is buffered, and a
# buffer in front of its clock pin makes up the rest. At the fast corner the
# core_div2_clk registers come about 0.1 ns earlier against the core mean than at the
# slow one, so they are set that much after it here.
set core_mean [expr {([mean_arrival [rising_sinks]] * [llength [rising_sinks]] + \
  [mean_arrival $falling_pins] * [llength $falling_pins]) / ([llength [rising_sinks]] + [llength $falling_pins])}]
set div2_target [expr {$core_mean + 0.1}]
set div2_mean [mean_arrival [all_registers -clock core_div2_clk -clock_pins]]
set divider_arrival [slow_arrival $::divider_clock]
set target [expr {$divider_arrival - ($div2_mean - $div2_target)}]
utl::info FLW 931 [format "Divider clock at %.3f ns, core_div2_clk registers at %.3f ns, core_clk sinks at %.3f ns; divider tap target %.3f ns." \
  $divider_arrival $div2_mean $core_mean $target]

set divider_iterm [sta::sta_to_db_pin $::divider_clock]
lassign [iterm_center $divider_iterm] x y
set tap [nearest_tree_net [core_tree_nets 1] $x $y [expr {$target - 0.1}] 3000]
if { $tap eq "NULL" } {
  set earliest ""
  foreach entry [core_tree_nets 1] {
    lassign $entry net driver arrival
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
      set tap $net
    }
  }
}
if { $tap eq "NULL" } {
  utl::error FLW 932 "No core_clk tree net with room for the divider."
}
$divider_iterm disconnect
$divider_iterm connect $tap
estimate_parasitics -placement
repair_clock_nets -max_wire_length 1000
estimate_parasitics -placement

set div2_mean [mean_arrival [all_registers -clock core_div2_clk -clock_pins]]
if { $div2_target - $div2_mean > 0.05 } {
  delay_loads [list $::divider_clock] $::divider_clock [expr {$div2_target - $div2_mean}] \
    [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] divider_clock_delay \
    {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
}
utl::info FLW 933 [format "Divider on %s: divider clock at %.3f ns, core_div2_clk registers at %.3f ns, core_clk sinks at %.3f ns." \
  [$tap getName] [slow_arrival $::divider_clock] \
  [mean_arrival [all_registers -clock core_div2_clk -clock_pins]] $core_mean]

# Timing repair leaves the divider's clock path as it is
set_dont_touch [get_cells -of_objects [concat $::divider_clock [get_pins u_core/u_clock_reset/u_div2_buffer/u_buffer/A] \
  [get_pins u_core/u_clock_reset/u_div2_mux/u_mux/A0]]]

# Forwarded clock
# With both corners in one session the timer mixes the corners in tx_clk's latency
# (slow data against a fast clock) and reports tx_data 4 ns short. Those ports are
# timed and balanced one corner at a time instead (flow/stage_report.tcl).
# A delay cell in front of each data pad makes up for the pads' early fall at the fast
# corner (hold -0.14 ns there without it, +2.8 ns of setup at the slow corner).
set_false_path -to [get_ports {tx_data[*] tx_sof}]
foreach port [get_ports {tx_data[*] tx_sof}] {
  set pad [get_cells -of_objects [get_pins -of_objects [get_nets [get_name $port]] -filter "direction == output"]]
  set pad_input [get_pins [get_full_name $pad]/c2p]
  lassign [iterm_center [sta::sta_to_db_pin $pad_input]] x y
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pad_input \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name tx_hold_[string map {[ _ ] {}} [get_name $port]]
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
