#!/bin/bash
set -euo pipefail

for name in DESIGN SOURCE EQCHECK_DIR RTL LIBS MACRO_LIBS CLOCKS SCAN_ENABLE SCAN_OUTPUTS WALL_S SYNTH PNR EQCHECK THREADS; do
    if [ -z "${!name:-}" ]; then
        echo "eqcheck.sh: $name is not set; run it through make eqcheck" >&2
        exit 5
    fi
done
if [ ! -f "$SOURCE" ]; then
    echo "eqcheck.sh: $SOURCE is missing" >&2
    exit 5
fi

# WORK FOLDER
# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down.
mkdir -p "$EQCHECK_DIR"
work=$(readlink -f "$EQCHECK_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
echo "eqcheck: $SOURCE against the RTL in $work"

# REFERENCE
# The RTL ties the scan outputs low until stitching, so they are compared in neither design.
library_words=()
for lib in $LIBS $MACRO_LIBS; do library_words+=(--lib "$lib"); done
parameter_words=()
for parameter in ${PARAMETERS:-}; do parameter_words+=(-G "$parameter"); done
"$SYNTH" ref --top "$DESIGN" "${library_words[@]}" --ignore-assertions --unit-per-file "${parameter_words[@]}" \
    --remove-port "$SCAN_OUTPUTS" --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL \
    > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 4; }

# CANDIDATE
case "$SOURCE" in
    *.odb)
        ODB="$SOURCE" OUT="$work/in/layout.v" "$PNR" -exit -no_init -no_splash -threads "$THREADS" \
            -log "$work/netlist.log" "$(dirname "$0")/write_netlist.tcl" > /dev/null
        candidate="$work/in/layout.v"
        ;;
    *)
        candidate="$SOURCE"
        ;;
esac
python3 "$(dirname "$0")/netlist_for_eqcheck.py" "$candidate" "$DESIGN" "$SCAN_OUTPUTS" > "$work/in/net.v"

# HINTS
hints=""
if [ -n "${STAGES:-}" ] && [ -d "$STAGES" ]; then
    cp -r "$STAGES" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# An x or undriven net of the RTL may then take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "eqcheck: the reference has x or undriven nets, so golden_x is dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" | head -20
fi

# Scan shifts nothing while its enable is held low.
constants=""
if grep -qE "^\s*input\s+(\[[^]]*\]\s*)?$SCAN_ENABLE\s*;" "$work/in/net.v"; then
    constants="constants: {$SCAN_ENABLE: 0}"
fi

# JOB
quoted() { local out=""; for word in "$@"; do out="$out${out:+, }'$word'"; done; echo "[$out]"; }
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: $(quoted $LIBS $MACRO_LIBS)
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $CLOCKS)
control_rule: off
$constants
$hints
budget_wall_s: $WALL_S
threads: $THREADS
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
"$EQCHECK" --config job.yaml > run.txt 2>&1 || status=$?
tail -15 run.txt
echo "eqcheck: exit $status"
exit $status
