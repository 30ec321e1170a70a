#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
out=${SIGNOFF_DIR:-build/signoff}
jobs=${SIGNOFF_JOBS:-8}
source flow/steps.sh

# Sign a level off, and count the step as passed only on SIGNOFF PASS, since
# the command also ends with status 0 on an open item
sign_off() {
    mkdir -p "$out"
    signoff run "signoff/$1.toml" --record -j "$jobs" --out "$out/$1" | tee "$out/$1.log" || return 1
    grep -q "^SIGNOFF PASS" "$out/$1.log"
}

# The partition: build it to its final layout and views, and sign it off,
# since the top's check of its levels reads that run
echo "=== build channel-views"
if ! make channel-views; then
    echo "=== build channel-views: FAIL, sign-off not run"
    exit 1
fi
step signoff_channel sign_off rochelle_channel

# The top on the partition's views, then its sign-off
step build_top make top-finish
if [[ " ${failures[*]} " != *" build_top "* ]]; then
    step signoff_top sign_off rochelle_im
else
    failures+=("signoff_top")
    echo "=== signoff_top: FAIL, not run, since the top's build failed"
fi

# The project's own checks on the final databases
step scan_shift_channel make channel-scan_shift
step scan_shift_top make top-scan_shift
step four_state tests/four_state.sh build/dft/four_state
step four_state_channel make channel-four_state
step four_state_top make top-four_state
step mbist_gatesim env MBIST_GATESIM_JOBS=3 make mbist_gatesim
step flat_timing make -k -j 3 flat_timing
step targets_channel make channel-targets
step macro_paths make -k macro_paths
step targets_top make top-targets
step ir_drop make ir_drop
step power_budget make power_budget

# Hand-off views from the final databases
step handoff make handoff

finish_steps
