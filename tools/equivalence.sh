#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail
top=$1 folder=$2 netlist=$3 stages=$4 parameters=$5 clocks=$6 removed=$7 flavours=$8
shift 8

# Inputs one folder below the real working folder
# The checker refuses paths through symbolic links, and inputs that lie in its own working folder.
mkdir -p "$folder/inputs"
work=$(realpath "$folder")
libraries=$(tclsh <<< "source flow/lib/kit.tcl; puts [liberty_files SS {$flavours}]")
rm -rf "$work/inputs/stages"
cp -r "$stages" "$work/inputs/stages"
cp "$netlist" "$work/inputs/netlist.v"

# Reference from the RTL, without the ports that scan rewires
echo "equivalence: reference of $top"
reference_options=()
for library in $libraries; do reference_options+=(--lib "$library"); done
for parameter in $parameters; do reference_options+=(-G "$parameter"); done
for port in $removed; do reference_options+=(--remove-port "$port"); done
gatesyn ref --threads "${THREADS:-4}" --top "$top" "${reference_options[@]}" -o "$work/inputs/reference.v" "$@" > "$work/reference.log" 2>&1 \
    || { tail -20 "$work/reference.log"; exit 1; }

# Job
{
    echo "input_paths:"
    echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
    echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(echo $libraries | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [$(echo $clocks | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "constants: {scan_en: 0}"
    [ "$(echo $clocks | wc -w)" -gt 1 ] && echo "control_rule: off"
    echo "hints: ['inputs/stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'equivalence.log'"
} > "$work/job.yaml"

# Proof
echo "equivalence: $netlist against the RTL"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL, not equivalent" ;;
    2) echo "equivalence: FAIL, no answer" ;;
    *) echo "equivalence: FAIL, exit $status" ;;
esac
exit $status
