# Pad ring

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO rows
set sealring_um 70
set bondpad_um 70
set io_cell_um 180
make_fake_io_site -name IOLibSite -width 1 -height $io_cell_um
make_fake_io_site -name IOLibCSite -width $io_cell_um -height $io_cell_um
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$sealring_um + $bondpad_um}]

# Pad lookup
# Names are compared without Verilog escapes, so g_link_pads[3].u_pad_rx_data matches
# however the netlist writer escaped the generate scope.
proc find_pad { name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      continue
    }
    if { [string map {\\ {}} [$inst getName]] eq $name } {
      lappend found [$inst getName]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one IO pad named $name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc link_pads { direction first last } {
  set names {}
  for { set bit $first } { $bit <= $last } { incr bit } {
    lappend names "g_link_pads\[$bit\].u_pad_${direction}_data"
  }
  return $names
}

# Pad order
# North and south run left to right, east and west bottom to top.
set west_pads [concat \
  u_pad_rx_clk u_pad_rx_ready u_pad_rx_sof \
  [link_pads rx 0 7] \
  u_pad_iovdd_w u_pad_iovss_w \
  [link_pads rx 8 15]]

set east_pads [concat \
  u_pad_tx_clk u_pad_tx_sof \
  [link_pads tx 0 7] \
  u_pad_iovdd_e u_pad_iovss_e \
  [link_pads tx 8 15]]

set south_pads {
  u_pad_iovss_s u_pad_vdd_s0 u_pad_vss_s0
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_vdd_s1 u_pad_vss_s1
  u_pad_clk u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_vdd_s2 u_pad_vss_s2 u_pad_iovdd_s
}

set north_pads {
  u_pad_vdd_n0 u_pad_vss_n0 u_pad_iovdd_n
  u_pad_vdd_n1 u_pad_vss_n1 u_pad_iovss_n
  u_pad_vdd_n2 u_pad_vss_n2
}

foreach {row names} [list IO_NORTH $north_pads IO_EAST $east_pads \
                          IO_SOUTH $south_pads IO_WEST $west_pads] {
  set pads {}
  foreach name $names {
    lappend pads [find_pad $name]
  }
  place_pads -row $row {*}$pads
}

# Pad spacing
# Some supply pads break the kit's rules where they abut another pad, so every pair
# of neighbours must leave room for at least one IO filler.
set pad_pitch_um [expr {80 + 1}]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} names [list $north_pads $east_pads $south_pads $west_pads] {
  set previous {}
  foreach name $names {
    set box [[[ord::get_db_block] findInst [find_pad $name]] getBBox]
    set position [expr {$row eq "IO_NORTH" || $row eq "IO_SOUTH" ? [$box xMin] : [$box yMin]}]
    if { $previous ne {} && [ord::dbu_to_microns [expr {$position - $previous}]] < $pad_pitch_um } {
      utl::error FLW 902 "Pad $name abuts its neighbour on $row."
    }
    set previous $position
  }
}

# Corners, fillers and bond pads
place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
  sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond bondpad_70x70 [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] \
  -offset [list 5.0 [expr {-$bondpad_um}]]

remove_io_rows
