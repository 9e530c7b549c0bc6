# ECO on the routed database
# Run through ORFS's run target in the ECO variant, whose results folder holds the routed
# database as 5_route.odb and 5_route.sdc and its parasitics as 5_route_CORNER.spef
# (flow/eco_extract.tcl). Writes 6_1_fill.odb and 6_1_fill.sdc there for the flow's
# final report and GDS. With ECO_DRY_RUN=1 it stops after the first repair, having
# written only its reports.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_scenes.tcl]

# Timing view of sign-off
# Every mode's SDC, every corner's Liberty and the sign-off corners' parasitics. The
# platform's wire RC only serves the nets that the ECO changes.
eco_load $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] eco_rc.tcl]
set block [ord::get_db_block]
eco_report before

set_dont_use $::env(DONT_USE_CELLS)
# The weakest buffer is left out of the repairs: on int-2 a buf_1 drove 254 fF of a
# lane-store enable.
set_dont_use sg13g2_buf_1

# Parasitics of changed nets
# Nets that the repairs change get Steiner estimates. repair_timing would switch a routed
# design to estimates from the global routes, which on this database reach only some
# pins of a net (RSZ-0074 in int-2, and at once here), so the design counts as unrouted.
rename design_is_routed {}
proc design_is_routed { args } {
  return 0
}

# Liberty's fanout limit, which binds clock nets too
set max_fanout 8

# Diode nets above 80% of their driver's capacitance limit or of the slew limit at the
# slow corner keep their diodes for the repair (eco_near_limit): the same 20% margin as
# the repair's own. The limits are read from the slow standard-cell Liberty, whose
# max_capacitance grows with the drive (0.3 pF for buf_1, 2.4 pF for buf_8), since no
# timing command returns a pin's limit.
proc eco_liberty_limits { files } {
  set limits [dict create]
  foreach file $files {
    if { ![string match *sg13g2_stdcell_* [file tail $file]] } {
      continue
    }
    set stream [open $file]
    set cell ""
    set pin ""
    while { [gets $stream line] >= 0 } {
      if { [regexp {default_max_capacitance\s*:\s*([0-9.]+)} $line -> value] } {
        dict set limits default $value
      } elseif { [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell] } {
      } elseif { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] } {
      } elseif { [regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value] } {
        dict set limits $cell/$pin $value
      }
    }
    close $stream
  }
  if { ![dict exists $limits default] } {
    utl::error FLW 1029 "No default capacitance limit in the slow standard-cell Liberty."
  }
  return $limits
}

set eco_cap_limits [eco_liberty_limits [eco_libraries slow]]

# SRAM output limits, from each bus's max_capacitance in the slow SRAM Liberty
proc eco_sram_output_limits { files } {
  set limits [dict create]
  foreach file $files {
    if { ![string match RM_IHPSG13_* [file tail $file]] } {
      continue
    }
    set stream [open $file]
    set text [read $stream]
    close $stream
    if { ![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] } {
      utl::error FLW 1030 "No cell in [file tail $file]."
    }
    foreach {match bus value} [regexp -all -inline \
                                 {bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?max_capacitance\s*:\s*([0-9.]+)} $text] {
      dict set limits $cell/$bus $value
    }
  }
  if { [dict size $limits] == 0 } {
    utl::error FLW 1031 "No SRAM output capacitance limit in the slow Liberty files."
  }
  return $limits
}

set eco_sram_limits [eco_sram_output_limits [eco_libraries slow]]
set eco_slew_limit 2.5074
set eco_near_fraction 0.8

# ECO_ROUNDS caps the rounds of repair and routing. One round a pass is the default:
# twice a second round's new delay cell had no access point for its pin and the
# router stopped (DRT-0073, a dlygate4sd1_1 in int-6 and a hold dlygate4sd3_1 in
# int-7), while every first round has routed. What a round leaves goes to the next
# pass, which starts from a fresh extraction.
set max_rounds 1
if { [env_var_exists_and_non_empty ECO_ROUNDS] } {
  set max_rounds $::env(ECO_ROUNDS)
}

# Instance record
# Master, place and nets of each instance, to find what a round changed
proc eco_snapshot { block } {
  set record [dict create]
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        lappend nets [$net getName]
      }
    }
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $record
}

# Antenna diodes
# repair_design counts them as loads, which sign-off does not, and then buffers nets that
# only the diodes take over the fanout limit. Each diode on a net over the limit leaves it
# for the repair and goes back to the net of the gate or block pin it stands beside.
# Diodes on other nets stay: a pin that leaves and rejoins a net inside the incremental
# global route costs the net its wires, and in int-4b 764 of the 765 nets with diodes lost
# theirs in a round that changed nothing else and so routed nothing.
# A net near its capacitance or slew limit keeps its diodes too. A pin that leaves a net
# also drops the net's extraction for an estimate, so the repair did not see such a net
# as it is: in int-9 u_core/place38786 (sg13g2_buf_1, five gates and nine diodes over
# 750 um) read 0.303 to 0.314 pF extracted against the 0.3 pF limit in each of the three
# passes and was never repaired. With its diodes the repair sees it extracted and over
# the fanout limit, and buffers it.
proc eco_near_limit { net } {
  set scene [sta::find_scene func_slow]
  set timing_net [sta::find_net [$net getName]]
  if { $timing_net eq "NULL" } {
    return 0
  }
  set load [$timing_net capacitance $scene max]
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    set limit [dict get $::eco_cap_limits default]
    if { [dict exists $::eco_cap_limits $key] } {
      set limit [dict get $::eco_cap_limits $key]
    }
    if { $load > $::eco_near_fraction * $limit * 1e-12 } {
      return 1
    }
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin ne "NULL" && [get_property $pin slew_max] > $::eco_near_fraction * $::eco_slew_limit } {
      return 1
    }
  }
  return 0
}

proc eco_detach_diodes { block limit } {
  set pairs {}
  set kept [dict create]
  foreach inst [$block getInsts] {
    if { ![eco_is_diode $inst] } {
      continue
    }
    foreach diode [$inst getITerms] {
      set net [$diode getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr loads
        }
      }
      if { $loads <= $limit } {
        continue
      }
      set name [$net getName]
      if { ![dict exists $kept $name] } {
        dict set kept $name [eco_near_limit $net]
      }
      if { [dict get $kept $name] } {
        continue
      }
      lassign [$inst getLocation] x y
      set nearest ""
      set distance 0
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] || [eco_is_diode [$iterm getInst]] } {
          continue
        }
        set gate [$iterm getInst]
        if { [[$gate getMaster] isBlock] || [[$gate getMaster] isPad] } {
          # an SRAM or pad pin lies far from the block's origin
          set pin [$iterm getBBox]
          set gate_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set gate_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        } else {
          lassign [$gate getLocation] gate_x gate_y
        }
        set d [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if { $nearest eq "" || $d < $distance } {
          set nearest $iterm
          set distance $d
        }
      }
      if { $nearest ne "" } {
        $diode disconnect
        lappend pairs [list $diode $nearest]
      }
    }
  }
  set near 0
  dict for {name flag} $kept {
    incr near $flag
  }
  utl::info FLW 1028 "[llength $pairs] diodes leave their nets for the repair; the diodes of $near nets near their limits stay."
  return $pairs
}

proc eco_attach_diodes { pairs } {
  foreach pair $pairs {
    lassign $pair diode gate
    set net [$gate getNet]
    if { $net ne "NULL" } {
      $diode connect $net
    }
  }
}

# Buffers that drive only antenna diodes
# repair_timing counts a diode as a load, and in run int-6 it split a pad's input net
# so that one new buf_2 drove the net's four diodes and nothing else. That net was never
# routed, and sign-off's parasitics check failed on it. Such a buffer is taken out and
# its diodes go back on the net that fed it.
proc eco_remove_diode_only_buffers { block } {
  set removed 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set driver ""
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [$iterm isInputSignal] } {
        if { [eco_is_diode [$iterm getInst]] } {
          lappend diodes $iterm
        } else {
          incr loads
        }
      }
    }
    if { $driver eq "" || $loads > 0 || [llength $diodes] == 0 } {
      continue
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { ![regexp {^sg13g2_(buf|dlygate4sd[123])_} [[$inst getMaster] getName]] || $input eq "NULL" ||
         [$input getNet] eq "NULL" || [$inst isDoNotTouch] } {
      utl::warn FLW 1022 "[$net getName] drives only antenna diodes from [$inst getName], which is left in."
      continue
    }
    set source [$input getNet]
    foreach diode $diodes {
      $diode disconnect
      $diode connect $source
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  utl::info FLW 1021 "$removed buffers that drove only antenna diodes removed."
}

# Clock drivers over the fanout limit
# The tree builder left the rx_clk and spi_clk roots with 32 and 16 buffers, against
# Liberty's 8, and repair_design never touches a clock net. The root buffer is copied,
# each copy on the same input, and the loads are shared out by place in groups of 8.
proc eco_partition { loads limit } {
  if { [llength $loads] <= $limit } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set split [expr {(($groups + 1) / 2) * $limit}]
  return [concat [eco_partition [lrange $loads 0 [expr {$split - 1}]] $limit] \
                 [eco_partition [lrange $loads $split end] $limit]]
}

proc eco_split_clock_driver { block driver limit } {
  set inst [$driver getInst]
  set master [$inst getMaster]
  set net [$driver getNet]
  set input "NULL"
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set input $iterm
    }
  }
  if { $input eq "NULL" || ![string match sg13g2_buf_* [$master getName]] } {
    utl::warn FLW 941 "[$inst getName] drives [eco_fanout $net] clock loads and is no buffer to copy."
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![eco_is_diode [$iterm getInst]] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  lassign [$inst getLocation] driver_x driver_y
  set groups [eco_partition $loads $limit]
  set nearest 0
  set distance -1
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach load [lindex $groups $index] {
      set d [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
      if { $distance < 0 || $d < $distance } {
        set nearest $index
        set distance $d
      }
    }
  }
  set nets [list $net]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    if { $index == $nearest } {
      continue
    }
    set group [lindex $groups $index]
    set x [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]]] / [llength $group])}]
    set name [$inst getName]_split$index
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType [$net getSigType]
    if { [$net getNonDefaultRule] ne "NULL" } {
      $branch setNonDefaultRule [$net getNonDefaultRule]
    }
    foreach iterm [$copy getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [$input getNet]
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $branch
      }
    }
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $branch
    }
    lappend nets $branch
  }
  utl::info FLW 942 "[$inst getName] split into [llength $groups] drivers of at most $limit loads."
  return $nets
}

# Register clock pins with a slow edge
# The tree builder can leave a few sinks at the far end of a long branch. In int-14 two
# bank read registers hung 320 um from a buf_16, on a net that fed two leaf buffers
# beside them, with edges of 223 ps at the slow corner and 179 ps at the typical one,
# against sign-off's 150 ps there. Such sinks get a clock buffer of their own beside
# them, fed from the same net, which puts them one buffer down like the leaf sinks
# around them. The limit at the slow corner, 0.175 ns, stands for 140 ps at the
# typical corner by the ratio of those two edges (0.80).
proc eco_buffer_slow_clock_pins { block limit } {
  set groups [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { ![$master isBlock] && ![regexp {^sg13g2_(s?df|dll|dlh)} [$master getName]] } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if { $pin eq "NULL" } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew ne "" && $slew > $limit } {
        dict lappend groups [$net getName] [list $iterm $slew]
      }
    }
  }
  set nets {}
  dict for {name sinks} $groups {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach sink $sinks {
      lassign [eco_pin_location [lindex $sink 0]] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set buffer_name eco_clock_buffer_[incr ::eco_buffer_count]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${buffer_name}_net]
    $branch setSigType CLOCK
    if { [$net getNonDefaultRule] ne "NULL" } {
      $branch setNonDefaultRule [$net getNonDefaultRule]
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach sink $sinks {
      lassign $sink iterm slew
      $iterm disconnect
      $iterm connect $branch
      utl::info FLW 966 [format "%s/%s (%.3f ns on %s) behind %s." [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] $slew $name $buffer_name]
    }
    lappend nets $net $branch
  }
  utl::info FLW 967 "[dict size $groups] clock nets with sinks over [format %.3f $limit] ns at the slow corner buffered."
  return $nets
}

# Electrical misses that repair_design leaves
# Its Steiner estimates read shorter wires than the extracted ones, and it left SRAM pins
# and a pad's core-side output over their limits. A strong buffer goes right after each
# driver still over its slew or capacitance limit, and an SRAM input that sees too slow
# an edge gets a buffer beside it. Clock nets are left to the tree.
# An SRAM output above 80% of its limit is buffered as well. Such a net is routed again
# whenever a pass disturbs its neighbourhood, and its load moves with the new wires: in
# int-10 bank 1's A_DOUT[41] went from 60.4 to 65.4 fF against 64 fF in a pass that
# left its pins alone, after bank 4's A_DOUT[33] had done the same a pass earlier.
proc eco_sram_outputs_near_limit { block } {
  set scene [sta::find_scene func_slow]
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
        continue
      }
      set bus [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]
      set key [$master getName]/$bus
      if { ![dict exists $::eco_sram_limits $key] } {
        continue
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set net [sta::find_net [[$iterm getNet] getName]]
      if { $pin eq "NULL" || $net eq "NULL" } {
        continue
      }
      if { [$net capacitance $scene max] > $::eco_near_fraction * [dict get $::eco_sram_limits $key] * 1e-12 } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc eco_buffer_misses {} {
  set drivers [dict create]
  set macro_inputs [dict create]
  foreach pin [eco_sram_outputs_near_limit [ord::get_db_block]] {
    set net [get_nets -of_objects $pin]
    dict set drivers [get_full_name $net] [list $net $pin]
  }
  set near [dict size $drivers]
  foreach corner $::eco_corners {
    foreach kind {max_slew max_capacitance} {
      foreach item [eco_electrical func_$corner $kind] {
        set pin [sta::find_pin [lindex $item 0]]
        if { $pin eq "NULL" || [$pin is_top_level_port] } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { [[$iterm getNet] getSigType] eq "CLOCK" } {
          continue
        }
        if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
          dict set macro_inputs [get_full_name $pin] $pin
          continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if { [llength $driver] == 1 } {
          dict set drivers [get_full_name $net] [list $net $driver]
        }
      }
    }
  }
  dict for {name pin} $macro_inputs {
    set location [eco_pin_location [sta::sta_to_db_pin $pin]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location $location \
      -buffer_name eco_pin_buffer_[incr ::eco_buffer_count]
  }
  dict for {name item} $drivers {
    lassign $item net driver
    set location [eco_pin_location [sta::sta_to_db_pin $driver]]
    if { [catch {insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location $location \
                   -buffer_name eco_drive_buffer_[incr ::eco_buffer_count]} message] } {
      utl::warn FLW 943 "No buffer after [get_full_name $driver]: $message"
    }
  }
  utl::info FLW 944 "[dict size $macro_inputs] SRAM inputs and [dict size $drivers] drivers buffered for slew and capacitance, $near of them SRAM outputs near their limit."
}

# Extracted parasitics back on the nets that kept their pins
# A repair that tries a change on a net and takes it back leaves the net with a Steiner
# estimate, whose capacitance per micron is an average for wires among others. The pad
# nets run through the empty band between the pad ring and the core, and there it reads
# about twice the extraction: in int-7 the spi_cs_n pad's net (630 um on Metal3) read
# 0.159 pF against 0.068 pF, so the ECO's view had nine SPI registers' removal met by
# 0.27 ns where the extraction after it gave -0.145 ns, and no delay cell went in. After
# the repairs each net whose pins, cells and places are still those of the extraction
# reads its parasitics again, and only the others keep estimates.
proc eco_net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                      [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_restore_extracted { block spef_stem } {
  set now [eco_net_signatures $block]
  set changed {}
  dict for {name signature} $now {
    if { ![dict exists $::eco_extracted_nets $name] || [dict get $::eco_extracted_nets $name] ne $signature } {
      lappend changed $name
    }
  }
  foreach corner $::eco_corners {
    read_spef -name $corner ${spef_stem}_$corner.spef
  }
  foreach name $changed {
    set net [sta::find_net $name]
    if { $net eq "NULL" } {
      utl::error FLW 1027 "Changed net $name not found in the timing view."
    }
    est::estimate_parasitic_net $net
  }
  utl::info FLW 1026 "Extracted parasitics read again; [llength $changed] of [dict size $now] nets changed and estimated."
}

# Removal at reset pins in the test modes
# In shift and capture every reset comes straight from rst_n, which the tester moves
# from 0 to 16 ns after the rising clock edge. The reset synchronizers' stages and a few
# other rising-edge registers see the release too soon after their clock (-0.75 ns slow,
# -0.58 ns fast in int-3b), while the falling-edge SRAM input registers behind the same
# nets leave 0.55 ns of recovery before the falling edge at 20 ns. repair_timing put
# its delay cells on the shared net at the pad and stopped there. Here each failing
# reset pin gets delay cells of its own, on a branch that feeds only the failing pins
# of one net, so no other pin's recovery changes. In func the reset is timed by
# set_max_delay alone (7.4 ns), which the added delay stays well inside.
# The chain inputs' scan data pins (SCD) get the same: in release run rel-1 repair_timing
# left flags_odd[84]/SCD at -0.115 ns (shift, fast) behind four delay cells, with 24 ns
# of shift setup to spare. The margin of 0.15 ns covers the gap between this view and
# the extracted one after the round's routing: in rel-1 the removal read as met here
# and -0.077 ns on the extracted layout, and the chain input -0.115 and -0.155 ns.
# A data pin that still misses hold in a test mode here gets the same. repair_timing
# reads such a miss through its own estimates, not the extraction: in int-11's third
# and fourth passes it tried a change on the rx_sof pad's nets, took it back, read the
# pad net's estimate (0.049 against 0.025 pF extracted) and counted
# u_link_rx/taken_toggle met at +0.057 ns, which the extraction puts at -0.004 ns in
# shift and capture at the fast corner.
# Worst setup or recovery slack at some pins over every scene, in ns (a path's slack
# is in seconds)
proc eco_max_slack { pins } {
  set worst ""
  foreach scene [eco_scenes] {
    foreach path [sta::find_timing_paths -path_delay max -to $pins -group_path_count 1 \
                    -endpoint_path_count 1 -scenes $scene] {
      set slack [expr {[$path slack] * 1e9}]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# Takes an inserted buffer out again: its loads go back on the net that fed it.
proc eco_remove_inserted { cell } {
  set inst [sta::sta_to_db_inst $cell]
  set source [[$inst findITerm A] getNet]
  set branch [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$branch getITerms] {
    if { [$iterm getInst] ne $inst } {
      lappend loads $iterm
    }
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      $iterm disconnect
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $branch
}

# Worst hold or removal slack at some pins over the test-mode scenes, in ns
proc eco_test_min_slack { pins } {
  set worst ""
  foreach scene [eco_scenes] {
    if { ![string match shift_* $scene] && ![string match capture_* $scene] } {
      continue
    }
    foreach path [sta::find_timing_paths -path_delay min -to $pins -group_path_count 1 \
                    -endpoint_path_count 1 -scenes $scene] {
      set slack [expr {[$path slack] * 1e9}]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# A net's failing pins go behind delay cells in series, up to four, until they meet the
# margin. Pins of the same net within 0.25 ns of the margin go with them: in int-6, with
# one cell a step and the failing pins alone, each step left the pins that stayed on the
# lightened net faster than before, and four steps took 531 cells to -0.072 ns.
proc eco_removal_delays { max_steps margin } {
  set near 0.25
  set blocked [dict create]
  for {set step 1} {$step <= $max_steps} {incr step} {
    set by_net [dict create]
    set net_worst [dict create]
    set worst {}
    foreach scene [eco_scenes] {
      if { ![string match shift_* $scene] && ![string match capture_* $scene] } {
        continue
      }
      foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {$margin + $near}] -scenes $scene] {
        set pin [$path pin]
        set name [get_full_name $pin]
        set slack [expr {[$path slack] * 1e9}]
        if { ![string match */RESET_B $name] && ![string match */SCD $name] && $slack >= 0 } {
          continue
        }
        if { [dict exists $blocked $name] } {
          continue
        }
        set net [get_full_name [get_nets -of_objects $pin]]
        dict set by_net $net $name $pin
        if { ![dict exists $net_worst $net] || $slack < [dict get $net_worst $net] } {
          dict set net_worst $net $slack
        }
      }
    }
    dict for {net slack} $net_worst {
      if { $slack >= $margin } {
        dict unset by_net $net
      } elseif { $worst eq {} || $slack < $worst } {
        set worst $slack
      }
    }
    if { [dict size $by_net] == 0 } {
      utl::info FLW 957 "Reset removal, chain-input hold and data hold in the test modes met after [expr {$step - 1}] delay steps; [dict size $blocked] pins left where no delay cell fits their setup."
      return
    }
    set pins 0
    set cells 0
    set smaller 0
    set short 0
    dict for {net loads} $by_net {
      set xs {}
      set ys {}
      foreach pin [dict values $loads] {
        lassign [eco_pin_location [sta::sta_to_db_pin $pin]] x y
        lappend xs $x
        lappend ys $y
      }
      set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
      set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
      set load_pins [dict values $loads]
      set added {}
      set hold ""
      while { [llength $added] < 4 } {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load_pins \
          -location [list $x $y] -buffer_name eco_removal_delay_[incr ::eco_buffer_count]
        set delay [get_cells -of_objects [get_pins -of_objects \
          [get_nets -of_objects [lindex $load_pins 0]] -filter "direction == output"]]
        # The delay may not cost setup or recovery in any scene: a chain input's scan
        # data pin is also timed in func, against the crossing bound of scan_held.tcl.
        # The largest cell that keeps 0.05 ns there stays; where none does, none goes in.
        set kept ""
        foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
          replace_cell $delay [lindex [get_lib_cells */$cell] 0]
          set slack [eco_max_slack $load_pins]
          if { $slack eq "" || $slack >= 0.05 } {
            set kept $cell
            break
          }
        }
        if { $kept eq "" } {
          eco_remove_inserted $delay
          break
        }
        lappend added $delay
        set hold [eco_test_min_slack $load_pins]
        if { $kept ne "sg13g2_dlygate4sd3_1" } {
          incr smaller
          break
        }
        if { $hold eq "" || $hold >= $margin } {
          break
        }
      }
      if { [llength $added] == 0 } {
        foreach name [dict keys $loads] {
          dict set blocked $name 1
        }
        continue
      }
      if { $hold ne "" && $hold < $margin } {
        incr short
      }
      set_dont_touch $added
      incr pins [dict size $loads]
      incr cells [llength $added]
    }
    utl::info FLW 958 [format "Reset removal, chain-input hold and data hold step %d: worst %.3f ns; %d delay cells before %d reset, scan data or data pins on %d nets (%d cells smaller than dlygate4sd3_1 for setup, %d nets still short); %d pins where none fits." \
      $step $worst $cells $pins [dict size $by_net] $smaller $short [dict size $blocked]]
  }
}

# Test-mode hold behind a shared net
# Where no delay cell at a data pin keeps the pin's setup, the pin's shortest test-mode
# path and its longest path in another mode come through the same net there, but need
# not share every net before it. In int-13, u_link_rx/word_count[6]/D missed hold by
# 0.297 ns in shift and capture on a path from the rx_sof pad, while the functional
# setup path from the same pad held only +0.066 ns after the second pass's hold cells
# at that pin. Each data pin still missing test-mode hold here has its worst test-mode
# hold path walked back from the pin towards its start, and the first cell input on it
# whose paths (every path through that input, in every scene) keep 0.05 ns of setup
# with a delay cell in front gets that cell, so the paths that do not pass that input
# keep their delay. The launch clock path, ports and pad cells take none. The step
# repeats on the pin's new worst path, up to max_cells cells a pin; a cell that does
# not raise the pin's hold slack comes out again.
# Worst setup or recovery slack through a pin over every scene, in ns
proc eco_max_slack_through { pin } {
  set worst ""
  foreach scene [eco_scenes] {
    foreach path [sta::find_timing_paths -path_delay max -through $pin -group_path_count 1 \
                    -endpoint_path_count 1 -scenes $scene] {
      set slack [expr {[$path slack] * 1e9}]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

# The worst test-mode hold path to a pin, as its pins from the endpoint back
proc eco_test_min_path_pins { pin } {
  set worst ""
  set pins {}
  foreach scene [eco_scenes] {
    if { ![string match shift_* $scene] && ![string match capture_* $scene] } {
      continue
    }
    foreach path [sta::find_timing_paths -path_delay min -to $pin -group_path_count 1 \
                    -endpoint_path_count 1 -scenes $scene] {
      set slack [expr {[$path slack] * 1e9}]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set pins [[$path path] pins]
      }
    }
  }
  return $pins
}

proc eco_upstream_delays { max_cells margin } {
  set targets [dict create]
  foreach scene [eco_scenes] {
    if { ![string match shift_* $scene] && ![string match capture_* $scene] } {
      continue
    }
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin -scenes $scene] {
      set pin [$path pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      dict set targets [get_full_name $pin] $pin
    }
  }
  set cells 0
  set met 0
  set left {}
  dict for {name endpoint} $targets {
    set hold [eco_test_min_slack $endpoint]
    set start_hold $hold
    set added 0
    while { $hold ne "" && $hold < $margin && $added < $max_cells } {
      set path_pins [eco_test_min_path_pins $endpoint]
      set placed 0
      foreach pin [lrange $path_pins 1 end] {
        if { [$pin is_top_level_port] || [get_property $pin is_register_clock] } {
          break
        }
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if { $iterm eq "NULL" || $iterm eq "" } {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if { [string match sg13g2_IOPad* $master] || [[$iterm getNet] getSigType] eq "CLOCK" } {
          break
        }
        # A delay cell's own input is skipped: a cell in front of it is one in front of
        # the pin it drives, and the resizer refused it (RSZ-3017 in the first try of
        # this step).
        if { [string match *eco_removal_delay_* [[$iterm getInst] getName]] } {
          continue
        }
        set room [eco_max_slack_through $pin]
        if { $room ne "" && $room < 0.1 } {
          continue
        }
        lassign [eco_pin_location $iterm] x y
        if { [catch {insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
                       -location [list $x $y] -buffer_name eco_removal_delay_[incr ::eco_buffer_count]} message] } {
          utl::warn FLW 962 "No delay cell in front of [get_full_name $pin]: $message"
          continue
        }
        set delay [get_cells -of_objects [get_pins -of_objects \
          [get_nets -of_objects $pin] -filter "direction == output"]]
        set kept ""
        foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
          replace_cell $delay [lindex [get_lib_cells */$cell] 0]
          set slack [eco_max_slack_through $pin]
          if { $slack eq "" || $slack >= 0.05 } {
            set kept $cell
            break
          }
        }
        set new_hold [eco_test_min_slack $endpoint]
        if { $kept eq "" || $new_hold eq "" || $new_hold <= $hold + 0.002 } {
          eco_remove_inserted $delay
          continue
        }
        set_dont_touch $delay
        utl::info FLW 960 [format "%s (%s) in front of %s: hold at %s %.3f to %.3f ns, setup through it %.3f ns." \
          [get_full_name $delay] $kept [get_full_name $pin] $name $hold $new_hold $slack]
        set hold $new_hold
        incr added
        incr cells
        set placed 1
        break
      }
      if { !$placed } {
        break
      }
    }
    if { $hold eq "" || $hold >= $margin } {
      incr met
    } else {
      lappend left [format "%s %.3f" $name $hold]
    }
  }
  utl::info FLW 961 [format "Test-mode hold behind shared nets: %d pins below %.2f ns, %d delay cells on their paths, %d pins at the margin; left: %s." \
    [dict size $targets] $margin $cells $met [expr {[llength $left] ? [join $left ", "] : "none"}]]
}

# Delay cells on setup misses
# Where a functional path still misses setup through delay cells that the hold repairs
# put in, the cells are made smaller one size at a time, as long as every hold path
# through each keeps hold_margin in every scene. In int-14 the rx_data[4] pad's path to
# u_link_rx/data_reg[4] ran through five dlygate4sd3_1 cells and ended at -0.004 ns
# after three passes, since the setup repair neither removes nor shrinks delay cells.
proc eco_min_slack_through { pin } {
  set worst ""
  foreach scene [eco_scenes] {
    foreach path [sta::find_timing_paths -path_delay min -through $pin -group_path_count 1 \
                    -endpoint_path_count 1 -scenes $scene] {
      set slack [expr {[$path slack] * 1e9}]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_max_path_pins { pin } {
  set worst ""
  set pins {}
  foreach scene [eco_scenes] {
    foreach path [sta::find_timing_paths -path_delay max -to $pin -group_path_count 1 \
                    -endpoint_path_count 1 -scenes $scene] {
      set slack [expr {[$path slack] * 1e9}]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set pins [[$path path] pins]
      }
    }
  }
  return $pins
}

proc eco_trim_delays { margin hold_margin } {
  set smaller [dict create sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 \
                           sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 \
                           sg13g2_dlygate4sd1_1 sg13g2_buf_2]
  set targets [dict create]
  foreach scene [eco_scenes] {
    if { [string match shift_* $scene] || [string match capture_* $scene] } {
      continue
    }
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin -scenes $scene] {
      dict set targets [get_full_name [$path pin]] [$path pin]
    }
  }
  set trimmed 0
  set left {}
  dict for {name endpoint} $targets {
    set setup [eco_max_slack [list $endpoint]]
    while { $setup ne "" && $setup < $margin } {
      set changed 0
      foreach pin [eco_max_path_pins $endpoint] {
        if { [$pin is_top_level_port] || [get_property $pin direction] ne "output" } {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if { ![dict exists $smaller $master] } {
          continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        replace_cell $cell [lindex [get_lib_cells */[dict get $smaller $master]] 0]
        set hold [eco_min_slack_through $pin]
        set new_setup [eco_max_slack [list $endpoint]]
        if { $hold ne "" && $hold >= $hold_margin && $new_setup > $setup + 0.002 } {
          utl::info FLW 968 [format "%s %s to %s: setup at %s %.3f to %.3f ns, hold through it %.3f ns." \
            [get_full_name $cell] $master [dict get $smaller $master] $name $setup $new_setup $hold]
          set setup $new_setup
          set changed 1
          incr trimmed
        } else {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
        }
        $inst setDoNotTouch $held
        if { $changed } {
          break
        }
      }
      if { !$changed } {
        break
      }
    }
    if { $setup ne "" && $setup < $margin } {
      lappend left [format "%s %.3f" $name $setup]
    }
  }
  utl::info FLW 969 [format "Delay cells on setup paths: %d endpoints below %.2f ns, %d cells made smaller; left: %s." \
    [dict size $targets] $margin $trimmed [expr {[llength $left] ? [join $left ", "] : "none"}]]
}

# Antenna report
# The checker's report names the nets.
proc eco_antenna_nets { file } {
  check_antennas -report_file $file
  set names {}
  set report [open $file]
  foreach line [split [read $report] "\n"] {
    if { [regexp {^Net: (\S+)} $line -> name] } {
      lappend names $name
    }
  }
  close $report
  return [lsort -unique $names]
}

# Antenna repair below the cumulative limits
# The kit's LEF gives each metal layer a cumulative area ratio (200) and no partial one,
# and repair_antennas applies its -ratio_margin to partial ratios alone, so the margin
# leaves a gate at 199.9 as it is. The checker reads the LEF models: on the GDS of
# int-17 the kit's deck (make check-antenna-gds) flagged six gates on three
# working-store nets at 200.0 to 200.5 that the checker put at 199.5 to 199.9. Here each
# layer's cumulative limit is lowered by the given percentage for one repair and then
# set back, before anything reads or writes the database; on int-17's ECO database a
# 10% margin named 146 nets and put in 271 diodes. Returns whether diodes went in.
proc eco_repair_near_car { percent } {
  set saved {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if { ![$layer hasDefaultAntennaRule] } {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set car [$rule getCAR]
    if { $car > 0 } {
      lappend saved $rule $car
      $rule setCAR [expr {$car * (1.0 - $percent / 100.0)}]
    }
  }
  if { [llength $saved] == 0 } {
    utl::error FLW 1205 "No layer has a cumulative antenna limit to lower."
  }
  set failed [catch {repair_antennas} inserted]
  foreach {rule car} $saved {
    $rule setCAR $car
  }
  if { $failed } {
    utl::error FLW 1206 "Antenna repair below the cumulative limits failed: $inserted"
  }
  utl::info FLW 1204 "Antenna repair at cumulative limits $percent% below the LEF's: $inserted diodes."
  return [expr {$inserted > 0}]
}

# Misses in the ECO's own view after a round: setup or hold in any scene, or a slew,
# capacitance or fanout limit at any corner
proc eco_misses {} {
  set misses 0
  foreach scene [eco_scenes] {
    foreach side {max min} {
      set worst [eco_worst_path $scene $side]
      if { $worst ne {} && [lindex $worst 0] < 0 } {
        incr misses
      }
    }
  }
  foreach corner $::eco_corners {
    foreach kind {max_slew max_capacitance max_fanout} {
      incr misses [llength [eco_electrical func_$corner $kind]]
    }
  }
  return $misses
}

# Divider clock
# The tree stage balances core_div2_clk against core_clk on estimated wires, which read
# the divider's long tree to the east pads slower than extraction does: in run int-4 its
# registers came 0.32 ns ahead of the core_clk registers at the slow corner and 0.23 ns
# at the fast one. One delay cell in front of the divider's clock pin, chosen on the
# extracted arrivals, brings them back to the core_clk mean.
proc eco_arrival { pin scene } {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 5 $pin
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

proc eco_mean_arrival { pins scene } {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [eco_arrival $pin $scene]
    if { $arrival ne "" } {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 1001 "No clock arrival at the pins measured in $scene."
  }
  return [expr {$sum / $count}]
}

# The commands without a scene argument take the current one, which is set here. The
# cell is chosen on the slow and the fast scene together: chosen on the slow one alone in
# int-6, it left the core_div2_clk registers 0.16 ns ahead of the core_clk mean at the
# fast corner, where they were then the earliest leaves of the skew figure. The arrivals
# of the core_div2_clk registers are kept, moved by the added delay, for the falling
# tree's balance below.
proc eco_balance_divider { scenes } {
  sta::set_cmd_scene [sta::find_scene [lindex $scenes 0]]
  set divider_output [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_clock_reset/u_div2_buffer/u_buffer/A]] \
    -filter "direction == output"]
  set divider [get_cells -of_objects $divider_output]
  set divider_clock [get_pins [get_full_name $divider]/CLK]
  set core_pins {}
  foreach pin [concat [all_registers -rise_clock core_clk -clock_pins] [get_pins -quiet */A_CLK]] {
    if { $pin ne $divider_clock } {
      lappend core_pins $pin
    }
  }
  set div2_pins [all_registers -clock core_div2_clk -clock_pins]
  set shorts {}
  set start [dict create]
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    set core_mean [eco_mean_arrival $core_pins $scene]
    set div2_arrivals {}
    foreach pin $div2_pins {
      set arrival [eco_arrival $pin $scene]
      if { $arrival ne "" } {
        lappend div2_arrivals $arrival
      }
    }
    if { [llength $div2_arrivals] == 0 } {
      utl::error FLW 1001 "No clock arrival at the core_div2_clk registers in $scene."
    }
    set div2_mean [expr {[tcl::mathop::+ {*}$div2_arrivals] / [llength $div2_arrivals]}]
    dict set ::eco_div2_leaves $scene [list [tcl::mathfunc::min {*}$div2_arrivals] [tcl::mathfunc::max {*}$div2_arrivals]]
    dict set shorts $scene [expr {$core_mean - $div2_mean}]
    dict set start $scene [eco_arrival $divider_clock $scene]
    utl::info FLW 1002 [format "core_div2_clk registers at %.3f ns, core_clk registers at %.3f ns in %s." \
      $div2_mean $core_mean $scene]
  }
  if { [tcl::mathfunc::max {*}[dict values $shorts]] < 0.1 } {
    sta::set_cmd_scene [sta::find_scene [lindex [eco_scenes] end]]
    return
  }

  # The generated clock's latency is not timed again after a cell swap, so each
  # candidate is judged by the arrival at the divider's own clock pin.
  unset_dont_touch $divider
  set location [[sta::sta_to_db_inst $divider] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $divider_clock \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name eco_divider_delay -net_name eco_divider_delay
  set net [[sta::sta_to_db_pin $divider_clock] getNet]
  $net setSigType CLOCK
  set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $divider_clock] -filter "direction == output"]]
  set best ""
  set best_error ""
  foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
    replace_cell $delay [lindex [get_lib_cells */$cell] 0]
    set error 0.0
    set added [dict create]
    foreach scene $scenes {
      sta::set_cmd_scene [sta::find_scene $scene]
      dict set added $scene [expr {[eco_arrival $divider_clock $scene] - [dict get $start $scene]}]
      set error [expr {max($error, abs([dict get $added $scene] - [dict get $shorts $scene]))}]
    }
    if { $best eq "" || $error < $best_error } {
      set best $cell
      set best_error $error
      set best_added $added
    }
  }
  set now [tcl::mathfunc::max {*}[lmap short [dict values $shorts] { expr {abs($short)} }]]
  if { $best_error > $now - 0.02 } {
    eco_remove_inserted $delay
    set_dont_touch $divider
    utl::info FLW 1025 [format "No cell in front of the divider's clock pin does better than %.3f ns." $now]
    sta::set_cmd_scene [sta::find_scene [lindex [eco_scenes] end]]
    return
  }
  replace_cell $delay [lindex [get_lib_cells */$best] 0]
  set_dont_touch [list $divider $delay]
  set text {}
  foreach scene $scenes {
    set shift [dict get $best_added $scene]
    lassign [dict get $::eco_div2_leaves $scene] low high
    dict set ::eco_div2_leaves $scene [list [expr {$low + $shift}] [expr {$high + $shift}]]
    lappend text [format "%s %.3f ns later, for %.3f ns" $scene $shift [dict get $shorts $scene]]
  }
  utl::info FLW 1003 "[get_full_name $delay] ($best) in front of the divider's clock pin: [join $text {, }]."
  # eco_load leaves its last scene current, and the rest of the ECO runs that way
  sta::set_cmd_scene [sta::find_scene [lindex [eco_scenes] end]]
}

# Early branches of the falling tree
# Each falling-edge SRAM input register has an inverter of its own, and the tree builder
# hung a few of these inverters straight on a buffer of its fifth level, one stage short
# of the rest: in int-6 those 16 registers came 0.1 to 0.25 ns ahead of the falling
# leaves' median at the slow corner and set the falling tree's spread (0.546 ns). Each
# branch whose earliest register lies more than 0.08 ns ahead of the median gets a cell
# in front of its inverters, the one that brings that register closest to 0.05 ns ahead
# of the median without taking any of the branch past the falling tree's latest leaf in
# any scene.
proc eco_falling_branches { pins } {
  set branches [dict create]
  foreach pin $pins {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inverter [get_cells -of_objects $driver]
    if { ![string match sg13g2_inv_* [get_property $inverter ref_name]] } {
      continue
    }
    set input [get_pins -of_objects $inverter -filter "direction == input"]
    set source [get_nets -quiet -of_objects $input]
    if { [llength $source] != 1 } {
      continue
    }
    dict lappend branches [get_full_name $source] [list $input $pin]
  }
  return $branches
}

proc eco_balance_falling_branches { scenes falling } {
  set first [lindex $scenes 0]
  set latest [dict create]
  set arrivals [dict create]
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    set all {}
    foreach pin $falling {
      set arrival [eco_arrival $pin $scene]
      if { $arrival ne "" } {
        dict set arrivals $scene [get_full_name $pin] $arrival
        lappend all $arrival
      }
    }
    dict set latest $scene [tcl::mathfunc::max {*}$all]
    if { $scene eq $first } {
      set sorted [lsort -real $all]
      set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
  }
  set moved 0
  dict for {net members} [eco_falling_branches $falling] {
    set inputs [lmap member $members { lindex $member 0 }]
    set leaves [lmap member $members { lindex $member 1 }]
    set bounds [dict create]
    foreach scene $scenes {
      set values [lmap leaf $leaves { dict get [dict get $arrivals $scene] [get_full_name $leaf] }]
      dict set bounds $scene [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    set early [lindex [dict get $bounds $first] 0]
    if { $median - $early <= 0.08 } {
      continue
    }
    set start [dict create]
    foreach scene $scenes {
      sta::set_cmd_scene [sta::find_scene $scene]
      dict set start $scene [eco_arrival [lindex $inputs 0] $scene]
    }
    set location [eco_pin_location [sta::sta_to_db_pin [lindex $inputs 0]]]
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $inputs -location $location \
      -buffer_name eco_falling_branch_[incr ::eco_buffer_count]
    set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $inputs 0]] \
      -filter "direction == output"]]
    [[sta::sta_to_db_pin [lindex $inputs 0]] getNet] setSigType CLOCK
    set best ""
    set best_error ""
    foreach cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
      replace_cell $delay [lindex [get_lib_cells */$cell] 0]
      set fits 1
      foreach scene $scenes {
        sta::set_cmd_scene [sta::find_scene $scene]
        set shift [expr {[eco_arrival [lindex $inputs 0] $scene] - [dict get $start $scene]}]
        if { [lindex [dict get $bounds $scene] 1] + $shift > [dict get $latest $scene] } {
          set fits 0
        }
        if { $scene eq $first } {
          set error [expr {abs($early + $shift - ($median - 0.05))}]
        }
      }
      if { $fits && ($best eq "" || $error < $best_error) } {
        set best $cell
        set best_error $error
      }
    }
    if { $best eq "" } {
      eco_remove_inserted $delay
      continue
    }
    replace_cell $delay [lindex [get_lib_cells */$best] 0]
    set_dont_touch $delay
    lappend ::eco_clock_nets [[sta::sta_to_db_pin [lindex $inputs 0]] getNet]
    incr moved
    utl::info FLW 1023 [format "%s (%s) in front of %d falling-edge inverters on %s, whose earliest register was %.3f ns ahead of the median." \
      [get_full_name $delay] $best [llength $inputs] $net [expr {$median - $early}]]
  }
  utl::info FLW 1024 [format "%d early branches of the falling tree delayed; median %.3f ns in %s." $moved $median $first]
  sta::set_cmd_scene [sta::find_scene [lindex [eco_scenes] end]]
}

# Falling-edge tree against the rising one
# The SRAM input registers run on the falling edge behind core_clk_fall_root, whose
# branch scales less from the fast to the slow corner than the rising one: in release
# run rel-1 the falling leaves' mean was 0.144 ns ahead of the rising mean at the slow
# corner and 0.150 ns behind it at the fast one, and the skew over both was 0.628 ns
# at slow (limit 0.6 ns) and 0.541 ns at fast. One cell in front of the falling root
# moves the falling leaves later at both corners, by less at the fast one. Each
# candidate is judged by the larger of the two corners' spreads of the late arrivals
# over the rising leaves (SRAM clock pins included, the divider aside), the
# core_div2_clk registers and the falling ones, with the falling leaves moved by the
# added delay at the root; none is put in unless it makes that figure smaller. A cell
# that takes the falling leaves past 3.45 ns, and past the latest of the others, costs
# the excess four times over: in int-6 a dlygate4sd1_1 chosen on skew alone left the
# slow insertion at 3.594 ns, against the specification's 3.5 ns, and the core_div2_clk
# registers, which it did not count, were the earliest leaves at the fast corner.
# The root's input shares its net with the top of the rising tree, so a small cell in
# front of it also makes the rising leaves earlier (by 0.08 ns at the slow corner in
# int-6); each candidate therefore reads the rising leaves and the divider again.
proc eco_balance_falling { scenes } {
  set root [get_cells -quiet core_clk_fall_root]
  if { [llength $root] != 1 } {
    utl::warn FLW 1010 "No core_clk_fall_root; the falling tree is left as it is."
    return
  }
  set root_input [get_pins core_clk_fall_root/A]
  # The leaves are those of the first scene's mode (func): in the test modes every
  # register runs on core_clk.
  sta::set_cmd_scene [sta::find_scene [lindex $scenes 0]]
  set divider_output [get_pins -of_objects [get_nets -of_objects [get_pins u_core/u_clock_reset/u_div2_buffer/u_buffer/A]] \
    -filter "direction == output"]
  set divider_clock [get_pins [get_full_name [get_cells -of_objects $divider_output]]/CLK]
  # Flip-flop and SRAM clock pins, as scripts/clock_tree.tcl counts them: the scan
  # lockup latches (GATE_N) are left out, and so are the rx_clk and spi_clk registers,
  # which the ECO's func scenes also reach from core_clk through the test muxes.
  set rising {}
  set falling {}
  foreach {edge pins} [list rising [concat [all_registers -rise_clock core_clk -clock_pins] [get_pins -quiet */A_CLK]] \
                            falling [all_registers -fall_clock core_clk -clock_pins]] {
    foreach pin $pins {
      set name [get_full_name $pin]
      set clocks [get_name [get_property $pin clocks]]
      if { $pin ne $divider_clock && [regexp {/(CLK|A_CLK)$} $name] &&
           [lsearch -exact $clocks rx_clk] < 0 && [lsearch -exact $clocks spi_clk] < 0 } {
        lappend $edge $pin
      }
    }
  }
  utl::info FLW 1017 "[llength $rising] rising and [llength $falling] falling core_clk leaves."
  if { [llength $rising] == 0 || [llength $falling] == 0 } {
    utl::error FLW 1011 "No rising or no falling core_clk leaves to balance."
  }
  eco_balance_falling_branches $scenes $falling
  set bounds [dict create]
  set start [dict create]
  set references [dict create]
  set reference_start [dict create]
  foreach scene $scenes {
    sta::set_cmd_scene [sta::find_scene $scene]
    set names {}
    foreach {set pins} [list rising $rising falling $falling] {
      set low ""
      set high ""
      foreach pin $pins {
        set arrival [eco_arrival $pin $scene]
        if { $arrival eq "" } {
          continue
        }
        if { $low eq "" || $arrival < $low } {
          set low $arrival
          set low_pin [get_full_name $pin]
        }
        if { $high eq "" || $arrival > $high } {
          set high $arrival
          set high_pin [get_full_name $pin]
        }
      }
      if { $low eq "" } {
        utl::error FLW 1012 "No clock arrival at the $set core_clk leaves in $scene."
      }
      dict set bounds $scene $set [list $low $high]
      lappend names $low_pin $high_pin
    }
    dict set start $scene [eco_arrival $root_input $scene]
    dict set references $scene [list [get_pins [lindex $names 0]] [get_pins [lindex $names 1]] $divider_clock]
    dict set reference_start $scene [lmap pin [dict get $references $scene] { eco_arrival $pin $scene }]
    lassign [dict get $bounds $scene rising] rl rh
    lassign [dict get $bounds $scene falling] fl fh
    utl::info FLW 1013 [format "%s: rising leaves %.3f (%s) to %.3f ns (%s), falling leaves %.3f (%s) to %.3f ns (%s), skew %.3f ns." \
      $scene $rl [lindex $names 0] $rh [lindex $names 1] $fl [lindex $names 2] $fh [lindex $names 3] \
      [expr {max($rh, $fh) - min($rl, $fl)}]]
  }

  set location [[sta::sta_to_db_inst $root] getLocation]
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $root_input \
    -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
    -buffer_name eco_falling_delay -net_name eco_falling_delay
  set db_input [sta::sta_to_db_pin $root_input]
  [$db_input getNet] setSigType CLOCK
  set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $root_input] -filter "direction == output"]]
  set best none
  set best_cost ""
  foreach cell {none sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1} {
    set cost 0.0
    set shifts {}
    if { $cell ne "none" } {
      replace_cell $delay [lindex [get_lib_cells */$cell] 0]
    }
    foreach scene $scenes {
      set shift 0.0
      set moved {0.0 0.0 0.0}
      if { $cell ne "none" } {
        sta::set_cmd_scene [sta::find_scene $scene]
        set shift [expr {[eco_arrival $root_input $scene] - [dict get $start $scene]}]
        set moved [lmap pin [dict get $references $scene] before [dict get $reference_start $scene] {
          expr {[eco_arrival $pin $scene] - $before}
        }]
      }
      lassign $moved rising_low_moved rising_high_moved divider_moved
      lassign [dict get $bounds $scene rising] rl rh
      lassign [dict get $bounds $scene falling] fl fh
      set rl [expr {$rl + $rising_low_moved}]
      set rh [expr {$rh + $rising_high_moved}]
      if { [dict exists $::eco_div2_leaves $scene] } {
        lassign [dict get $::eco_div2_leaves $scene] dl dh
        set rl [expr {min($rl, $dl + $divider_moved)}]
        set rh [expr {max($rh, $dh + $divider_moved)}]
      }
      set skew [expr {max($rh, $fh + $shift) - min($rl, $fl + $shift)}]
      set excess [expr {max(0.0, $fh + $shift - max($rh, 3.45))}]
      set cost [expr {max($cost, $skew + 4.0 * $excess)}]
      lappend shifts [format "%s +%.3f skew %.3f latest %.3f" $scene $shift $skew [expr {max($rh, $fh + $shift)}]]
    }
    utl::info FLW 1014 [format "Falling root behind %s: %s." $cell [join $shifts ", "]]
    if { $best_cost eq "" || $cost < $best_cost - 0.005 } {
      set best $cell
      set best_cost $cost
    }
  }
  if { $best eq "none" } {
    # The cell comes out again: the root's input goes back on the net that fed the cell.
    set db_delay [sta::sta_to_db_inst $delay]
    set source_net [[$db_delay findITerm A] getNet]
    set delay_net [$db_input getNet]
    $db_input disconnect
    foreach iterm [$db_delay getITerms] {
      if { [$iterm getSigType] ni {POWER GROUND} } {
        $iterm disconnect
      }
    }
    $db_input connect $source_net
    odb::dbInst_destroy $db_delay
    odb::dbNet_destroy $delay_net
    utl::info FLW 1015 [format "Falling tree left as it is: %.3f ns of skew and excess insertion at the worse corner." $best_cost]
  } else {
    replace_cell $delay [lindex [get_lib_cells */$best] 0]
    set_dont_touch $delay
    utl::info FLW 1016 [format "%s (%s) in front of the falling root: %.3f ns of skew and excess insertion at the worse corner." \
      [get_full_name $delay] $best $best_cost]
  }
  sta::set_cmd_scene [sta::find_scene [lindex [eco_scenes] end]]
}

set ::eco_extracted_nets [eco_net_signatures $block]
remove_fillers
source [file join [file dirname [info script]] dead_cells.tcl]
set ::eco_clock_nets [remove_dead_clones]
set ::eco_buffer_count 0
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

for {set round 1} {$round <= $max_rounds} {incr round} {
  utl::info FLW 950 "ECO round $round."
  set before [eco_snapshot $block]
  global_route -start_incremental
  est::set_parasitics_src placement

  if { $round == 1 } {
    foreach item [eco_electrical func_slow max_fanout] {
      set driver [eco_find_iterm [lindex $item 0]]
      if { $driver ne "NULL" && [[$driver getNet] getSigType] eq "CLOCK" } {
        lappend ::eco_clock_nets {*}[eco_split_clock_driver $block $driver $max_fanout]
      }
    }
    lappend ::eco_clock_nets {*}[eco_buffer_slow_clock_pins $block 0.175]

    # The rx_ready register's output net stays as routed. In run int-2 the timing repair
    # stopped on it (RSZ-0074: its global route reached one of its pins), and the path is
    # bound by the output pad rather than by this net.
    set_dont_touch [get_nets u_core/u_link_rx/ready_reg]

    set ::eco_div2_leaves [dict create]
    eco_balance_divider {func_slow func_fast}
    eco_balance_falling {func_slow func_fast}
  }

  # Test-mode delay cells of earlier rounds and passes
  # Their dont_touch mark is lifted during the repairs, which would otherwise stop the
  # run: in int-7's second round repair_design went to split a scan data net that fed
  # one of them and failed (RSZ-3006). With the mark lifted, the repairs may not
  # remove buffers, so the cells stay.
  set held_delays {}
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] && [string match *eco_removal_delay_* [$inst getName]] } {
      $inst setDoNotTouch 0
      lappend held_delays [$inst getName]
    }
  }
  set removal_args {}
  if { [llength $held_delays] > 0 } {
    set removal_args -skip_buffer_removal
  }

  # Electrical repair
  # All arrivals are dropped before the repair. The timer keeps the source paths of
  # core_div2_clk apart from the arrivals, and after a cell went into the divider's
  # clock path above, repair_design's first search read a stale one and crashed
  # (signal 11 in Genclks::copyGenClkSrcPaths, OpenROAD 26Q2, twice on one database).
  set diodes [eco_detach_diodes $block $max_fanout]
  sta::arrivals_invalid
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  eco_attach_diodes $diodes
  eco_buffer_misses

  # Timing repair
  # Setup first, then hold in every mode at once, then setup again, each over every
  # scene: a hold buffer for a test mode is refused where it would cost setup in another.
  # The margins leave room for the spread of the estimates against the extraction
  # (flow/eco_rc.tcl): 0.06 ns of setup separated rel-1's last ECO view from its check.
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 {*}$removal_args -verbose
  # The last pass may not remove buffers: on int-3b it took out five hold buffers on the
  # rst_n paths that the hold pass had just put in.
  repair_timing -hold -setup_margin 0.0 -hold_margin 0.05 -verbose
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_buffer_removal -verbose
  foreach name $held_delays {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      $inst setDoNotTouch 1
    }
  }
  eco_restore_extracted $block $::env(RESULTS_DIR)/5_route

  # Only in a pass's first round, whose routing takes up the thousands of nets that it
  # changes: in a later round a new delay cell that the legalizer leaves where it was
  # put can sit under the routed wires with no access to its pin, and the router then
  # stops (DRT-0073 in int-6's first pass, on a dlygate4sd1_1 of the second round).
  if { $round == 1 } {
    eco_removal_delays 4 0.15
    eco_upstream_delays 6 0.1
    eco_trim_delays 0.03 0.05
  }
  eco_remove_diode_only_buffers $block
  eco_report repaired_$round
  if { [env_var_equals ECO_DRY_RUN 1] } {
    exit
  }

  # A cell that repair made larger may now overlap a locked neighbour, so it is freed
  # for the legalizer. Cells that the routed database holds as FIRM are freed too: in a
  # pass on int-9's result repair_timing made two FIRM buf_2 cells of the lane store
  # into buf_4, the legalizer left them over a register and a diode, and the
  # extraction stopped on a short between their pins (ODB-0390).
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] in {LOCKED FIRM} && [dict exists $before $name] &&
         [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
      $inst setPlacementStatus PLACED
    }
  }

  # Antennas
  # The repair's margin of 20% binds only partial ratios, which the kit's LEF gives to
  # the via layers alone (20); the metal layers' cumulative limits get their margin
  # after routing (eco_repair_near_car). The router's congestion check stops the run
  # (GRT-0232) around the lane store, where the repairs crowd in, so the global route
  # may overflow there and detailed routing clears it.
  set antenna_nets [eco_antenna_nets $::env(REPORTS_DIR)/eco_antennas_before_$round.log]
  utl::info FLW 952 "[llength $antenna_nets] nets break the antenna rules before round $round."
  if { [llength $antenna_nets] > 0 } {
    repair_antennas -iterations 1 -ratio_margin 20 -allow_congestion
  }

  detailed_placement
  foreach inst $locked {
    if { [$inst getPlacementStatus] eq "LOCKED" } {
      $inst setPlacementStatus PLACED
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Wires of the changed nets
  # A net is routed again when one of its instances is new, was resized or moved, or
  # changed nets, and so is each net that an instance left.
  set after [eco_snapshot $block]
  set changed_nets [dict create]
  set changed_cells 0
  dict for {name now} $after {
    if { [dict exists $before $name] && [dict get $before $name] eq $now } {
      continue
    }
    incr changed_cells
    set names [lindex $now 2]
    if { [dict exists $before $name] } {
      lappend names {*}[lindex [dict get $before $name] 2]
    }
    foreach net_name $names {
      set net [$block findNet $net_name]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets $net_name $net
      }
    }
  }
  foreach pair $diodes {
    set net [[lindex $pair 1] getNet]
    if { $net ne "NULL" } {
      dict set changed_nets [$net getName] $net
    }
  }
  foreach net [concat $::eco_clock_nets [lmap name $antenna_nets { $block findNet $name }]] {
    if { $net ne "NULL" } {
      dict set changed_nets [$net getName] $net
    }
  }
  set ::eco_clock_nets {}
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 953 "Round $round: $changed_cells cells new or changed, [dict size $changed_nets] nets to route again."
  if { $changed_cells == 0 && [dict size $changed_nets] == 0 && [llength $diodes] == 0 } {
    global_route -end_incremental -allow_congestion
    break
  }
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # Routing
  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$round.rpt -verbose 1]
  if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$route_args

  # Antennas on the routed wires
  # The diodes placed above sit on wires that the route then replaces: 213 nets broke
  # the rule before the one round of int-3b and 167 after it. As in the flow's own step
  # after detailed routing, each further diode goes on the wires as routed, and the
  # router adds only its connection. Each round repairs first against cumulative limits
  # 10% below the LEF's (eco_repair_near_car), so that a gate near the limit takes a
  # diode too, and then against the LEF's own until the checker names no net.
  if { [eco_repair_near_car 10] } {
    detailed_route {*}$route_args
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set antenna_nets [eco_antenna_nets $::env(REPORTS_DIR)/eco_antennas_${round}_$pass.log]
    if { [llength $antenna_nets] == 0 } {
      break
    }
    utl::info FLW 956 "Round $round, antenna pass $pass: [llength $antenna_nets] nets break the rule on the routed wires."
    repair_antennas -ratio_margin 20
    detailed_route {*}$route_args
  }

  # Another round repairs what the new wires and diodes broke. Nets that no round changed
  # keep the extracted parasitics, and the changed ones their Steiner estimates.
  set antenna_nets [eco_antenna_nets $::env(REPORTS_DIR)/eco_antennas_$round.log]
  set misses [eco_misses]
  utl::info FLW 954 "After round $round: [llength $antenna_nets] antenna nets, $misses timing and electrical misses."
  if { [llength $antenna_nets] == 0 && $misses == 0 } {
    break
  }
}
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
eco_report routed

# Fill and supplies
# global_connect leaves cells marked dont_touch alone, so the removal delay cells of a
# later pass kept their supply pins open in the release run (sign-off's grid and ir
# checks failed on them). Their mark is lifted while the supplies are connected.
filler_placement $::env(FILL_CELLS)
set held {}
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      lappend held $inst
      break
    }
  }
}
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      incr open_supplies
    }
  }
}
if { $open_supplies > 0 } {
  utl::error FLW 1004 "$open_supplies supply pins on no net after global_connect."
}
utl::info FLW 1005 "[llength $held] cells marked dont_touch had their supplies connected."

# The placement check reports what it finds and the run goes on, so the database can be
# read; sign-off's placement check judges it.
if { [catch {check_placement -verbose -report_file $::env(REPORTS_DIR)/eco_placement.rpt} message] } {
  utl::warn FLW 955 "Placement check after the ECO failed: $message (see eco_placement.rpt)."
}

source [file join [file dirname [info script]] net_names.tcl]
utl::info FLW 1019 "[rename_nets_named_as_instances $block] nets named as instances renamed."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The flow's own constraints go on to its final report unchanged.
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
