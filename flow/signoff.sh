#!/usr/bin/env bash
# Full rebuild and sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
out=${SIGNOFF_DIR:-build/signoff}
jobs=${SIGNOFF_JOBS:-8}
passed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS in $((SECONDS - start)) s"
    else
        failures+=("$name")
        echo "=== $name: FAIL in $((SECONDS - start)) s"
    fi
}

# Build both levels to their final layout and views, since nothing below can run without them
for target in channel-views top-finish; do
    echo "=== build $target"
    if ! make "$target"; then
        echo "=== build $target: FAIL, sign-off not run"
        exit 1
    fi
done

# Sign-off of the partition first, since the top's check of its levels reads that run
step signoff_channel signoff run signoff/rochelle_channel.toml --record -j "$jobs" --out "$out/rochelle_channel"
step signoff_top signoff run signoff/rochelle_im.toml --record -j "$jobs" --out "$out/rochelle_im"

# The project's own checks on the final databases
step scan_shift_channel make channel-scan_shift
step scan_shift_top make top-scan_shift
step four_state tests/four_state.sh build/dft/four_state
step flat_timing make -k -j 3 flat_timing
step targets_channel make channel-targets
step targets_top make top-targets
step ir_drop make ir_drop

echo "$passed passed, ${#failures[@]} failed: ${failures[*]:-none}"
[ ${#failures[@]} -eq 0 ]
