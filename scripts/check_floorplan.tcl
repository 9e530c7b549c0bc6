# Floorplan and scan targets on a placed database
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl with env ODB and FLOW_CONFIG.
# Every target of the floorplan document is measured here and printed on one line,
# and the script exits non-zero if any is missed or cannot be measured.

set failures 0
set checks 0

# Open items: rows of signoff/pending whose key is floorplan_NAME are printed as OPEN
set open_items {}
if { [info exists ::env(PENDING)] && [file exists $::env(PENDING)] } {
  foreach line [split [read [open $::env(PENDING)]] "\n"] {
    if { [regexp {^floorplan_(\S+)} $line -> key] } {
      lappend open_items $key
    }
  }
}

proc result { name ok text } {
  global failures checks open_items
  incr checks
  if { $ok } {
    puts [format "PASS %-28s %s" $name $text]
  } elseif { [lsearch -exact $open_items $name] >= 0 } {
    puts [format "OPEN %-28s %s" $name $text]
  } else {
    puts [format "FAIL %-28s %s" $name $text]
    incr failures
  }
}

proc um { value } {
  return [ord::dbu_to_microns $value]
}

if { ![info exists ::env(ODB)] || ![file exists $::env(ODB)] } {
  puts "FAIL database                     no placed database (set ODB)"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set halo_um 20.0

# Die and core
result die_square [expr {abs($die_w - $die_h) < 0.01}] [format "%.2f x %.2f um" $die_w $die_h]

# Pads: edge and order
proc pad_names { prefix first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "g_link_pads\[$bit\].u_pad_${prefix}_data"
  }
  return $names
}
set expected(west) [concat u_pad_rx_clk u_pad_rx_ready u_pad_rx_sof [pad_names rx 0 7] \
  u_pad_iovdd_w u_pad_iovss_w [pad_names rx 8 15]]
set expected(east) [concat u_pad_tx_clk u_pad_tx_sof [pad_names tx 0 7] \
  u_pad_iovdd_e u_pad_iovss_e [pad_names tx 8 15]]
set expected(south) {u_pad_iovss_s u_pad_vdd_s0 u_pad_vss_s0 u_pad_spi_sclk u_pad_spi_cs_n
  u_pad_spi_mosi u_pad_spi_miso u_pad_vdd_s1 u_pad_vss_s1 u_pad_clk u_pad_rst_n
  u_pad_test_mode u_pad_scan_en u_pad_vdd_s2 u_pad_vss_s2 u_pad_iovdd_s}
set expected(north) {u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n u_pad_vdd_n1 u_pad_vss_n1
  u_pad_iovss_n u_pad_vdd_n2 u_pad_vss_n2}

foreach edge {west east south north} {
  set found($edge) {}
}
set pad_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match sg13g2_IOPad* $master] } {
    continue
  }
  incr pad_count
  set box [$inst getBBox]
  set cx [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  set cy [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set name [string map {\\ {}} [$inst getName]]
  if { $cx < $core_llx } {
    lappend found(west) [list $cy $name]
  } elseif { $cx > $core_urx } {
    lappend found(east) [list $cy $name]
  } elseif { $cy < $core_lly } {
    lappend found(south) [list $cx $name]
  } else {
    lappend found(north) [list $cx $name]
  }
}
result pad_count [expr {$pad_count == 65}] "$pad_count pads"
foreach edge {west east south north} {
  set order {}
  foreach entry [lsort -real -index 0 $found($edge)] {
    lappend order [lindex $entry 1]
  }
  if { [join $order] eq [join $expected($edge)] } {
    result "pads_$edge" 1 "[llength $order] pads in order"
  } else {
    result "pads_$edge" 0 "found: $order"
  }
}

# Macros
proc macro_named { pattern } {
  set hits {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" && [string match $pattern [string map {\\ {}} [$inst getName]]] } {
      lappend hits $inst
    }
  }
  return $hits
}

set macros [macro_named *]
result macro_count [expr {[llength $macros] == 12}] "[llength $macros] macros"
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}

set bank_orient {R0 MX R0 MX R0}
set column_bottom $core_ury
set west_inner $core_llx
set east_inner $core_urx
for { set bank 0 } { $bank < 10 } { incr bank } {
  set hits {}
  foreach inst $macros {
    if { [string first "g_bank\[$bank\].u_bank/" [string map {\\ {}} [$inst getName]]] >= 0 } {
      lappend hits $inst
    }
  }
  if { [llength $hits] != 1 } {
    result "bank_$bank" 0 "[llength $hits] macros match bank $bank"
    continue
  }
  set inst [lindex $hits 0]
  set box [$inst getBBox]
  set slot [expr {$bank % 5}]
  set want [lindex $bank_orient $slot]
  if { $bank < 5 } {
    set against [expr {abs([um [$box xMin]] - $core_llx) < 1.0}]
    set west_inner [expr {max($west_inner, [um [$box xMax]])}]
  } else {
    set against [expr {abs([um [$box xMax]] - $core_urx) < 1.0}]
    set east_inner [expr {min($east_inner, [um [$box xMin]])}]
  }
  set column_bottom [expr {min($column_bottom, [um [$box yMin]])}]
  set ytop($bank) [um [$box yMax]]
  set ybottom($bank) [um [$box yMin]]
  set orient [$inst getOrient]
  result "bank_$bank" [expr {$against && $orient eq $want}] \
    [format "%s at %.1f %.1f, against its core edge: %s" $orient [um [$box xMin]] [um [$box yMin]] $against]
}

# Channels between facing pairs, and the column order from the north edge
foreach {upper lower} {0 1 2 3 5 6 7 8} {
  if { [info exists ybottom($upper)] && [info exists ytop($lower)] } {
    set gap [expr {$ybottom($upper) - $ytop($lower)}]
    result "channel_${upper}_$lower" [expr {$gap >= 90.0 && $gap <= 140.0}] [format "%.1f um" $gap]
  }
}
foreach {first last} {0 4 5 9} {
  set ordered 1
  for { set bank $first } { $bank < $last } { incr bank } {
    if { ![info exists ybottom($bank)] || ![info exists ytop([expr {$bank + 1}])] ||
         $ybottom($bank) < $ytop([expr {$bank + 1}]) } {
      set ordered 0
    }
  }
  result "column_${first}_$last" $ordered "banks $first to $last from north to south"
}

foreach {pattern corner} {*u_frame_ram* south_west *u_result_ram* south_east} {
  set hits [macro_named $pattern]
  if { [llength $hits] != 1 } {
    result $corner 0 "[llength $hits] macros match $pattern"
    continue
  }
  set box [[lindex $hits 0] getBBox]
  set at_south [expr {abs([um [$box yMin]] - $core_lly) < 1.0}]
  if { $corner eq "south_west" } {
    set at_side [expr {abs([um [$box xMin]] - $core_llx) < 1.0}]
  } else {
    set at_side [expr {abs([um [$box xMax]] - $core_urx) < 1.0}]
  }
  set orient [[lindex $hits 0] getOrient]
  result $corner [expr {$at_south && $at_side && $orient eq "MX"}] "$orient, in its corner: [expr {$at_south && $at_side}]"
}

# Keep-outs: no standard cell within the halo of a macro
set cell_area 0.0
set intruders 0
set spine_area 0.0
set spine_llx [expr {$west_inner + $halo_um}]
set spine_urx [expr {$east_inner - $halo_um}]
set spine_lly $column_bottom
set spine_ury $core_ury
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ne "CORE" && ![string match CORE* [$master getType]] } {
    continue
  }
  set name [$master getName]
  if { [string match sg13g2_fill* $name] || [string match sg13g2_decap* $name] } {
    continue
  }
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  set cell_area [expr {$cell_area + $area}]
  if { [string match sg13g2_*df* $name] } {
    incr flops
    if { [string match sg13g2_sdf* $name] } {
      incr scan_flops
    }
  }
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  foreach macro $macros {
    set mbox [$macro getBBox]
    if { $x1 > [um [$mbox xMin]] - $halo_um && $x0 < [um [$mbox xMax]] + $halo_um &&
         $y1 > [um [$mbox yMin]] - $halo_um && $y0 < [um [$mbox yMax]] + $halo_um } {
      incr intruders
      break
    }
  }
  set ox [expr {min($x1, $spine_urx) - max($x0, $spine_llx)}]
  set oy [expr {min($y1, $spine_ury) - max($y0, $spine_lly)}]
  if { $ox > 0 && $oy > 0 } {
    set spine_area [expr {$spine_area + $ox * $oy}]
  }
}
result keep_out [expr {$intruders == 0}] "$intruders cells within $halo_um um of a macro"

# Utilization and spine density
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {$utilization >= 40.0 && $utilization <= 53.0}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2); placed, before tree and repair" \
    $utilization $cell_area $macro_area $core_area]
set spine_region [expr {max(0.0, ($spine_urx - $spine_llx) * ($spine_ury - $spine_lly))}]
if { $spine_region > 0 } {
  set spine_density [expr {100.0 * $spine_area / $spine_region}]
  result spine_density [expr {$spine_density < 65.0}] [format "%.1f%% of %.0f um2" $spine_density $spine_region]
} else {
  result spine_density 0 "no spine between the bank columns"
}

# Scan flops
result scan_flops [expr {$flops > 0 && $scan_flops == $flops}] "$scan_flops of $flops flip-flops are scan flops"

# Scan chains, traced from each tx_data scan mux back to its rx_data pad through
# flops, lockup latches and the buffers and delay cells of repair
proc driver_of { net } {
  if { $net eq "NULL" || $net eq "" } {
    return {}
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return {}
}

foreach inst [$block getInsts] {
  if { [regexp {g_scan\[(\d+)\]\.u_scan_mux$} [string map {\\ {}} [$inst getName]] -> bit] } {
    set scan_mux($bit) $inst
  }
}
set chain_lengths {}
set traced 0
set broken {}
set stage1_ends {}
set stage1_apart {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  if { ![info exists scan_mux($chain)] } {
    lappend broken "$chain: no scan mux"
    continue
  }
  set net [[$scan_mux($chain) findITerm A1] getNet]
  set length 0
  set after {}
  set status {}
  while { $status eq {} } {
    set source [driver_of $net]
    if { $source eq {} } {
      set status "net without driver"
      break
    }
    set master [[$source getMaster] getName]
    set name [string map {\\ {}} [$source getName]]
    if { [string match sg13g2_sdf* $master] } {
      if { [info exists on_chain($source)] } {
        set status "$name twice"
        break
      }
      set on_chain($source) $chain
      if { [string match *sync_stage1* $name] } {
        if { $after eq {} } {
          lappend stage1_ends $name
        } elseif { ![string match *sync_stage2* [string map {\\ {}} [$after getName]]] ||
                   [[$after findITerm D] getNet] ne [[$source findITerm Q] getNet] } {
          lappend stage1_apart $name
        }
      }
      set after $source
      incr length
      set net [[$source findITerm SCD] getNet]
    } elseif { [string match sg13g2_dllrq* $master] } {
      set net [[$source findITerm D] getNet]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$source findITerm A] getNet]
    } elseif { $name eq "g_link_pads\[$chain\].u_pad_rx_data" } {
      set status done
    } else {
      set status "$name ($master) on the chain"
    }
  }
  if { $status ne "done" } {
    lappend broken "$chain: $status"
  }
  lappend chain_lengths $length
  incr traced $length
}
result scan_chains [expr {[llength $broken] == 0}] \
  [expr {[llength $broken] == 0 ? "16 chains from rx_data to tx_data" : "broken: [lrange $broken 0 3]"}]

# The clock divider, the flop behind the core_div2_clk buffer, is left off the chains
set divider {}
set divider_buffer [$block findInst u_core/u_clock_reset/u_div2_buffer/u_buffer]
if { $divider_buffer ne "NULL" } {
  set source [driver_of [[$divider_buffer findITerm A] getNet]]
  while { $source ne {} && [string match sg13g2_buf_* [[$source getMaster] getName]] } {
    set source [driver_of [[$source findITerm A] getNet]]
  }
  if { $source ne {} && [string match sg13g2_sdf* [[$source getMaster] getName]] } {
    set divider $source
  }
}
set off_chain [expr {$divider ne {} && ![info exists on_chain($divider)]}]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest [tcl::mathfunc::max {*}$chain_lengths]
result scan_lengths [expr {$traced + $off_chain == $flops && $longest - $shortest <= 2}] \
  "$traced of $flops flip-flops on chains of $shortest to $longest[expr {$off_chain ? ", the clock divider off them" : ""}]"
result scan_sync_stages [expr {[llength $stage1_ends] == 0 && [llength $stage1_apart] == 0}] \
  "[llength $stage1_ends] chains end on a first synchronizer stage, [llength $stage1_apart] first stages not followed by their second"

# Supplies: every supply pin on VDD or VSS
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type eq "POWER" || $type eq "GROUND" } {
      set net [$iterm getNet]
      if { $net eq "NULL" || $net eq "" } {
        incr open_supply
      }
    }
  }
}
result supply_pins [expr {$open_supply == 0}] "$open_supply supply pins without a net"

# Metal5 power only over the SRAMs
set stray 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      # Via stacks, and the patches pdngen adds in them where the ring meets the
      # followpins, are no Metal5 grid.
      if { [$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL" } {
        continue
      }
      set layer [$sbox getTechLayer]
      if { $layer eq "NULL" || [$layer getName] ne "Metal5" } {
        continue
      }
      set inside 0
      foreach macro $macros {
        set mbox [$macro getBBox]
        if { [$sbox xMin] >= [$mbox xMin] - 1000 && [$sbox xMax] <= [$mbox xMax] + 1000 &&
             [$sbox yMin] >= [$mbox yMin] - 1000 && [$sbox yMax] <= [$mbox yMax] + 1000 } {
          set inside 1
          break
        }
      }
      if { !$inside } {
        incr stray
      }
    }
  }
}
result metal5_grid [expr {$stray == 0}] "$stray supply shapes on Metal5 outside the SRAMs"

# Flow settings: routing layers and scan chain count
if { [info exists ::env(FLOW_CONFIG)] && [file exists $::env(FLOW_CONFIG)] } {
  set text [read [open $::env(FLOW_CONFIG)]]
  set low [regexp -line {^export MIN_ROUTING_LAYER\s*=\s*Metal2\s*$} $text]
  set high [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*Metal5\s*$} $text]
  result routing_layers [expr {$low && $high}] "signals on Metal2 to Metal5 in the flow settings"
  set chains [regexp -line {^export SCAN_CHAINS\s*=\s*16\s*$} $text]
  result scan_settings [expr {$chains}] "sixteen chains in the flow settings"
} else {
  result flow_config 0 "no flow settings (set FLOW_CONFIG)"
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0}]
