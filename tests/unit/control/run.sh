#!/bin/bash
# Unit benches of the control units: SPI registers and sequencer, for one to three lanes
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=$ROOT/build/control
BENCH=$ROOT/tests/unit/control
mkdir -p "$BUILD"
cd "$ROOT"

passed=0
failed=0

count() {
    local log=$1
    local name=$2
    local pass_lines
    local fail_lines
    pass_lines=$(grep -c '^PASS' "$log")
    fail_lines=$(grep -c '^FAIL' "$log")
    if [ "$pass_lines" -eq 0 ] && [ "$fail_lines" -eq 0 ]; then
        echo "FAIL $name: no result"
        failed=$((failed + 1))
        return
    fi
    grep -E '^ERROR' "$log" | head -n 10
    grep -E '^(PASS|FAIL|INFO)' "$log"
    passed=$((passed + pass_lines))
    failed=$((failed + fail_lines))
}

# lint
for lanes in 1 2 3; do
    for top in mwf_spi_regs mwf_sequencer; do
        log=$BUILD/lint_${top}_$lanes.log
        if verilator --lint-only -Wall -GLANES=$lanes --top-module $top \
            rtl/$top.v rtl/lib/mwf_sync.v >"$log" 2>&1; then
            echo "PASS lint $top LANES=$lanes"
            passed=$((passed + 1))
        else
            echo "FAIL lint $top LANES=$lanes (see $log)"
            failed=$((failed + 1))
        fi
    done
done

# parameter cases from the model
if python3 "$BENCH/param_cases.py" "$BUILD/param_cases.hex" >"$BUILD/param_cases.log" 2>&1; then
    case_count=$(cat "$BUILD/param_cases.log")
else
    echo "FAIL parameter cases from the model (see $BUILD/param_cases.log)"
    failed=$((failed + 1))
    case_count=0
fi

# SPI registers
for lanes in 1 2 3; do
    log=$BUILD/tb_spi_regs_$lanes.log
    if [ "$case_count" -gt 0 ] && iverilog -g2005 -o "$BUILD/tb_spi_regs_$lanes.vvp" \
        -P tb_spi_regs.LANES=$lanes -P tb_spi_regs.CASE_COUNT=$case_count \
        -P tb_spi_regs.CASE_FILE=\""$BUILD/param_cases.hex"\" \
        "$BENCH/tb_spi_regs.v" rtl/mwf_spi_regs.v rtl/lib/mwf_sync.v >"$log" 2>&1; then
        timeout 120 vvp -n "$BUILD/tb_spi_regs_$lanes.vvp" >>"$log" 2>&1
        count "$log" "tb_spi_regs LANES=$lanes"
    else
        echo "FAIL tb_spi_regs LANES=$lanes does not build (see $log)"
        failed=$((failed + 1))
    fi
done

# sequencer
for lanes in 1 2 3; do
    log=$BUILD/tb_sequencer_$lanes.log
    if iverilog -g2005 -o "$BUILD/tb_sequencer_$lanes.vvp" -P tb_sequencer.LANES=$lanes \
        "$BENCH/tb_sequencer.v" rtl/mwf_sequencer.v >"$log" 2>&1; then
        timeout 300 vvp -n "$BUILD/tb_sequencer_$lanes.vvp" >>"$log" 2>&1
        count "$log" "tb_sequencer LANES=$lanes"
    else
        echo "FAIL tb_sequencer LANES=$lanes does not build (see $log)"
        failed=$((failed + 1))
    fi
done

# elaboration of the core and the chip with the kit's models
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
KIT_MODELS="$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v $KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
    $KIT/sg13g2_io/verilog/sg13g2_io.v $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    $KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
missing=""
for file in $(cat rtl/files.f) rtl/mwf_lane_program.v; do
    [ -f "$file" ] || missing="$missing $file"
done
if [ -n "$missing" ]; then
    echo "FAIL elaboration: missing$missing"
    failed=$((failed + 1))
else
    for lanes in 1 2 3; do
        log=$BUILD/lint_mwf_core_$lanes.log
        verilator --lint-only -Wall -Wno-fatal -DFUNCTIONAL -GLANES=$lanes --top-module mwf_core \
            $KIT_MODELS $(grep -v mwf_chip.v rtl/files.f) >"$log" 2>&1
        own=$(grep -E '^%(Warning|Error)' "$log" | grep -cE 'rtl/(mwf_core|mwf_spi_regs|mwf_sequencer)\.v')
        errors=$(grep -cE '^%Error' "$log")
        if [ "$own" -eq 0 ] && [ "$errors" -eq 0 ]; then
            echo "PASS lint mwf_core LANES=$lanes"
            passed=$((passed + 1))
        else
            echo "FAIL lint mwf_core LANES=$lanes (see $log)"
            failed=$((failed + 1))
        fi
    done
    log=$BUILD/lint_mwf_chip.log
    # The kit's pad models declare pad as inout, which Verilator reports as
    # ASSIGNIN on the chip's input ports.
    verilator --lint-only -Wall -Wno-fatal -Wno-ASSIGNIN -DFUNCTIONAL --top-module mwf_chip \
        $KIT_MODELS $(cat rtl/files.f) >"$log" 2>&1
    if ! grep -qE '^%Error' "$log"; then
        echo "PASS verilator elaborates mwf_chip"
        passed=$((passed + 1))
    else
        echo "FAIL verilator elaborates mwf_chip (see $log)"
        failed=$((failed + 1))
    fi
    log=$BUILD/yosys_mwf_chip.log
    {
        for lib in sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
                   sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                   sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib; do
            echo "read_liberty -lib $KIT/$lib"
        done
        echo "read_verilog -sv $(tr '\n' ' ' < rtl/files.f)"
        echo "hierarchy -check -top mwf_chip"
    } >"$BUILD/elaborate.ys"
    if yosys -q -l "$log" "$BUILD/elaborate.ys" >/dev/null 2>&1; then
        echo "PASS yosys elaborates mwf_chip"
        passed=$((passed + 1))
    else
        echo "FAIL yosys elaborates mwf_chip (see $log)"
        failed=$((failed + 1))
    fi
fi

# chip smoke run
if [ -n "$missing" ]; then
    echo "FAIL smoke run: missing$missing"
    failed=$((failed + 1))
else
    log=$BUILD/tb_core_smoke.log
    if iverilog -g2005 -DFUNCTIONAL -o "$BUILD/tb_core_smoke.vvp" -s tb_core_smoke "$BENCH/tb_core_smoke.v" \
        $KIT_MODELS $(cat rtl/files.f) >"$log" 2>&1; then
        timeout 600 vvp -n "$BUILD/tb_core_smoke.vvp" >>"$log" 2>&1
        count "$log" "tb_core_smoke"
    else
        echo "FAIL tb_core_smoke does not build (see $log)"
        failed=$((failed + 1))
    fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
