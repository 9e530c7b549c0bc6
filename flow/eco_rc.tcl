# Wire parasitics of the nets that the ECO changes, at each of its scenes
# The ECO's scenes read the extracted SPEF of each corner; a net that a repair changes
# gets a Steiner estimate from the platform's layer values instead. Two corrections
# bring that estimate nearer to what the next extraction and sign-off read:
# - the corner: sign-off reads the extracted capacitance 12% up at the slow corner and
#   12% down at the fast one (flow/eco_extract.tcl writes the corner files the same way),
#   while the platform's values are one nominal set for every scene;
# - the estimate itself: on the routed and extracted layout of release run rel-1, the
#   typical corner's extracted wire capacitance of its 99,110 signal nets summed to 1.111
#   times their placement estimates (median 0.992, 90th percentile 1.370; 1.183 on the
#   7,354 nets estimated at 50 fF or more, 1.38 on the SRAM outputs that missed their
#   limit). Without it, each ECO pass of rel-1 ended better in its own view than in the
#   extraction after it: setup -0.051 against -0.113 ns, the removal met against
#   -0.077 ns, and no capacitance miss against three.
# Sourced by flow/eco.tcl after the platform's setRC.tcl; scene names end in the corner.
set eco_rc_corner [dict create slow 1.12 typ 1.0 fast 0.88]
set eco_rc_calibration 1.111

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set rc_commands 0
foreach line $rc_lines {
  if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options] } {
    continue
  }
  set index [lsearch -exact $options -capacitance]
  foreach scene [eco_scenes] {
    set corner [lindex [split $scene _] end]
    if { ![dict exists $eco_rc_corner $corner] } {
      utl::error FLW 1007 "No capacitance scale for scene $scene."
    }
    set scaled $options
    if { $index >= 0 } {
      set value [lindex $options [expr {$index + 1}]]
      set scaled [lreplace $scaled [expr {$index + 1}] [expr {$index + 1}] \
        [expr {$value * [dict get $eco_rc_corner $corner] * $eco_rc_calibration}]]
    }
    $command {*}$scaled -corner $scene
  }
  incr rc_commands
}
if { $rc_commands == 0 } {
  utl::error FLW 1008 "No set_layer_rc or set_wire_rc line in the platform's setRC.tcl."
}
utl::info FLW 1009 "Estimated wire capacitance of the ECO's scenes: corner factors $eco_rc_corner, times $eco_rc_calibration; $rc_commands platform settings."
