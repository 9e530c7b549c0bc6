# Scan chains, stitched by location after global placement
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root and edge
# The clock pin is followed back through inverters and buffers to the pad or
# the clock mux that drives it. An odd number of inverters makes a falling flop.
proc clock_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  while { 1 } {
    set driver [output_iterm $net]
    if { $driver eq {} } {
      return [list [$net getName] $inversions]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
    } elseif { ![string match sg13g2_buf_* $master] } {
      return [list [plain_name $source] [expr {$inversions % 2}]]
    }
    set net [[$source findITerm A] getNet]
  }
}

# Pads and chain ends
proc pad_output { name pin } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [plain_name $inst] eq $name } {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 931 "No pad $name."
}

set scan_enable [[pad_output u_pad_scan_en p2c] getNet]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set scan_in($chain) [[pad_output "g_link_pads\[$chain\].u_pad_rx_data" p2c] getNet]
}
foreach inst [$block getInsts] {
  if { [regexp {g_scan\[(\d+)\]\.u_scan_mux$} [plain_name $inst] -> chain] } {
    set scan_out($chain) [$inst findITerm A1]
  }
}
if { [array size scan_out] != $chain_count } {
  utl::error FLW 932 "Found [array size scan_out] scan output muxes, expected $chain_count."
}

# Flops and their domains
# Rank orders the domains inside a chain: falling flops first, then the rising
# domains roughly from the west edge to the east edge. A falling flop after a
# rising one would take the bit its predecessor took half a cycle before, so
# the two could never hold different values.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    lappend flops $inst
  } elseif { [string match sg13g2_df* $master] } {
    utl::error FLW 933 "[$inst getName] is no scan flop."
  }
}

# Clock divider
# The divider register is clocked about 2.7 ns ahead of the other core_clk
# registers, so that the core_div2_clk tree it drives lands with the core_clk
# leaves. On a chain it would be a port register in shift, far outside the
# window around the mean arrival, so it stays off the chains with SCE and SCD
# tied low. It is the flop behind the core_div2_clk buffer.
set divider {}
set divider_buffer [$block findInst u_core/u_clock_reset/u_div2_buffer/u_buffer]
if { $divider_buffer ne "NULL" } {
  set net [[$divider_buffer findITerm A] getNet]
  while { $net ne "NULL" } {
    set driver [output_iterm $net]
    if { $driver eq {} } {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [string match sg13g2_sdf* $master] } {
      set divider $source
      break
    } elseif { ![string match sg13g2_buf_* $master] } {
      break
    }
    set net [[$source findITerm A] getNet]
  }
}
if { $divider eq {} } {
  utl::error FLW 993 "No scan flop drives u_core/u_clock_reset/u_div2_buffer/u_buffer/A, so the clock divider is not found."
}

foreach inst $flops {
  lassign [clock_of $inst] root falling
  set key "$root $falling"
  if { $falling } {
    set rank 0
  } elseif { [string match *rx_clk_mux* $root] } {
    set rank 1
  } elseif { [string match *spi_clk_mux* $root] } {
    set rank 3
  } elseif { [string match *div2_mux* $root] } {
    set rank 4
  } else {
    set rank 2
  }
  set domain($inst) [list $rank $key]
}

# Synchronizer pairs
# Timing-driven global placement can leave a buffer between a first stage and its
# second stage where it placed them apart (run int-3). Such buffers are taken out and
# the first stage is moved onto its second stage, so the pair sits together and the
# settling wire stays short; detailed placement legalizes it.
set sync_buffers {}
set sync_moves {}
foreach inst $flops {
  if { ![string match *sync_stage1* [plain_name $inst]] } {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set chain {}
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      break
    }
    set load [[lindex $loads 0] getInst]
    if { ![string match sg13g2_buf_* [[$load getMaster] getName]] } {
      break
    }
    lappend chain [$load getName]
    set net [[$load findITerm X] getNet]
  }
  if { [llength $chain] == 0 } {
    continue
  }
  set sink {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sink [$iterm getInst]
    }
  }
  if { [llength $sink] == 1 && [string match *sync_stage2* [plain_name $sink]] } {
    lappend sync_buffers {*}$chain
    lappend sync_moves [list $inst $sink]
  }
}
if { [llength $sync_buffers] > 0 } {
  utl::info FLW 938 "Removing [llength $sync_buffers] buffers between [llength $sync_moves] synchronizer stages."
  # remove_buffers strips every buffer when a name matches nothing, so each name is
  # checked first.
  foreach name $sync_buffers {
    if { [llength [get_cells $name]] != 1 } {
      utl::error FLW 939 "Buffer $name is not found by name."
    }
  }
  remove_buffers {*}$sync_buffers
  foreach move $sync_moves {
    lassign $move stage1 stage2
    lassign [$stage2 getLocation] x y
    $stage1 setLocation $x $y
  }
}

# A first stage is always followed by its own second stage, so that its output
# still reaches nothing else. The second stage is the flop whose D takes the
# first stage's Q.
set follower [dict create]
foreach inst $flops {
  if { ![string match *sync_stage1* [plain_name $inst]] } {
    continue
  }
  set stage2 {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if { [[$iterm getMTerm] getName] eq "D" && [string match *sync_stage2* [plain_name $load]] } {
      lappend stage2 $load
    }
  }
  if { [llength $stage2] != 1 } {
    utl::error FLW 934 "[$inst getName] drives [llength $stage2] second stages."
  }
  dict set follower $inst [lindex $stage2 0]
}
set second_stages [dict values $follower]

# Chain ends
# Chain c ends on the output register of tx_data[c], so that its Q stays on its
# own mux: a longer net there would slow the tx_data port paths.
foreach chain [array names scan_out] {
  set mux [$scan_out($chain) getInst]
  set register [[output_iterm [[$mux findITerm A0] getNet]] getInst]
  while { [string match sg13g2_buf_* [[$register getMaster] getName]] } {
    set register [[output_iterm [[$register findITerm A] getNet]] getInst]
  }
  if { ![string match sg13g2_sdf* [[$register getMaster] getName]] } {
    utl::error FLW 937 "tx_data\[$chain\] is not driven by a flop."
  }
  set tail($register) $chain
}

# Units: a flop, or a synchronizer's two stages, placed where the first is
set units {}
foreach inst $flops {
  if { [lsearch -exact $second_stages $inst] >= 0 || [info exists tail($inst)] || $inst eq $divider } {
    continue
  }
  set members [list $inst]
  if { [dict exists $follower $inst] } {
    lappend members [dict get $follower $inst]
  }
  lassign [location $inst] x y
  lappend units [list $y $x $members]
}
set units [lsort -integer -index 0 $units]

# Bands of equal flop count, from the south
# Chain c takes the c-th band, which lies between its rx_data and tx_data pads.
set total [expr {[llength $flops] - [array size tail] - 1}]
set taken 0
set chain 0
foreach unit $units {
  set size [llength [lindex $unit 2]]
  if { $chain < $chain_count - 1 && $taken + $size / 2.0 > ($chain + 1) * double($total) / $chain_count } {
    incr chain
  }
  lappend band($chain) $unit
  incr taken $size
}

# Serpentine order inside one group of units: a few sub-rows, each swept from
# west to east and back, starting and ending on the west-to-east sense.
proc serpentine { units } {
  if { [llength $units] == 0 } {
    return {}
  }
  set ys [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set xs [lsort -integer [lmap unit $units { lindex $unit 1 }]]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set rows [expr {max(1, int(round(sqrt([llength $units] * $height / (3.0 * $width)))))}]
  if { $rows % 2 == 0 } {
    incr rows
  }
  set ordered {}
  set per_row [expr {int(ceil([llength $units] / double($rows)))}]
  set by_y [lsort -integer -index 0 $units]
  for { set row 0 } { $row < $rows } { incr row } {
    set slice [lsort -integer -index 1 [lrange $by_y [expr {$row * $per_row}] [expr {($row + 1) * $per_row - 1}]]]
    if { $row % 2 == 1 } {
      set slice [lreverse $slice]
    }
    lappend ordered {*}$slice
  }
  return $ordered
}

# Chains
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "# Generated by flow/scan_stitch.tcl: scan chains in shift order, from scan in to scan out"

# Divider ties
# SCD goes on the same tie as SCE, so the divider's own D net keeps its load.
set divider_tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_divider_tie]
set divider_low [odb::dbNet_create $block scan_divider_low]
lassign [location $divider] x y
$divider_tie setLocation $x $y
$divider_tie setPlacementStatus PLACED
[$divider_tie findITerm L_LO] connect $divider_low
[$divider findITerm SCE] connect $divider_low
[$divider findITerm SCD] connect $divider_low
puts $report "off chain [$divider getName] (clock divider), SCE and SCD on [$divider_tie getName]"
utl::info FLW 994 "Clock divider [plain_name $divider] left off the chains, SCE and SCD tied low."

set lockups 0
set stitched 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  foreach unit $band($chain) {
    set first [lindex $unit 2 0]
    lappend group([lindex $domain($first) 0]) $unit
  }
  set order {}
  foreach rank {0 1 2 3 4} {
    if { [info exists group($rank)] } {
      foreach unit [serpentine $group($rank)] {
        lappend order {*}[lindex $unit 2]
      }
      unset group($rank)
    }
  }
  foreach register [array names tail] {
    if { $tail($register) == $chain } {
      lappend order $register
    }
  }

  set previous_net $scan_in($chain)
  set previous {}
  set falling 0
  set chain_lockups 0
  puts $report "chain $chain in [$previous_net getName]"
  foreach inst $order {
    lassign $domain($inst) rank key
    if { $rank == 0 } {
      incr falling
    }
    # Lockup latch between two rising domains, on the launching clock
    # The trees of the domains are built apart, so the latch holds the bit for
    # half a shift period against their skew.
    if { $previous ne {} && $rank > 0 && [lindex $domain($previous) 0] > 0 &&
         [lindex $domain($previous) 1] ne $key } {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [location $previous] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [odb::dbNet_create $block "${name}_reset_n"]
      [$tie findITerm L_HI] connect [[$latch findITerm RESET_B] getNet]
      set previous_net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $previous_net
      puts $report "  lockup $name"
      incr chain_lockups
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set previous_net [net_of [$inst findITerm Q] "scan_q_[$inst getId]"]
    set previous $inst
    puts $report "  [expr {$rank == 0 ? "fall" : "rise"} ] [$inst getName]"
  }

  # The tie cell that held the output mux is replaced by the chain's last flop.
  set tie_net [$scan_out($chain) getNet]
  $scan_out($chain) disconnect
  if { $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 } {
    set tie [[output_iterm $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  $scan_out($chain) connect $previous_net
  puts $report "chain $chain out [[$scan_out($chain) getInst] getName]"
  incr stitched [llength $order]
  utl::info FLW 935 [format "Scan chain %2d: %d flops, %d falling, %d lockup latches, ends on %s" \
    $chain [llength $order] $falling $chain_lockups [plain_name $previous]]
}
close $report
utl::info FLW 936 "$stitched scan flops on $chain_count chains, $lockups lockup latches, [expr {[llength $flops] - $stitched}] off the chains."
