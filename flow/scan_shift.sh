#!/usr/bin/env bash
# Scan shift simulation of one level
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
level=${1:?usage: flow/scan_shift.sh channel|top DATABASE [PARTITION_DATABASE]}
database=${2:?database}
partition_database=${3:-}
out=${OUT_DIR:-build/dft/scan_shift_$level}
start=$SECONDS

for file in "$database" $partition_database; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, missing $file"
        exit 1
    fi
done
mkdir -p "$out"

# Trace the partition's chains first when the top links it
netlists=("$out/netlist.v")
partition_chains=()
if [ "$level" = top ]; then
    if [ -z "$partition_database" ]; then
        echo "scan_shift: FAIL, the top needs the partition's database"
        exit 1
    fi
    echo "scan_shift: partition $partition_database"
    LEVEL=channel DATABASE="$partition_database" OUT_DIR="$out/partition" \
        openroad -no_init -exit flow/scan_shift.tcl > "$out/partition_trace.log" 2>&1 ||
        { grep 'scan_shift\|Error' "$out/partition_trace.log"; echo "scan_shift: FAIL in the partition's trace"; exit 1; }
    grep '^scan_shift: chain' "$out/partition_trace.log"
    netlists+=("$out/partition/netlist.v")
    partition_chains=(PARTITION_CHAINS="$out/partition/chains.txt")
fi

# Trace the chains of the level and write its netlist and harness
echo "scan_shift: $level $database"
env LEVEL="$level" DATABASE="$database" OUT_DIR="$out" "${partition_chains[@]}" \
    openroad -no_init -exit flow/scan_shift.tcl > "$out/trace.log" 2>&1 ||
    { grep 'scan_shift\|Error' "$out/trace.log"; echo "scan_shift: FAIL in the trace"; exit 1; }
grep '^scan_shift: chain' "$out/trace.log"
chains=$(wc -l < "$out/chains.txt")

# Cell models of each threshold flavour
flow/cell_models.sh "$out/models"

# Compile
echo "scan_shift: compiling $chains chains ($((SECONDS - start)) s)"
iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb -P scan_shift_tb.CHAINS="$chains" \
    tests/scan_shift_tb.v "$out/harness.v" "${netlists[@]}" "$out"/models/*.v sim/fakeregfile_*.v \
    > "$out/compile.log" 2>&1 ||
    { grep -v 'sorry: ifnone' "$out/compile.log" | head -20; echo "scan_shift: FAIL to compile"; exit 1; }

# Shift. The macro models report read and write collisions of the state
# that the chains hold, which are expected in shift and stay in the log.
echo "scan_shift: simulating ($((SECONDS - start)) s)"
status=0
vvp -n "$out/scan_shift.vvp" +chains="$out/chains.txt" 2>&1 | tee "$out/simulation.log" |
    grep --line-buffered '^scan_shift' || status=$?
echo "scan_shift: $(grep -c 'fakeregfile: read and write' "$out/simulation.log" || true) macro collision messages" \
    "in $out/simulation.log"
if [ $status -ne 0 ] || ! grep -q '^scan_shift: [0-9]* passed, 0 failed' "$out/simulation.log"; then
    echo "scan_shift: FAIL ($((SECONDS - start)) s)"
    exit 1
fi
echo "scan_shift: PASS ($((SECONDS - start)) s)"
