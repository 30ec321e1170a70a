#!/bin/bash
# Four-state check of the control outputs after reset
set -o pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
OUT=${1:-build/four_state}
mkdir -p "$OUT"

# Build with the kit's clock gate model and the project's macro models
echo "four_state: compiling with Icarus"
if ! iverilog -g2012 -s four_state_tb -o "$OUT/four_state.vvp" tests/four_state_tb.v rtl/*.v \
        sim/fakeregfile_128x64.v sim/fakeregfile_64x64.v \
        "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$OUT/compile.log" 2>&1; then
    grep -v "sorry: ifnone" "$OUT/compile.log"
    echo "four_state: FAIL, the simulation does not build"
    exit 1
fi

# Run, and pass only on the testbench's own verdict with no error from a model
echo "four_state: simulating"
if ! timeout 120 vvp -n "$OUT/four_state.vvp" | tee "$OUT/four_state.log"; then
    echo "four_state: FAIL, the simulation did not finish"
    exit 1
fi
if ! grep -qx "FOUR-STATE PASS" "$OUT/four_state.log" || grep -q "ERROR" "$OUT/four_state.log"; then
    echo "four_state: FAIL"
    exit 1
fi
echo "four_state: PASS"
