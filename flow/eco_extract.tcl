# Parasitics of a routed database for the ECO, one SPEF a corner
# Extraction drops the router's patches from the wires, so it runs in a session of its
# own, which writes only the SPEF files. ECO_STAGE names the database (5_route before the
# ECO, 6_1_fill after it).
set stage 5_route
if { [info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne "" } {
  set stage $::env(ECO_STAGE)
}
read_db $::env(RESULTS_DIR)/$stage.odb
# A net that shares an instance's name reads in the SPEF as that instance's pin
# (STA-1652 on rx_ready_nand and rx_ready_force_n in run int-6, whose two nets then kept
# no parasitics in the ECO's view), so such nets take their new names before the
# extraction, as flow/eco_scenes.tcl gives them on reading the database.
source [file join [file dirname [info script]] net_names.tcl]
utl::info FLW 1020 "[rename_nets_named_as_instances [ord::get_db_block]] nets named as instances renamed before extraction."

# Cut resistances of the kit's LEF, as sign-off extracts with them. The platform's
# setRC.tcl, which every flow stage sources, stores a tenth of them in the database.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(RESULTS_DIR)/$stage.spef
write_spef $nominal

# Corner files
# The extraction rules are nominal. Sign-off takes max RC at the slow corner and min RC
# at the fast one as the rules' capacitance times 1.12 and 0.88, and scales it through
# the SPEF's capacitance unit, so the corner files differ from the nominal one in that
# line alone.
foreach {corner factor} {slow 1.12 typ 1.0 fast 0.88} {
  set input [open $nominal r]
  set output [open $::env(RESULTS_DIR)/${stage}_$corner.spef w]
  fconfigure $input -translation binary
  fconfigure $output -translation binary
  set scaled 0
  while { [gets $input line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
      puts $output "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if { !$scaled } {
    utl::error FLW 971 "No *C_UNIT line in $nominal."
  }
}
utl::info FLW 970 "Parasitics of $stage.odb written for the slow, typical and fast corners."
