#!/usr/bin/env bash
# Writes the kit's cell models for every threshold flavour into DIR, with a list for poppy.
set -euo pipefail
models=$1
target=$2
mkdir -p "$target"

# The kit ships RVT models only. The other flavours differ in name alone.
: > "$target/cells.f"
for file in "$models"/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename "$file" .v)
    for flavour in R L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$target/${name}_$flavour.v"
        echo "-v $target/${name}_$flavour.v" >> "$target/cells.f"
    done
done
