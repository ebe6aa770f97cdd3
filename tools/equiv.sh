#!/bin/bash
# Usage: tools/equiv.sh WORK_DIR NETLIST HINTS_DIR, with the settings of tools.mk exported
set -euo pipefail

work=$1
netlist=$2
hints=$3
if [ "$work" != "$(realpath -m "$work")" ]; then
  echo "equiv: $work is not a real path"
  exit 1
fi

rm -rf "$work"
mkdir -p "$work/in"

# INPUTS
# eqcheck refuses inputs in its working folder, so they go one folder below.
# It takes a pad cell for a black box, whose outputs are free, so the held
# scan enable would not pass its input pad. The copies of the libraries lose
# the pad markers, and the pads are compared by their Liberty functions.
libraries=()
library_args=()
for lib in $SLOW_LIBS; do
  copy="$work/in/$(basename "$lib")"
  sed -e '/^ *pad_cell : true;/d' -e '/^ *is_pad : true;/d' "$lib" > "$copy"
  libraries+=("'in/$(basename "$lib")'")
  library_args+=(--lib "$copy")
done
cp -r "$hints" "$work/in/hints"

gatesyn ref --top "$DESIGN_TOP" "${library_args[@]}" \
  --findings "$work/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 ||
  { tail -20 "$work/ref.log"; exit 1; }

# The copy of the netlist loses the bond pads, corners and fillers, which
# hold no logic. The pads of the scan outputs are driven low, as the RTL
# drives them, so that these ports drop out of the comparison while the pads
# keep their partners in the synthesis stages.
python3 - "$netlist" "$work/in/net.v" $EQUIV_TIED_PORTS <<'EOF'
import os
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
for cell in os.environ["EQUIV_DROPPED_CELLS"].split():
    text = re.sub(r"^\s*%s\s+\S+\s*\(.*?\);\n" % re.escape(cell), "", text, flags=re.M | re.S)
for port in ports:
    pad = re.compile(r"^\s*sg13g2_IOPadOut\w+\s+\S+\s*\([^;]*\(%s(\[\d+\])?\)[^;]*\);$" % port, re.M)
    text, count = pad.subn(lambda found: re.sub(r"\.c2p\([^)]*\)", ".c2p(1'b0)", found.group(0)), text)
    if not count:
        sys.exit(f"equiv: no output pad on port {port}")
open(target, "w").write(text)
EOF

# JOB
list() { local IFS=,; echo "[$*]"; }
clocks=$(list $EQUIV_CLOCKS)
constants=$(for pair in $EQUIV_CONSTANTS; do printf '%s, ' "${pair/=/: }"; done)
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(list "${libraries[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $clocks
control_rule: off
clock_gates: as_enables
three_state: logic
constants: {${constants%, }}
hints: ['in/hints']
threads: $THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
# Only exit 0 is a proof; 2 is no answer and fails like a difference.
cd "$work"
start=$(date +%s)
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
echo "equiv: exit $status after $(( $(date +%s) - start )) s" | tee -a run.log
tail -5 run.log
exit $status
