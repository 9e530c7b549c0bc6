# Wire parasitics at each corner
# Sign-off reads the extracted capacitance 12% up at the slow corner and 12% down at the
# fast one (its maximum and minimum RC), so the flow's estimates take the platform's
# values scaled the same way. Without this, the flow read the lane store paths of run
# int-2 0.61 ns better than sign-off did. Sourced after the flow's own RC settings. A
# session with one unnamed corner names it in the environment (CORNER slow or fast).
set rc_scale [dict create slow 1.12 fast 0.88]

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach line $rc_lines {
  if { ![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options] } {
    continue
  }
  set capacitance ""
  set index [lsearch -exact $options -capacitance]
  if { $index >= 0 } {
    set capacitance [lindex $options [expr {$index + 1}]]
  }
  foreach name [sta::scenes] {
    set key $name
    if { ![dict exists $rc_scale $key] && [info exists ::env(CORNER)] } {
      set key $::env(CORNER)
    }
    if { ![dict exists $rc_scale $key] } {
      utl::error FLW 971 "No capacitance scale for corner $name."
    }
    set scaled $options
    if { $capacitance ne "" } {
      set scaled [lreplace $scaled [expr {$index + 1}] [expr {$index + 1}] \
        [expr {$capacitance * [dict get $rc_scale $key]}]]
    }
    $command {*}$scaled -corner $name
  }
}
utl::info FLW 972 "Wire capacitance scaled per corner: $rc_scale."
