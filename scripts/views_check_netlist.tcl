# Read the netlist, one mode's SDC and one RC corner's SPEF back in OpenSTA and time them
set views $::env(VIEWS)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $views/mwf_chip.v
if { ![link_design mwf_chip] } {
    puts "FAIL netlist mwf_chip does not link"
    exit 1
}
puts "PASS netlist [llength [get_ports *]] ports, [llength [get_cells *]] cells"

set mode $::env(MODE)
# A name that matches nothing is only a warning in OpenSTA, so warnings fail too.
sta::redirect_string_begin
set failed [catch { read_sdc $views/mwf_chip_$mode.sdc } message]
set sdc_messages [sta::redirect_string_end]
if { $failed } {
    puts "FAIL sdc_$mode $message"
    exit 1
}
if { [regexp -line {^Warning.*$} $sdc_messages warning] } {
    puts "FAIL sdc_$mode $warning"
    exit 1
}
puts "PASS sdc_$mode [llength [all_clocks]] clocks"

set rc $::env(RC)
if { [catch { read_spef $views/mwf_chip_$rc.spef } message] } {
    puts "FAIL spef_$rc $message"
    exit 1
}
set_propagated_clock [all_clocks]

# Annotation
# A driver may lack parasitics only where there is no wire: a port on its pad's
# pin, a pad's outside pin, or a clock tree's dummy load with nothing attached.
set status 0
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] "\n"]
set unannotated {}
set unwired 0
set missing {}
set partial {}
foreach line $report {
    if { $unannotated eq {} && [regexp {^Found (\d+) unannotated} $line -> count] } {
        set unannotated $count
        continue
    }
    if { [regexp {^Found (\d+) partially} $line -> count] } {
        set partial $count
        break
    }
    if { ![regexp {^ (\S+)$} $line -> name] } {
        continue
    }
    if { [llength [get_ports -quiet $name]] == 1 } {
        incr unwired
        continue
    }
    set pin [get_pins -quiet $name]
    # get_nets names an unconnected pin's net NULL
    set net [get_nets -quiet -of_objects $pin]
    set loads {}
    if { $net ni {{} NULL} } {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if { [llength $pin] == 1 && ([llength $loads] == 0
            || [string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]) } {
        incr unwired
    } else {
        lappend missing $name
    }
}
if { $unannotated eq {} || $partial eq {} || $unwired + [llength $missing] != $unannotated } {
    puts "FAIL spef_$rc the annotation report was not read"
    set status 1
} elseif { [llength $missing] > 0 || $partial > 0 } {
    puts "FAIL spef_$rc [llength $missing] drivers without parasitics ([lrange $missing 0 4]), $partial partly annotated"
    set status 1
} else {
    puts "PASS spef_$rc every wired driver annotated ($unwired drivers without a wire)"
}

# Timing
foreach {check delay} {setup max hold min} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay] {
        if { $worst eq {} || [get_property $path slack] < [get_property $worst slack] } {
            set worst $path
        }
    }
    puts [format "INFO %s_%s_%s worst slack %.3f ns at %s" $check $mode $rc [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
}
exit $status
