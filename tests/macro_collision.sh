#!/bin/bash
# Collision check of the macro models
set -o pipefail
cd "$(dirname "$0")/.."
OUT=${1:-build/macro_collision}
mkdir -p "$OUT"

echo "macro_collision: compiling with Icarus"
if ! iverilog -g2012 -s macro_collision_tb -o "$OUT/macro_collision.vvp" tests/macro_collision_tb.v \
        sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v > "$OUT/compile.log" 2>&1; then
    cat "$OUT/compile.log"
    echo "macro_collision: FAIL, the simulation does not build"
    exit 1
fi

# Expect exactly one flag from each model, for the collision at address 21 after five idle cycles
echo "macro_collision: simulating"
if ! timeout 60 vvp -n "$OUT/macro_collision.vvp" > "$OUT/macro_collision.log" 2>&1; then
    cat "$OUT/macro_collision.log"
    echo "macro_collision: FAIL, the simulation did not finish"
    exit 1
fi
cat "$OUT/macro_collision.log"
flags=$(grep -c "read and write of address" "$OUT/macro_collision.log")
if [ "$flags" -ne 2 ] || [ "$(grep -c "read and write of address 21 " "$OUT/macro_collision.log")" -ne 2 ]; then
    echo "macro_collision: FAIL, $flags flags where one from each model for address 21 was expected"
    exit 1
fi
echo "macro_collision: PASS"
