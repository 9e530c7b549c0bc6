# Before global routing

# Routing resources as set at the floorplan, read again so that edits take effect here
source [file join [file dirname [info script]] fastroute.tcl]

# Wire parasitics of the slow and fast corners as sign-off reads them
source [file join [file dirname [info script]] set_rc.tcl]
