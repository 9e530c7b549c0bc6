# ECO on the routed database
# Run through ORFS's run target in the ECO variant, whose results folder holds the routed
# database as 5_route.odb and 5_route.sdc and its parasitics as 5_route.spef. Writes
# 6_1_fill.odb and 6_1_fill.sdc there for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires, from flow/eco_extract.tcl
read_spef $::env(RESULTS_DIR)/5_route.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Placement record
# Cells that stay as they are keep their place. Only new and resized cells move, and
# only their nets are routed again.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Clock taps and timing repair
global_route -start_incremental
source [file join [file dirname [info script]] eco_clock_taps.tcl]

# The rx_ready register's output net stays as routed. In run int-2 the timing repair
# stopped on it (RSZ-0074: its global route reached one of its pins), and the path is
# bound by the output pad rather than by this net.
set_dont_touch [get_nets u_core/u_link_rx/ready_reg]
repair_timing_helper
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# A cell that repair made larger may now overlap a locked neighbour, so it is freed
# for the legalizer.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "LOCKED" && [dict exists $before $name] &&
       [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName] } {
    $inst setPlacementStatus PLACED
  }
}

# Antennas
# The checker's report names the nets; each takes diodes at its gates.
set antenna_report $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $antenna_report
set antenna_nets {}
set report [open $antenna_report]
foreach line [split [read $report] "\n"] {
  if { [regexp {^Net: (\S+)} $line -> name] } {
    lappend antenna_nets $name
  }
}
close $report
set antenna_nets [lsort -unique $antenna_nets]
utl::info FLW 952 "[llength $antenna_nets] nets break the antenna rules after routing."
if { [llength $antenna_nets] > 0 } {
  repair_antennas -iterations 3 -ratio_margin 10
}

detailed_placement
foreach inst $locked {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# Wires of the changed nets
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if { [dict exists $before $name] && [dict get $before $name] eq $now } {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net $::eco_clock_nets {
  dict set changed_nets [$net getName] $net
}
foreach name $antenna_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 953 "$changed_cells cells new or changed, [dict size $changed_nets] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Routing
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill
filler_placement $::env(FILL_CELLS)
global_connect

# The placement check reports what it finds and the run goes on, so the database can be
# read; sign-off's placement check judges it.
if { [catch {check_placement -verbose -report_file $::env(REPORTS_DIR)/eco_placement.rpt} message] } {
  utl::warn FLW 954 "Placement check after the ECO failed: $message (see eco_placement.rpt)."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
