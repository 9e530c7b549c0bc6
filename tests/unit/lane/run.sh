#!/bin/bash
# Lane and reciprocal unit tests: reciprocal, sums, and whole bins against the model
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/lane}
python=${PYTHON:-python3}
mkdir -p "$build"

passed=0
failed=0

# adds the counts of a line 'N passed, M failed' from a test's output
count() {
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
    if [ -z "$line" ]; then
        echo "FAIL $2: no result"
        failed=$((failed + 1))
        return
    fi
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

verilate() {
    local name=$1
    local top=$2
    shift 2
    if ! verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDSIGNAL \
            --Mdir "$build/${name}_obj" --top-module "$top" "$@" > "$build/${name}_build.log" 2>&1; then
        echo "FAIL $name: build failed, see $build/${name}_build.log"
        return 1
    fi
}

# generated microcode
program=$root/rtl/mwf_lane_program.v
if [ ! -f "$program" ]; then
    echo "FAIL microcode: $program is missing"
    failed=$((failed + 1))
    program=
fi

# reciprocal, every normalized mantissa
if verilate recip mwf_reciprocal "$root/rtl/mwf_reciprocal.v" "$here/recip_tb.cpp"; then
    "$build/recip_obj/Vmwf_reciprocal" > "$build/recip.log" 2>&1
    cat "$build/recip.log"
    count "$build/recip.log" reciprocal
else
    failed=$((failed + 1))
fi

# sums through scan, multiply-accumulate and normalizer
if verilate sum sum_bench "$here/sum_bench.v" "$root/rtl/mwf_lane_scan.v" "$root/rtl/mwf_lane_mac.v" "$root/rtl/mwf_lane_multiplier.v" \
        "$root/rtl/mwf_lane_normalize.v" "$here/sum_tb.cpp"; then
    $python "$here/sum_check.py" --bench "$build/sum_obj/Vsum_bench" --work "$build" --count 20000 > "$build/sum.log" 2>&1
    tail -12 "$build/sum.log"
    count "$build/sum.log" sums
else
    failed=$((failed + 1))
fi

# whole bins against the model
lane_sources=$(ls "$root"/rtl/mwf_lane_*.v | grep -v mwf_lane_program.v)
if [ -n "$program" ] && verilate lane lane_bench "$here/lane_bench.v" "$root/rtl/mwf_cmac_lane.v" $lane_sources \
        "$root/rtl/mwf_reciprocal.v" "$program" "$here/lane_tb.cpp"; then
    for seed in 1 2 3 4; do
        gaps=
        if [ $seed -ge 3 ]; then
            gaps=--gaps
        fi
        $python "$here/lane_check.py" --bench "$build/lane_obj/Vlane_bench" --work "$build" --seed $seed \
            --frames 6 $gaps > "$build/lane_$seed.log" 2>&1
        grep -v "passed, .* failed$" "$build/lane_$seed.log" | tail -12
        count "$build/lane_$seed.log" "lane seed $seed"
    done
else
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
