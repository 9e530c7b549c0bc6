# Constraints and timing on the placed database, slow corner
# Usage: openroad -exit -no_init scripts/check_placed.tcl with env ODB, SDC, LIBS (slow Liberty files)
# and PLATFORM_DIR. Fails on an unconstrained endpoint, on an SDC name that matches nothing,
# and prints the worst setup slack of every clock with placement parasitics.

foreach name {ODB SDC LIBS PLATFORM_DIR} {
  if { ![info exists ::env($name)] } {
    puts "FAIL setup                        $name is not set"
    exit 1
  }
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# A name that matches nothing is a warning of the timer, so the reading is captured
sta::redirect_string_begin
set read_failed [catch { read_sdc $::env(SDC) } message]
set read_text [sta::redirect_string_end]
puts -nonewline $read_text
if { $read_failed } {
  puts "FAIL sdc                          $message"
  exit 1
}
set unmatched [regexp -all -line -nocase {^\[?warning[^\n]*(not found|no valid objects)} $read_text]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::env(CORNER) slow
source [file join [file dirname [info script]] .. flow set_rc.tcl]
estimate_parasitics -placement

set failures 0
if { $unmatched > 0 } {
  puts "FAIL sdc_names                    $unmatched names match nothing"
  incr failures
} else {
  puts "PASS sdc_names                    every name matches"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
puts -nonewline $setup_text
# The forwarded clock's own port carries tx_clk itself and has nothing to be timed
# against, so it is the one endpoint allowed to stand unconstrained.
set unconstrained {}
set listing 0
foreach line [split $setup_text "\n"] {
  if { [regexp {unconstrained endpoint} $line] } {
    set listing 1
  } elseif { $listing && [regexp {^\s+(\S+)\s*$} $line -> name] } {
    if { $name ne "tx_clk" } {
      lappend unconstrained $name
    }
  } else {
    set listing 0
  }
}
if { [llength $unconstrained] > 0 } {
  puts "FAIL unconstrained_endpoints      [llength $unconstrained]: [lrange $unconstrained 0 9]"
  incr failures
} else {
  puts "PASS unconstrained_endpoints      none but the forwarded clock's port"
}

# Worst setup slack per clock
foreach clock [all_clocks] {
  set name [get_name $clock]
  set path [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1]
  if { [llength $path] == 0 } {
    puts [format "INFO setup_%-22s no path" $name]
    continue
  }
  puts [format "INFO setup_%-22s %.3f ns" $name [get_property [lindex $path 0] slack]]
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format end
exit [expr {$failures > 0}]
