#!/bin/bash
# ------------------------------------------------------------------
# eqcheck_reset.sh    Netlist against RTL from a reset
# ------------------------------------------------------------------

# eqcheck_reset.sh NETLIST FOLDER SOURCES..., with EQ_TOP (the RTL's
# top), EQ_NETLIST_TOP, EQ_CLOCKS, EQ_RESET (NAME=VALUE), EQ_RESET_CYCLES
# and EQ_CONSTANTS. Registers are free and both designs start from the
# reset, so that a change seen only from unreachable states passes.

set -euo pipefail

netlist=$1
folder=$2
shift 2
libraries=${EQ_LIBS:-$LIB_SLOW $MACRO_LIBS}

[[ -f $netlist ]] || { echo "eqcheck: no netlist $netlist"; exit 1; }
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"

liberty=()
libs=()
for lib in $libraries; do
    liberty+=("$(realpath "$lib")")
    libs+=(--lib "${liberty[-1]}")
done

gatesyn ref --top "$EQ_TOP" "${libs[@]}" -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" "$@" \
    > "$folder/ref.log" 2>&1 || { tail -20 "$folder/ref.log"; echo "eqcheck: no reference"; exit 1; }
cp "$netlist" "$folder/in/net.v"

quote_list() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constants=""
for pair in ${EQ_CONSTANTS:-}; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_NETLIST_TOP'
liberty_files: $(quote_list "${liberty[@]}")
mode: reset
reset: {${EQ_RESET%%=*}: ${EQ_RESET#*=}}
reset_cycles: ${EQ_RESET_CYCLES:-2}
golden_x: free
coarse_cells: true
clock: $(quote_list $EQ_CLOCKS)
constants: {$constants}
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_BUDGET_S:-600}
report_json: report.json
trace_vcd: difference.vcd
log_file: eqcheck.log
JOB

status=0
(cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.out" 2>&1 || status=$?
grep -h "Verdict" "$folder/eqcheck.out" | sed 's/^.*\] //' || tail -5 "$folder/eqcheck.out"
echo "eqcheck: $netlist, exit $status, see $folder"
exit $status
