# Before placement repair
source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] link_ready.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
