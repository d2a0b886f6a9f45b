#!/bin/bash
# ------------------------------------------------------------------
# eqcheck.sh    Equivalence of a netlist to the RTL
# ------------------------------------------------------------------

# eqcheck.sh NETLIST FOLDER [HINTS], with the settings of tools/eqcheck.mk

set -euo pipefail

netlist=$1
folder=$2
hints=${3:-}
top=$DESIGN_TOP
libraries=${EQ_LIBS:-$LIB_SLOW $MACRO_LIBS}

[[ -f $netlist ]] || { echo "eqcheck: no netlist $netlist"; exit 1; }

# The checker refuses paths through links and inputs in its working
# folder, so it runs in the real folder with its inputs one level down.
folder=$(realpath -m "$folder")
rm -rf "$folder"
mkdir -p "$folder/in"

# ------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------

sources=()
while read -r line; do
    line=${line%%//*}
    line=${line%%#*}
    line=$(echo $line)
    [[ -z $line ]] && continue
    [[ $line == +* ]] && { echo "eqcheck: $RTL_FILELIST: '$line' is not supported"; exit 1; }
    [[ -f $line ]] || line=$(dirname "$RTL_FILELIST")/$line
    sources+=("$line")
done < "$RTL_FILELIST"

liberty=()
libs=()
for lib in $libraries; do
    liberty+=("$(realpath "$lib")")
    libs+=(--lib "${liberty[-1]}")
done

removed=()
for port in ${EQ_REMOVE_PORTS:-}; do
    removed+=(--remove-port "$port")
done

# EQ_GOLDEN names a netlist that stands as the reference in place of the
# RTL, such as an ECO's synthesis, itself proved against the RTL.
golden_paths="['in/ref.v', 'in/ref.v.boxes']"
if [[ -n ${EQ_GOLDEN:-} ]]; then
    [[ -f $EQ_GOLDEN ]] || { echo "eqcheck: no reference netlist $EQ_GOLDEN"; exit 1; }
    if [[ -n ${EQ_REMOVE_PORTS:-} ]]; then
        python3 scripts/strip_ports.py "$EQ_GOLDEN" "$folder/in/ref.v" --top "$top" --ports $EQ_REMOVE_PORTS
    else
        cp "$EQ_GOLDEN" "$folder/in/ref.v"
    fi
    golden_paths="in/ref.v"
else
    gatesyn ref --top "$top" "${libs[@]}" "${removed[@]}" -o "$folder/in/ref.v" \
        --findings "$folder/in/ref.findings" "${sources[@]}" > "$folder/ref.log" 2>&1 \
        || { tail -20 "$folder/ref.log"; echo "eqcheck: no reference"; exit 1; }
fi

# ------------------------------------------------------------------
# Netlist and hints
# ------------------------------------------------------------------

if [[ -n ${EQ_REMOVE_PORTS:-} ]]; then
    python3 scripts/strip_ports.py "$netlist" "$folder/in/net.v" --top "$top" --ports $EQ_REMOVE_PORTS
else
    cp "$netlist" "$folder/in/net.v"
fi

hint_line=""
if [[ -n $hints ]]; then
    [[ -d $hints ]] || { echo "eqcheck: no hints folder $hints"; exit 1; }
    cp -r "$hints" "$folder/in/hints"
    hint_line="hints: ['in/hints']"
fi

# ------------------------------------------------------------------
# Job
# ------------------------------------------------------------------

candidate_paths="['in/net.v', 'in/ref.v.boxes']"
[[ -n ${EQ_GOLDEN:-} ]] && candidate_paths="in/net.v"

quote_list() { local out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "[$out]"; }
constants=""
for pair in ${EQ_CONSTANTS:-}; do
    constants+="${constants:+, }${pair%%=*}: ${pair#*=}"
done

# Registers are free (mode replace), because a paired job found no partner
# for most registers of the reference. With two clocks the pulse rule is
# off, so glitches and crossings are left to sign-off.
cat > "$folder/job.yaml" <<JOB
input_paths:
  - $golden_paths
  - $candidate_paths
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote_list "${liberty[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote_list $EQ_CLOCKS)
constants: {$constants}
control_rule: off
$hint_line
threads: ${EQ_THREADS:-8}
budget_wall_s: ${EQ_BUDGET_S:-3600}
report_json: report.json
log_file: eqcheck.log
JOB

# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

start=$SECONDS
status=0
(cd "$folder" && eqcheck --config job.yaml) > "$folder/eqcheck.out" 2>&1 || status=$?
grep -h "Verdict" "$folder/eqcheck.out" | sed 's/^.*\] //' || tail -5 "$folder/eqcheck.out"
echo "eqcheck: $netlist, exit $status after $((SECONDS - start)) s, see $folder"
exit $status
