# Clock taps: sinks that the tree builder would time badly are hung on the trees by hand

proc net_loads { net } {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc iterm_center { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { $found == 1 } {
    return [list $x $y]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

proc sta_pin { iterm } {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Clock nets that carry core_clk alone and have room for more loads, with the arrival
# at their driver
proc core_tree_nets { room } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [net_loads $net] + $room > 8 } {
      continue
    }
    set driver [driver_iterm $net]
    if { $driver eq "NULL" || [lsearch -exact {sg13g2_buf_8 sg13g2_buf_16} [[[$driver getInst] getMaster] getName]] < 0 \
      || [string match *_delay* [[$driver getInst] getName]] } {
      continue
    }
    set pin [sta_pin $driver]
    if { [get_name [get_property $pin clocks]] ne "core_clk" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $arrival eq "" } {
      continue
    }
    lappend nets [list $net $driver $arrival]
  }
  return $nets
}

# The tree net with room whose driver arrival is latest but at most target_ns, within
# reach; distance breaks ties
proc nearest_tree_net { nets x y target_ns reach_um } {
  set reach [ord::microns_to_dbu $reach_um]
  set best "NULL"
  set best_cost 1e30
  foreach entry $nets {
    lassign $entry net driver arrival
    if { $arrival > $target_ns } {
      continue
    }
    lassign [inst_center [$driver getInst]] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if { $distance > $reach } {
      continue
    }
    set cost [expr {($target_ns - $arrival) * 1e6 + $distance}]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

# SRAM clock pins
# They stay off the tree builder's nets. It gives macros a tree of their own, which
# reached the SRAMs 1.5 ns before the registers and was not balanced.
proc detach_sram_clocks { } {
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" || ![string match RM_IHPSG13_* [$master getName]] } {
      continue
    }
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        utl::error FLW 921 "[$inst getName]/$pin is not connected."
      }
      lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 922 "Detached [llength $::sram_clock_pins] SRAM clock pins before the tree."
}

# Each SRAM gets a leaf buffer of its own for both clock pins, on the net that feeds the
# nearest register leaf, so that it is clocked with the registers. On a register leaf
# itself the two pins slowed the leaf's edge past 150 ps.
proc attach_sram_clocks { leaf_master } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $leaf_master]
  set by_inst [dict create]
  if { ![info exists ::sram_clock_pins] } {
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] eq "BLOCK" } {
        foreach pin {A_CLK A_BIST_CLK} {
          if { [[$inst findITerm $pin] getNet] eq "NULL" } {
            lappend ::sram_clock_pins [list [$inst getName] $pin {}]
          }
        }
      }
    }
  }
  foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend by_inst $inst_name [[$block findInst $inst_name] findITerm $pin]
  }
  set index 0
  dict for {inst_name iterms} $by_inst {
    lassign [iterm_center [lindex $iterms 0]] x y
    set macro [[$block findInst $inst_name] getBBox]

    # Leaf buffers near the pins, and the nets that feed them
    set best "NULL"
    set best_distance 1e30
    foreach net [$block getNets] {
      if { [$net getSigType] ne "CLOCK" || ![string match *leaf* [$net getName]] || [string match *core_clk_fall* [$net getName]] } {
        continue
      }
      set driver [driver_iterm $net]
      if { $driver eq "NULL" } {
        continue
      }
      set parent [[input_iterm [$driver getInst]] getNet]
      if { [net_loads $parent] >= 8 } {
        continue
      }
      lassign [inst_center [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best $parent
      }
    }
    if { $best eq "NULL" } {
      utl::error FLW 923 "No register leaf with room near the clock pins of $inst_name."
    }

    # Just outside the macro's pin edge
    set buffer [odb::dbInst_create $block $master sram_clkbuf_$index]
    set net [odb::dbNet_create $block sram_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    set gap [ord::microns_to_dbu 4]
    if { $y - [$macro yMin] < [$macro yMax] - $y } {
      set y [expr {[$macro yMin] - $gap}]
    } else {
      set y [expr {[$macro yMax] + $gap}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 924 [format "%s clock pins on %s, beside the leaves of %s (%.0f um)." $inst_name \
      [$buffer getName] [$best getName] [ord::dbu_to_microns $best_distance]]
    incr index
  }
}

# A buffer in front of the clk pad drives the trunk to the middle of the core, which the
# pad itself took 0.7 ns to do.
proc buffer_clock_pad { pad_name master_name } {
  set block [ord::get_db_block]
  set pad [$block findInst $pad_name]
  set output [$pad findITerm p2c]
  set net [$output getNet]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master ${pad_name}_buffer]
  set buffered [odb::dbNet_create $block ${pad_name}_buffered]
  $buffered setSigType CLOCK
  foreach iterm [$net getITerms] {
    if { $iterm ne $output } {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  lassign [iterm_center $output] x y
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.48]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  utl::info FLW 925 "Buffered the $pad_name pad with [$buffer getName]."
  return $buffered
}

# Falling-edge sinks
# The clk pad falls 0.55 to 0.8 ns slower than it rises, so the registers behind the
# clock inverters (the SRAM input registers) get a tree of their own: the inverters move
# to a net of their own behind a buffer at the pad buffer, and the tree builder treats it
# as one more clock net.
proc split_falling_sinks { net root_master } {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] core_clk_fall_root]
  set fall_net [odb::dbNet_create $block core_clk_fall]
  $fall_net setSigType CLOCK
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    if { [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
      incr count
      $iterm disconnect
      $iterm connect $fall_net
    }
  }
  [$root findITerm A] connect $net
  [$root findITerm X] connect $fall_net
  lassign [[[driver_iterm $net] getInst] getLocation] x y
  $root setLocation [expr {$x + [ord::microns_to_dbu 12]}] $y
  $root setPlacementStatus PLACED
  utl::info FLW 926 "$count clock inverters of falling-edge registers moved to [$fall_net getName]."
}

# The tree builder puts the falling root behind the small tree that it builds for the
# test clock muxes, two buffers late, so the root goes back on the pad buffer's net.
proc rehang_falling_root { net } {
  set block [ord::get_db_block]
  set input [[$block findInst core_clk_fall_root] findITerm A]
  if { [$input getNet] ne $net } {
    utl::info FLW 927 "Falling root moved from [[$input getNet] getName] to [$net getName]."
    $input disconnect
    $input connect $net
  }
}

# Registers behind the falling tree's inverters
proc falling_clock_pins { } {
  set pins {}
  set block [ord::get_db_block]
  set nets [list [[[$block findInst core_clk_fall_root] findITerm X] getNet]]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      if { $output eq "" || [$output getNet] eq "NULL" } {
        continue
      }
      if { [string match sg13g2_buf_* $master] } {
        lappend nets [$output getNet]
      } elseif { [string match sg13g2_inv_* $master] } {
        foreach load [[$output getNet] getITerms] {
          if { [$load getInst] ne $inst } {
            lappend pins [sta_pin $load]
          }
        }
      }
    }
  }
  return $pins
}

# A delay cell in front of loads on one net, chosen among cells (delay cells and
# buffers by default) as the one that brings the arrival at probe latest without
# passing target_ns (or the least late if every cell passes it). The driver of the loads can be resized too (trim, among trim_cells) for the
# steps between two cells. One cell only, and the wires are estimated again at the end:
# an insertion after a cell swap breaks the estimator's state otherwise (EST-0104).
proc delay_loads { loads probe target_ns location name {cells {}} {trim ""} {trim_cells {}} } {
  set start_ns [get_property $probe arrival_max_rise]
  if { $cells eq {} } {
    set cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4 \
      sg13g2_buf_8 sg13g2_buf_16}
  }
  if { $trim eq "" } {
    set trim_cells {""}
  }
  insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads -location $location \
    -buffer_name $name -net_name $name
  set net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
  $net setSigType CLOCK
  set inst [get_cells [[[driver_iterm $net] getInst] getName]]
  estimate_parasitics -placement
  set best ""
  set best_added ""
  foreach trim_cell $trim_cells {
    if { $trim_cell ne "" } {
      replace_cell $trim [lindex [get_lib_cells */$trim_cell] 0]
    }
    foreach cell $cells {
      replace_cell $inst [lindex [get_lib_cells */$cell] 0]
      set trial [expr {[get_property $probe arrival_max_rise] - $start_ns}]
      if { $best_added eq "" || ($trial <= $target_ns + 0.01 && ($best_added > $target_ns + 0.01 || $trial > $best_added)) \
        || ($best_added > $target_ns + 0.01 && $trial < $best_added) } {
        set best [list $cell $trim_cell]
        set best_added $trial
      }
    }
  }
  lassign $best cell trim_cell
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  if { $trim_cell ne "" } {
    replace_cell $trim [lindex [get_lib_cells */$trim_cell] 0]
  }
  utl::info FLW 936 [format "%s (%s%s): delayed by %.3f ns for %.3f ns." [get_full_name $inst] $cell \
    [expr {$trim_cell eq "" ? "" : ", driver $trim_cell"}] $best_added $target_ns]
  estimate_parasitics -placement
  return $best_added
}

# Fanout
# The kit's fanout limit of 8 holds on clocks too. The tree builder leaves the roots of
# small trees (rx_clk, spi_clk) driving every leaf buffer, so each such net gets one more
# level: its loads are split in halves by location until each group has 8 at most, and
# each group gets a buffer at its centre. Every load moves down one level, so the tree
# stays balanced.
proc split_groups { iterms } {
  if { [llength $iterms] <= 8 } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap point [lrange $sorted 0 [expr {$half - 1}]] {lindex $point 2}]
  set high [lmap point [lrange $sorted $half end] {lindex $point 2}]
  return [concat [split_groups $low] [split_groups $high]]
}

proc buffer_groups { net groups master_name } {
  set count 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach iterm $group {
      lassign [iterm_center $iterm] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [sta_pin $iterm]
    }
    set x [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]]
    set y [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]
    set name [string map {/ _ [ _ ] _ \\ {}} [$net getName]]_split_$count
    insert_buffer -buffer_cell $master_name -load_pins $pins -location [list $x $y] \
      -buffer_name clkbuf_$name -net_name clknet_$name
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr count
  }
  return $count
}

proc net_loads_list { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_clock_fanout { master_name } {
  set block [ord::get_db_block]
  set split 0
  set done 0
  while { !$done } {
    set done 1
    foreach net [$block getNets] {
      if { [net_loads $net] <= 8 || [llength [$net getBTerms]] > 0 } {
        continue
      }
      set driver [driver_iterm $net]
      if { $driver eq "NULL" || [llength [get_property [sta_pin $driver] clocks]] == 0 } {
        continue
      }
      set loads [net_loads_list $net]
      set count [buffer_groups $net [split_groups $loads] $master_name]
      utl::info FLW 928 "[$net getName]: [llength $loads] loads split over $count buffers."
      incr split
      set done 0
      break
    }
  }
  return $split
}

# Leaf buffers
# A leaf of the core trees drives eight sinks at most within 50 um, which a buf_8 does
# with a fast edge. Leaves that spread wider (the core_div2_clk registers beside the
# east pads) keep their buf_16.
# The tree builder puts a buf_16 on every leaf, and rows of them beside an SRAM's
# registers made the chip's worst drop.
proc resize_leaf_buffers { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver [driver_iterm $net]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] ne "sg13g2_buf_16" || ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set leaf 1
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver } {
        continue
      }
      lassign [iterm_center $iterm] x y
      lappend xs $x
      lappend ys $y
      set load [$iterm getInst]
      if { [string match sg13g2_buf_* [[$load getMaster] getName]] && ![string match clkload* [$load getName]] } {
        set leaf 0
        break
      }
    }
    if { !$leaf || [llength $xs] == 0 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    if { $span <= [ord::microns_to_dbu 100] } {
      $inst swapMaster $master
      incr count
    }
  }
  utl::info FLW 929 "$count leaf buffers resized to $master_name."
}

# rx_ready register on the root of the rx_clk tree
# The rx_ready path runs from the rx_clk pad through the test-mode mux, the register,
# the force gate and a 16 mA pad into 5 pF, in 5.2 ns, so the register takes its clock
# from the mux's own net, ahead of the tree's buffers; placement put the two side by
# side at the rx_ready pad (flow/link_ready.tcl). The rest of the tree goes behind one
# more buffer beside the mux, so that the mux drives two short loads and the register's
# clock edge stays sharp (216 ps at the typical corner in run int-3b, where the mux
# drove the tree's trunk and the register). The timing repair that follows mends hold
# on the register's fan-out, which is now clocked earlier than its neighbours.
proc ready_register_on_root { register_pattern master_name } {
  set block [ord::get_db_block]
  set ready "NULL"
  foreach inst [$block getInsts] {
    if { [string match $register_pattern [$inst getName]] } {
      set ready $inst
    }
  }
  if { $ready eq "NULL" } {
    utl::error FLW 989 "No register matches $register_pattern."
  }
  set clock_pin [$ready findITerm CLK]
  set leaf [$clock_pin getNet]

  # Up the tree's buffers (never an inverter, which would turn the edge) to the first
  # net that no buffer drives
  set root $leaf
  while { 1 } {
    set driver [driver_iterm $root]
    if { $driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set root [[[$driver getInst] findITerm A] getNet]
  }
  if { $root eq $leaf } {
    utl::error FLW 990 "No clock tree found above [$leaf getName]."
  }
  set driver [driver_iterm $root]
  if { $driver eq "NULL" } {
    utl::error FLW 991 "The rx_clk tree's root net [$root getName] has no driver."
  }

  # The tree builder moves the mux that drives the tree to the middle of its sinks, 560 um
  # from the pads (int-3 and int-4), which cost 0.15 ns of wire from the rx_clk pad and
  # 0.3 ns in the mux. It goes back beside the register; detailed placement legalizes it.
  set mux [$driver getInst]
  set ready_box [$ready getBBox]
  $mux setLocation [$ready_box xMax] [$ready_box yMin]
  $mux setPlacementStatus PLACED

  set loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [sta_pin $iterm]
    }
  }
  lassign [iterm_center $driver] x y
  insert_buffer -buffer_cell $master_name -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name rx_clk_trunk -net_name rx_clk_trunk
  [[sta::sta_to_db_pin [lindex $loads 0]] getNet] setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $root
  utl::info FLW 992 "[$ready getName] moved from [$leaf getName] to the rx_clk root [$root getName]\
    beside [$mux getName]; the tree hangs behind rx_clk_trunk."
}
