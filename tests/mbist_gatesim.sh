#!/usr/bin/env bash
# MBIST on the routed netlists
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
top_netlist=${1:-build/rochelle_im/final.v}
partition_netlist=${2:-build/rochelle_channel/final.v}
out=${OUT_DIR:-build/dft/mbist_gatesim}
jobs=${MBIST_GATESIM_JOBS:-1}
run_seconds=${MBIST_GATESIM_TIMEOUT:-5400}
start=$SECONDS

for file in "$top_netlist" "$partition_netlist"; do
    if [ ! -f "$file" ]; then
        echo "mbist_gatesim: FAIL, missing $file"
        exit 1
    fi
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# Cell models of each threshold flavour
if ! flow/cell_models.sh "$out/models"; then
    echo "mbist_gatesim: FAIL, no cell models"
    exit 1
fi

# Compile the testbench with the routed top, whose four partition instances
# take the routed partition's netlist
echo "mbist_gatesim: compiling $top_netlist with $partition_netlist"
compile_start=$SECONDS
if ! iverilog -g2012 -s rochelle_im_tb -o "$out/mbist_gatesim.vvp" tb/rochelle_im_tb.sv \
        "$top_netlist" "$partition_netlist" "$out"/models/*.v sim/fakeregfile_*.v > "$out/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -20
    echo "mbist_gatesim: FAIL to compile"
    exit 1
fi
echo "mbist_gatesim: compiled in $((SECONDS - compile_start)) s"

# The planted fault holds bit 17 of word 21 of sample buffer macro 5 in
# channel 2 at one, so fail bit 13 x 2 + 5 = 31 alone must rise
fault_channel=2
fault_macro=5
fault_bit=$((13 * fault_channel + fault_macro))
fault_plusargs="+fault_macro=u_channel$fault_channel.,u_sample_buffer.u_collar$fault_macro."
fault_plusargs+=" +fault_kind=stuck1 +fault_bit=17 +fault_addr=21"

# Runs: name and plusargs. The planted run has no traffic, and the bench
# checks there that exactly the planted bit rises.
runs=(mbist mbist_stall planted)
declare -A plusargs=(
    [mbist]="+test=mbist"
    [mbist_stall]="+test=mbist_stall"
    [planted]="+test=mbist_fault +expect_fail=$fault_bit $fault_plusargs"
)

# Simulate one run and keep its exit status and time
simulate() {
    local name=$1 run_start=$SECONDS status=0
    timeout "$run_seconds" vvp -n "$out/mbist_gatesim.vvp" ${plusargs[$name]} > "$out/$name.log" 2>&1 || status=$?
    echo "$status $((SECONDS - run_start))" > "$out/$name.status"
    echo "mbist_gatesim: $name finished with status $status after $((SECONDS - run_start)) s"
}

# Start the runs, at most jobs at a time
for name in "${runs[@]}"; do
    echo "mbist_gatesim: starting $name (${plusargs[$name]})"
    simulate "$name" &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
done
wait

# Print the fail bits of each partition by macro, macro 0 first
report_fail_bits() {
    local mask=$1 channel bits macro text
    for channel in 0 1 2 3; do
        bits=$(((mask >> (13 * channel)) & 0x1fff))
        text=""
        for macro in 0 1 2 3 4 5 6 7; do
            text+=$(((bits >> macro) & 1))
        done
        text+="  history "
        for macro in 8 9 10 11; do
            text+=$(((bits >> macro) & 1))
        done
        text+="  marks $(((bits >> 12) & 1))"
        echo "mbist_gatesim:   channel $channel  sample buffer $text"
    done
}

# Judge one run: mbist_done within the specification's 10,000 cycles, every
# fail bit clear and the bench's own checks passed. A run can hold several
# tests, and the longest and the fail bits of all count. Return 2 when only
# the fail bits are wrong.
limit=10000
judge() {
    local name=$1 log=$out/$1.log status=none seconds=0 done_lines cycles=0 mask=0 verdict=0
    local test_cycles test_mask
    if [ -f "$out/$name.status" ]; then
        read -r status seconds < "$out/$name.status"
    fi
    echo "mbist_gatesim: $name, ${plusargs[$name]}, $seconds s"
    done_lines=$(grep -c 'mbist_done after [0-9]* cycles, mbist_fail [0-9a-f]*$' "$log" 2>/dev/null)
    if [ "$status" != 0 ]; then
        echo "mbist_gatesim:   simulation ended with status $status (124 is the time-out)"
        verdict=1
    fi
    if [ "${done_lines:-0}" -lt 1 ]; then
        echo "mbist_gatesim:   no MBIST result in the log"
        return 1
    fi
    while read -r test_cycles test_mask; do
        echo "mbist_gatesim:   mbist_done after $test_cycles cycles (limit $limit), mbist_fail $test_mask"
        if [ "$test_cycles" -gt "$cycles" ]; then
            cycles=$test_cycles
        fi
        mask=$((mask | 16#$test_mask))
    done < <(sed -n 's/.*mbist_done after \([0-9]*\) cycles, mbist_fail \([0-9a-f]*\)$/\1 \2/p' "$log")
    report_fail_bits "$mask"
    if [ "$cycles" -gt "$limit" ]; then
        echo "mbist_gatesim:   mbist_done not within $limit cycles"
        verdict=1
    fi
    grep 'FIGURE\|^summary' "$log" | sed 's/^/mbist_gatesim:   /'
    if ! grep -qx 'BENCH PASS' "$log" || grep -q 'BENCH FAIL\|ERROR' "$log"; then
        grep -m 5 'BENCH FAIL\|ERROR' "$log" | sed 's/^/mbist_gatesim:   /'
        echo "mbist_gatesim:   the bench's own checks failed"
        verdict=1
    fi
    if [ "$verdict" -eq 0 ] && [ "$mask" -ne 0 ]; then
        echo "mbist_gatesim:   fail bits set"
        verdict=2
    fi
    return $verdict
}

# The clean runs must pass
failed=0
for name in mbist mbist_stall; do
    if judge "$name"; then
        echo "mbist_gatesim: $name PASS"
    else
        echo "mbist_gatesim: $name FAIL"
        failed=1
    fi
done

# The planted run must fail on its fail bits alone, with exactly the planted
# bit set, planted in exactly one macro
judge planted
verdict=$?
mask=$(sed -n 's/.*mbist_done after [0-9]* cycles, mbist_fail \([0-9a-f]*\)$/\1/p' "$out/planted.log" 2>/dev/null)
planted=$(grep -c "fakeregfile: fault stuck1 bit 17 planted in .*u_channel$fault_channel\..*u_sample_buffer\.u_collar$fault_macro\." \
    "$out/planted.log" 2>/dev/null)
if [ "$verdict" -eq 2 ] && [ "${planted:-0}" = 1 ] && [ $((16#${mask:-0})) -eq $((1 << fault_bit)) ]; then
    echo "mbist_gatesim: planted FAIL as expected, exactly fail bit $fault_bit (channel $fault_channel, sample buffer macro $fault_macro)"
else
    echo "mbist_gatesim: planted run does not show exactly fail bit $fault_bit" \
        "(judgement $verdict, ${planted:-no} macros with the fault, mbist_fail ${mask:-none})"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "mbist_gatesim: FAIL ($((SECONDS - start)) s)"
    exit 1
fi
echo "mbist_gatesim: PASS ($((SECONDS - start)) s)"
