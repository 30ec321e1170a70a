#!/bin/bash
# Four-state check of the control outputs after reset
set -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${1:-build/four_state}
LEVEL=${2:-rtl}
mkdir -p "$OUT"

# Bench and sources of each level: the top's RTL with the kit's clock gate
# model, the routed partition alone, or the routed top with the routed
# partition linked into its four instances. In the netlists scan_out shows
# the last flip-flop of each chain, a datapath register that reset leaves
# unknown, so it is counted there and not judged.
case "$LEVEL" in
rtl)
    bench=four_state_tb
    sources=(rtl/*.v "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    seconds=120
    ;;
channel)
    bench=four_state_channel_tb
    sources=("${3:-build/rochelle_channel/final.v}")
    seconds=1200
    ;;
top)
    bench=four_state_tb
    sources=("${3:-build/rochelle_im/final.v}" "${4:-build/rochelle_channel/final.v}")
    seconds=1200
    ;;
*)
    echo "usage: tests/four_state.sh [OUT_DIR] [rtl | channel [NETLIST] | top [NETLIST PARTITION_NETLIST]]"
    echo "four_state: FAIL, unknown level $LEVEL"
    exit 1
    ;;
esac
parameters=()

# Netlists need their files and the cell models of each threshold flavour
if [ "$LEVEL" != rtl ]; then
    for file in "${sources[@]}"; do
        if [ ! -f "$file" ]; then
            echo "four_state: FAIL, missing $file"
            exit 1
        fi
    done
    echo "four_state: $LEVEL netlist ${sources[*]}"
    if ! flow/cell_models.sh "$OUT/models"; then
        echo "four_state: FAIL, no cell models"
        exit 1
    fi
    sources+=("$OUT"/models/*.v)
    parameters=(-P "$bench.JUDGE_SCAN_OUT=0")
fi

# Build with the project's macro models
echo "four_state: compiling with Icarus"
if ! iverilog -g2012 -s "$bench" "${parameters[@]}" -o "$OUT/four_state.vvp" "tests/$bench.v" "${sources[@]}" \
        sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v > "$OUT/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$OUT/compile.log" | head -20
    echo "four_state: FAIL, the simulation does not build"
    exit 1
fi

# Run, and pass only on the testbench's own verdict with no error from a model
echo "four_state: simulating"
if ! timeout "$seconds" vvp -n "$OUT/four_state.vvp" | tee "$OUT/four_state.log"; then
    echo "four_state: FAIL, the simulation did not finish"
    exit 1
fi
if ! grep -qx "FOUR-STATE PASS" "$OUT/four_state.log" || grep -q "ERROR" "$OUT/four_state.log"; then
    echo "four_state: FAIL"
    exit 1
fi
echo "four_state: PASS"
