#!/bin/bash
# Synthesis and timing of the lane or the reciprocal for IHP SG13G2 at the slow corner.
# Usage: synth.sh mwf_cmac_lane | mwf_reciprocal
# REPAIR_TIMING=MARGIN also sizes for setup with that margin in ns, SKIP_YOSYS=1 reuses
# the last netlist, ABC_DELAY sets the ABC delay target in ps (7000).
set -euo pipefail

top=$1
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/lane}/synth_$top
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$build"

if [ "$top" = mwf_reciprocal ]; then
    sources="$root/rtl/mwf_reciprocal.v"
else
    sources="$(ls $root/rtl/mwf_cmac_lane.v $root/rtl/mwf_lane_*.v | tr '\n' ' ')"
fi

cat > "$build/synth.ys" <<YOSYS
read_verilog -sv $sources
hierarchy -check -top $top
synth -top $top -flatten -booth -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -flatten -booth -noabc -run fine:
dfflibmap -liberty $liberty -dont_use sg13g2_IOPad*
abc -D ${ABC_DELAY:-7000} -liberty $liberty -dont_use sg13g2_IOPad*
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
stat -liberty $liberty
write_verilog -noattr -noexpr $build/netlist.v
YOSYS
[ -n "${SKIP_YOSYS:-}" ] || yosys -q -l "$build/yosys.log" -s "$build/synth.ys" > /dev/null
sed -i "s/ signed / /" "$build/netlist.v"

# buffering and sizing before placement, so fanout does not dominate the report
lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
cat > "$build/constraints.sdc" <<SDC
create_clock -name core_clk -period 7.3982 [get_ports clk]
set_clock_uncertainty 0.22 [get_clocks core_clk]
set_input_delay 0 -clock core_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]
SDC

cat > "$build/repair.tcl" <<REPAIR
read_lef $lef/sg13g2_tech.lef
read_lef $lef/sg13g2_stdcell.lef
read_liberty $liberty
read_verilog $build/netlist.v
link_design $top
read_sdc $build/constraints.sdc
set_dont_use [get_lib_cells sg13g2_IOPad*]
source /opt/orfs/flow/platforms/ihp-sg13g2/setRC.tcl
set_max_fanout 16 [current_design]
repair_design
if {[info exists ::env(REPAIR_TIMING)]} {
    repair_timing -setup -setup_margin $::env(REPAIR_TIMING)
}
write_verilog $build/repaired.v
REPAIR
openroad -no_init -exit -threads 2 "$build/repair.tcl" > "$build/repair.log" 2>&1

cat > "$build/sta.tcl" <<STA
read_liberty $liberty
read_verilog $build/repaired.v
link_design $top
read_sdc $build/constraints.sdc
report_checks -path_delay max -format full -digits 3 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
STA
sta -no_init -exit "$build/sta.tcl" > "$build/sta.log" 2>&1
grep -A3 "Chip area" "$build/yosys.log" | head -3
grep "cells$" "$build/yosys.log" | tail -1
grep -i "inserted\|resized\|repair_timing\|buffers" "$build/repair.log" | head -8
grep "wns\|tns\|worst slack" "$build/sta.log"
echo "cells after repair: $(grep -c "^ *sg13g2_" "$build/repaired.v")"
