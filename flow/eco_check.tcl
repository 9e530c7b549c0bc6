# Timing of the ECO's result as sign-off reads it
# 6_1_fill.odb with its own extraction (flow/eco_extract.tcl with ECO_STAGE=6_1_fill),
# every mode and corner. Writes eco_final.rpt and the worst paths of each scene.
source [file join [file dirname [info script]] eco_scenes.tcl]

eco_load $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill
eco_report final
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_final.log
