# Row cuts around the SRAMs

# The kit has no tap or end cap cells. Rows end a halo away from every macro so that
# no logic lands against the SRAM pins.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
