#!/usr/bin/env bash
# Hand-off views of both levels
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/handoff
logs=$out/logs
channel=rochelle_channel
top=rochelle_im
corners=(slow typical fast)
modes=(func mbist shift)
source flow/steps.sh

# Clear the last hand-off, which must never outlive a failed check below
rm -rf "$out"

# Check the inputs, since a missing one would need a flow stage
missing=()
for file in build/$channel/{final.odb,final.v,final.gds,final.spef,${channel}_routed.lef,views.stamp} \
        build/$channel/${channel}_{slow,typical,fast}.lib build/$top/{final.odb,final.v,final.gds,final.spef}; do
    [ -s "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
    echo "handoff: FAIL, missing or empty: ${missing[*]}"
    echo "handoff: make channel-views and make top-finish write them, make handoff builds nothing"
    exit 1
fi

# Check that the partition's views were written from its final database
stamped=$(awk -v file=build/$channel/final.odb '$2 == file {print $1}' build/$channel/views.stamp)
actual=$(sha256sum < build/$channel/final.odb | cut -d ' ' -f 1)
if [ "$stamped" != "$actual" ]; then
    echo "handoff: FAIL, build/$channel/views.stamp names another final.odb, so run make channel-views first"
    exit 1
fi

mkdir -p "$out/$channel" "$out/$top" "$logs"

# Copy what the flow wrote. The kit has one extraction rule set, which the
# sign-off uses at every corner, so each corner's SPEF is the same file.
copy_level() {
    local design=$1
    cp build/$design/final.gds $out/$design/$design.gds &&
        cp build/$design/final.v $out/$design/$design.v &&
        cp build/$design/final.spef $out/$design/${design}_slow.spef &&
        ln -f $out/$design/${design}_slow.spef $out/$design/${design}_typical.spef &&
        ln -f $out/$design/${design}_slow.spef $out/$design/${design}_fast.spef
}
copy_channel_views() {
    cp build/$channel/${channel}_routed.lef $out/$channel/$channel.lef &&
        for corner in "${corners[@]}"; do
            cp build/$channel/${channel}_$corner.lib $out/$channel/ || return 1
        done
}
step copy_channel copy_level $channel
step copy_channel_views copy_channel_views
step copy_top copy_level $top

# Run one OpenROAD or OpenSTA session into its log and show its summary
session() {
    local log=$logs/$1.log pattern=$2
    shift 2
    env "$@" > "$log" 2>&1
    local status=$?
    grep -E "$pattern" "$log"
    if [ $status -ne 0 ]; then
        grep -E '^(Error|\[ERROR)' "$log" | head -5
        echo "handoff: $log ends with status $status"
    fi
    return $status
}

# Write the top's abstract and timing views, one corner a session
for corner in "${corners[@]}"; do
    step views_top_$corner session views_top_$corner '^view |^runtime_s' VIEW_CORNER=$corner OUT_DIR=$out/$top \
        SDC=constraints/$top.sdc SIGNOFF_MODE=flow openroad -no_init -exit flow/handoff_views.tcl
done

# Write each mode's constraints, then read them back from the hand-off
# folder alone, where they must give the writer's slack without a warning
read_back() {
    local level=$1 design=$2 mode=$3
    session readback_${design}_$mode '^handoff_readback' LEVEL=$level HANDOFF_MODE=$mode HANDOFF_DIR=$out \
        sta -no_init -no_splash -exit flow/handoff_readback.tcl || return 1
    if grep -E "^(Warning|Error).*${design}_$mode\.sdc" $logs/readback_${design}_$mode.log; then
        echo "handoff: FAIL, $out/$design/${design}_$mode.sdc gives warnings when read back"
        return 1
    fi
    local written read
    written=$(sed -n 's/^handoff_sdc: .* \(setup .*\)$/\1/p' $logs/sdc_${design}_$mode.log)
    read=$(sed -n 's/^handoff_readback: .* \(setup .*\)$/\1/p' $logs/readback_${design}_$mode.log)
    if [ -z "$written" ] || [ "$written" != "$read" ]; then
        echo "handoff: FAIL, ${design}_$mode.sdc gives '$read' when read back, written at '$written'"
        return 1
    fi
}
declare -A designs=([channel]=$channel [top]=$top)
for level in channel top; do
    design=${designs[$level]}
    for mode in "${modes[@]}"; do
        step sdc_${design}_$mode session sdc_${design}_$mode '^handoff_sdc' LEVEL=$level SIGNOFF_MODE=$mode \
            OUT_DIR=$out/$design openroad -no_init -exit flow/handoff_sdc.tcl
        step readback_${design}_$mode read_back $level $design $mode
    done
done

# List every file of the hand-off with its size
list_files() {
    local design file
    for design in $channel $top; do
        for file in $design.gds $design.lef $design.v ${design}_{slow,typical,fast}.lib \
                ${design}_{slow,typical,fast}.spef ${design}_{func,mbist,shift}.sdc; do
            if [ -s $out/$design/$file ]; then
                printf '%-48s %12d bytes\n' $design/$file $(stat -c %s $out/$design/$file)
            else
                printf '%-48s missing or empty\n' $design/$file
            fi
        done
    done | tee $out/files.txt
    ! grep -q 'missing or empty' $out/files.txt
}
step files list_files

finish_steps
