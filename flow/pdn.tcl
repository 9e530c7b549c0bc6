# Power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Straps of 10 um at a 100.8 um pitch keep the drop from the north and south pads to the
# core centre near 3 mV at 120 mA, while their via stacks take under a tenth of the
# Metal2 and Metal4 tracks. Gaps of 40 um keep TopMetal2 clear of its wide-line spacing.
set strap_width_um 10
set strap_pitch_um 100.8
set strap_spacing_um [expr {$strap_pitch_um / 2 - $strap_width_um}]

define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 20 -spacings 5 \
  -core_offsets 5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width_um -pitch $strap_pitch_um \
  -spacing $strap_spacing_um -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width_um -pitch $strap_pitch_um \
  -spacing $strap_spacing_um -offset 20 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAM grid
# VDD!, VDDARRAY! and VSS! run upright on Metal4 inside each SRAM. Metal5 stripes
# cross them over the SRAM only, so the channels between banks keep Metal5 for signals.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" && [string match RM_IHPSG13_* [$master getName]] } {
    lappend sram_masters [$master getName]
  }
}
set sram_masters [lsort -unique $sram_masters]

define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
