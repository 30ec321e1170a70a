#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
jobs=4
source flow/steps.sh

# Stop early when an installed tool is missing, since nothing below can run without it
for tool in signoff openroad yosys verilator iverilog; do
    if ! command -v "$tool" >/dev/null; then
        echo "missing tool $tool"
        exit 1
    fi
done

# Reference model
step model python3 -m unittest discover -s model -p 'test_*.py' -t .

# Lock, design descriptions, bench, coverage and mutants at both levels
step signoff_channel signoff run signoff/rochelle_channel.toml --only lock,design,bench,coverage,mutants -j $jobs \
    --out build/ci/rochelle_channel
step signoff_top signoff run signoff/rochelle_im.toml --only lock,design,bench,coverage,mutants -j $jobs \
    --out build/ci/rochelle_im

# No control output unknown after reset, in four-state simulation
step four_state tests/four_state.sh build/ci/four_state

# The macro models flag a read and a write of one address once reset has held them idle
step macro_collision tests/macro_collision.sh build/ci/macro_collision

# Partition through global placement and scan stitching, then its own checks
step flow_channel make channel-scan_stitch
step placed_channel env LEVEL=channel LEGALIZED=0 DATABASE=build/rochelle_channel/scan_stitch.odb \
    SDC=constraints/rochelle_channel.sdc SIGNOFF_MODE=flow openroad -exit -no_init flow/check_placed.tcl
step floorplan_channel env LEVEL=channel DATABASE=build/rochelle_channel/scan_stitch.odb \
    openroad -exit -no_init flow/check_floorplan.tcl
step scan_shift_channel flow/scan_shift.sh channel build/rochelle_channel/scan_stitch.odb
step early_channel signoff run signoff/rochelle_channel.toml --early build/rochelle_channel/scan_stitch.odb \
    -j $jobs --out build/ci/rochelle_channel.early

# Top synthesis reads the abstract of the placed partition
step flow_top make top-synth PARTITION_VIEWS=early
step early_top signoff run signoff/rochelle_im.toml --early build/rochelle_im/synth.v -j $jobs \
    --out build/ci/rochelle_im.early

finish_steps
