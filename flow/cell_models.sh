#!/usr/bin/env bash
# Cell models for netlist simulation
set -euo pipefail
out=${1:?usage: flow/cell_models.sh OUT_DIR}
platform_dir=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# Find the kit's RVT models
shopt -s nullglob
models=("$platform_dir"/verilog/stdcell/asap7sc7p5t_*.v)
if [ ${#models[@]} -eq 0 ]; then
    echo "cell_models: FAIL, no asap7sc7p5t_*.v models in $platform_dir/verilog/stdcell"
    exit 1
fi

# Make models of each threshold flavour from the RVT models, which share
# their function. Flop and latch outputs get 100 ps of delay, because with
# zero-delay cells a flop behind a deeper clock branch would take its
# neighbour's new value.
mkdir -p "$out"
for tag in R L SL; do
    for model in "${models[@]}"; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$tag/g" \
            -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.1 (\2, int_fwire_\3);/' \
            "$model" > "$out/$(basename "$model" .v)_$tag.v"
    done
done
echo "cell_models: ${#models[@]} kit files in 3 flavours written to $out"
