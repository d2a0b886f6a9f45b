#!/bin/bash
# ------------------------------------------------------------------
# prepare.sh    Original and mutated modules for one mutant proof
# ------------------------------------------------------------------

# prepare.sh PATCH SOURCES FOLDER: PATCH is applied to a copy of the
# patched ECO sources in SOURCES, and FOLDER gets both designs and the
# miter, with the mutated modules renamed so that both sit in one design.

set -euo pipefail

patch_file=$(realpath "$1")
sources=$2
folder=$3
here=$(dirname "$(realpath "$0")")

[[ -f $patch_file ]] || { echo "mutant proof: no patch $1"; exit 1; }
rm -rf "$folder"
mkdir -p "$folder/mutant/rtl"

# Original modules
for file in pimc_pkg.sv pimc_clock_gate.sv pimc_sat_counters.sv pimc_cfg_parser.sv pimc_cfg_registers.sv; do
    cp "$sources/rtl/$file" "$folder/"
done
cp "$here/pimc_cfg_core.sv" "$here/pimc_cfg_miter.sv" "$here/ICGx1_ASAP7_75t_R.sv" "$here/proof.sby" "$folder/"

# Mutated copies
cp "$sources/rtl/pimc_cfg_parser.sv" "$sources/rtl/pimc_cfg_registers.sv" "$folder/mutant/rtl/"
patch -d "$folder/mutant" -p1 --fuzz=0 --no-backup-if-mismatch -s < "$patch_file" \
    || { echo "mutant proof: $1 does not apply"; exit 1; }
changed=$(cd "$folder" && diff mutant/rtl/pimc_cfg_parser.sv pimc_cfg_parser.sv; diff mutant/rtl/pimc_cfg_registers.sv pimc_cfg_registers.sv) || true
[[ $(grep -c '^<' <<< "$changed") == 1 ]] || { echo "mutant proof: $1 must change exactly one line"; exit 1; }
cp "$here/pimc_cfg_core.sv" "$folder/mutant/rtl/"
for module in pimc_cfg_parser pimc_cfg_registers pimc_cfg_core; do
    sed -E 's/\b(pimc_cfg_parser|pimc_cfg_registers|pimc_cfg_core)\b/\1_mutant/g' "$folder/mutant/rtl/$module.sv" \
        > "$folder/${module}_mutant.sv"
done
rm -rf "$folder/mutant"
