#!/bin/bash
set -euo pipefail

# The checker refuses paths through a link and inputs in its working folder, so it runs in the
# real folder with its inputs one level below.
work=$(realpath -m "$WORK")
rm -rf "$work"
mkdir -p "$work/in"

removed=()
for port in $REMOVED; do
    removed+=(--remove-port "$port")
done

# REFERENCE
libs=()
for lib in $LIBS; do
    libs+=(--lib "$lib")
done
gatesyn ref --top "$TOP" "${libs[@]}" "${removed[@]}" --threads "$THREADS" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# NETLIST WITHOUT THE REMOVED OUTPUTS
python3 - "$NETLIST" "$work/in/net.v" $REMOVED <<'PY'
import re, sys
source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
for port in ports:
    text, declarations = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?' + re.escape(port) + r'\s*;',
                                 lambda m: 'wire ' + (m.group(1) or '') + port + ';', text)
    if declarations != 1:
        sys.exit(f'{port}: {declarations} output declarations in {source}')
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    kept = [name for name in names if name != port]
    text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]
open(target, 'w').write(text)
PY

# HINTS
# The synthesis stages guide the search from RTL registers to the netlist's.
if [ -n "${HINTS:-}" ]; then
    cp -r "$HINTS" "$work/in/stages"
fi

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(printf "'%s', " $LIBS | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: [clk]"
    if [ -n "$CONSTANTS" ]; then
        echo "constants: {$CONSTANTS}"
    fi
    if [ -n "${HINTS:-}" ]; then
        echo "hints: ['in/stages']"
    fi
    echo "budget_wall_s: $WALL_S"
    echo "threads: $THREADS"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equivalence: exit $status (only 0 is a pass)" >&2
    exit 1
fi
