# Hand-off views of the final layout: LEF abstract, netlist and SPEF of each RC corner
read_db $::env(ODB)
set views $::env(VIEWS)

# Abstract
write_abstract_lef -bloat_occupied_layers $views/mwf_chip.lef

# Netlist
# The flow's own netlist leaves out the antenna diodes, which the SPEF lists as
# loads, so the view drops only fill, pad fillers, corners and bond pads.
set spacers {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if { [$master getType] in {CORE_SPACER PAD_SPACER COVER} } {
            lappend spacers [$master getName]
        }
    }
}
write_verilog -remove_cells $spacers $views/mwf_chip.v

# Cut resistances
# The database carries the platform's cut resistances, a tenth of the technology
# LEF's, so the kit's own values go back in (ohms) before extraction, as in sign-off.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/mwf_chip_typ.spef

# RC corners
# The rules hold the nominal process only. The max and min corners scale every
# capacitance by 1.12 and 0.88 and keep the resistance, as sign-off's own
# parasitics do, so the views time like the signed-off layout. Each adjust_rc
# scales the extracted values, not those of the previous call.
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $views/mwf_chip_max.spef

adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $views/mwf_chip_min.spef
