#!/bin/bash
# Proves a netlist equal to its RTL: equiv.sh LEVEL NETLIST FOLDER
set -euo pipefail

level=$1
netlist=$2
# The checker refuses paths through links and inputs in its own folder.
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

# The RTL, defines, libraries, synthesis stages, clocks, reset and claim
# come from the Makefile's EQUIV_ variables. Macros are compared at their pins.
blackbox=()
for module in ${EQUIV_BLACKBOX:-}; do
    blackbox+=(--blackbox "$module")
done
removed=()
for port in ${EQUIV_REMOVE_PORTS:-}; do
    removed+=(--remove-port "$port")
done
defines=()
for define in ${EQUIV_DEFINES:-}; do
    defines+=(-D "$define")
done
lib=()
for file in $EQUIV_LIBERTY ${EQUIV_MACRO_LIBERTY:-}; do
    lib+=(--lib "$file")
done

gatesyn ref --top "$level" "${lib[@]}" "${blackbox[@]}" "${removed[@]}" "${defines[@]}" \
    -o "$work/in/ref.v" --findings "$work/in/findings.txt" $EQUIV_RTL > "$work/ref.log" 2>&1

# The scan outputs, which the stitching drives and the RTL ties low, leave
# the netlist's ports too and stay inside as wires.
python3 - "$netlist" "$work/in/net.v" ${EQUIV_REMOVE_PORTS:-} <<'EDIT'
import re, sys
source, target, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text = re.sub(r"^(\s*)output(\s*\[\d+:\d+\])?\s*%s;" % re.escape(port), r"\1wire\2 %s;" % port, text, count=1, flags=re.M)
open(target, "w").write(text)
EDIT
cp -r "$(realpath "$EQUIV_STAGES")" "$work/in/stages"

clocks=$(printf "'%s', " $EQUIV_CLOCKS)
libraries=$(printf "'%s', " $EQUIV_LIBERTY ${EQUIV_MACRO_LIBERTY:-})
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${libraries%, }]
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIV_BUDGET_S:-900}
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'equiv.log'
JOB

# Register by register, as the sign-off comparison pairs them, or from
# reset with registers free. A set flop may stand as the complement of a
# clear flop, which the paired claim allows only with plain controls.
if [ "${EQUIV_REGISTERS:-free}" = paired ]; then
    printf 'registers: paired\npolarity: either\ncontrols: plain\n' >> "$work/job.yaml"
else
    echo "mode: replace" >> "$work/job.yaml"
    echo "reset: {${EQUIV_RESET}: 0}" >> "$work/job.yaml"
    # The checker counts reset ticks of a lone clock only. With several
    # clocks it counts none, whatever reset_cycles says, unless told whose
    # ticks count, and then it takes one tick of each clock with both running.
    if [ $(wc -w <<< "$EQUIV_CLOCKS") -eq 1 ]; then
        echo "reset_cycles: 2" >> "$work/job.yaml"
    else
        printf 'reset_cycles: 1\nsettle_on: two_clocks\n' >> "$work/job.yaml"
    fi
fi

cd "$work"
status=0
start=$(date +%s.%N)
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { printf "proof time: %.1f s\n", end - start }'

# A reset start that counts no tick is not the start that was asked for.
if [ $status -eq 0 ] && grep -q 'no tick of any clock counted' run.log; then
    echo "proof: did not run (the reset counted no clock tick)"
    exit 5
fi

# Verdict in the project's words, which the Makefile reads. Only exit 0 is
# a proof. Exit 2 is no answer, which can hide a real fault.
if [ $status -eq 0 ]; then
    echo "proof: equal"
elif [ $status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' run.log; then
    echo "proof: different"
elif [ $status -eq 2 ]; then
    echo "proof: undecided"
else
    echo "proof: did not run (exit $status)"
fi
exit $status
