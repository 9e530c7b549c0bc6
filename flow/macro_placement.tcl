# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set site_um 0.48
set row_um 3.78

# Macros are found by master and by a regular expression on the instance path,
# read without Verilog escapes.
proc find_macro { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] getName] eq $master && [regexp $pattern $path] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Expected one $master matching $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}

# Positions snap down to the site and row grid of the core, which lies on the
# manufacturing grid.
proc snap { value origin step } {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Bank columns
# Pins are on the bottom edge of each SRAM (R0), so pairs face each other across a
# channel: the upper bank of a pair stays R0 and the lower one is mirrored (MX).
# Bank 4 and bank 9 close their columns facing down into their own channel.
set bank_master RM_IHPSG13_1P_256x48_c2_bm_bist
set channel_um 100
set back_to_back_um 20
set bank_orientations {R0 MX R0 MX R0}

foreach {column first_bank} {west 0 east 5} {
  set top $core_ury
  for { set slot 0 } { $slot < 5 } { incr slot } {
    set bank [expr {$first_bank + $slot}]
    # Bank paths carry the index as u_bank_3 or as the generate scope g_bank[3].
    set inst [find_macro $bank_master "(u_bank_|g_bank\\\[)${bank}(\\D|\$)"]
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    if { $column eq "west" } {
      set x $core_llx
    } else {
      set x [snap [expr {$core_urx - $width}] $core_llx $site_um]
    }
    set y [snap [expr {$top - $height}] $core_lly $row_um]
    set orientation [lindex $bank_orientations $slot]
    put_macro $inst $x $y $orientation
    set top [expr {$y - ($orientation eq "R0" ? $channel_um : $back_to_back_um)}]
  }
}

# Frame and result SRAMs
# Both sit on the south edge of the core, mirrored so that their pins face the band above.
set frame_ram [find_macro RM_IHPSG13_1P_256x64_c2_bm_bist u_frame_ram]
put_macro $frame_ram $core_llx $core_lly MX

set result_ram [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist u_result_ram]
set width [ord::dbu_to_microns [[$result_ram getMaster] getWidth]]
put_macro $result_ram [snap [expr {$core_urx - $width}] $core_llx $site_um] $core_lly MX

# Placement record
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    set box [$inst getBBox]
    utl::info FLW 912 [format "%-40s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
