#!/bin/sh
# Periphery unit benches on Icarus Verilog with the kit's SRAM and cell models
cd "$(dirname "$0")/../../.." || exit 1
build=build/periphery
mkdir -p "$build"

kit="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref"
sram="$kit/sg13g2_sram/verilog"
cells="$kit/sg13g2_stdcell/verilog"
macros="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
library="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"

passed=0
failed=0

run_bench() {
    name=$1
    shift
    log="$build/$name.log"
    if ! iverilog -g2005 -gno-specify -DFUNCTIONAL -o "$build/$name.vvp" "tests/unit/periphery/$name.v" "$@" >"$log" 2>&1; then
        echo "FAIL $name: compile (see $log)"
        failed=$((failed + 1))
        return
    fi
    if ! timeout 300 vvp -n "$build/$name.vvp" >>"$log" 2>&1; then
        echo "FAIL $name: simulation did not finish (see $log)"
        failed=$((failed + 1))
        return
    fi
    if grep -q "^PASS $name" "$log" && ! grep -q "^FAIL" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        grep "^FAIL" "$log" | head -5
        echo "FAIL $name (see $log)"
        failed=$((failed + 1))
    fi
}

for file in $macros $library; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing kit model $file"
        failed=$((failed + 1))
    fi
done
for tool in iverilog vvp timeout; do
    if ! command -v $tool >/dev/null 2>&1; then
        echo "FAIL missing tool $tool"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -eq 0 ]; then
    run_bench tb_lib rtl/lib/mwf_sync.v rtl/lib/mwf_reset_sync.v rtl/lib/mwf_clock_gate.v $library
    run_bench tb_sram rtl/lib/mwf_sram.v $macros
    run_bench tb_bank_port rtl/mwf_bank_port.v rtl/lib/mwf_sram.v $macros
    run_bench tb_mbist rtl/mwf_mbist.v rtl/mwf_bank_port.v rtl/mwf_link_rx.v rtl/mwf_link_tx.v \
        rtl/lib/mwf_sram.v rtl/lib/mwf_sync.v $macros $library
    run_bench tb_mixer rtl/mwf_mixer.v
    run_bench tb_link_rx rtl/mwf_link_rx.v rtl/lib/mwf_sram.v rtl/lib/mwf_sync.v $macros
    run_bench tb_link_tx rtl/mwf_link_tx.v rtl/mwf_clock_reset.v rtl/lib/mwf_sram.v rtl/lib/mwf_sync.v \
        rtl/lib/mwf_reset_sync.v rtl/lib/mwf_clock_mux.v rtl/lib/mwf_clock_buffer.v $macros $library
    run_bench tb_result_path rtl/mwf_mixer.v rtl/mwf_link_tx.v rtl/mwf_clock_reset.v rtl/lib/mwf_sram.v \
        rtl/lib/mwf_sync.v rtl/lib/mwf_reset_sync.v rtl/lib/mwf_clock_mux.v rtl/lib/mwf_clock_buffer.v \
        $macros $library
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
