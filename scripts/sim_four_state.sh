#!/bin/bash
# Four-state simulation of the port partition
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the build folder and the RTL folder as arguments. The RTL folder
# stands in for rtl/, so that a scratch copy can be simulated the same way.
build_dir=${1:-build/four_state}
rtl_dir=${2:-rtl}
mkdir -p "$build_dir"

# find the tools
for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "four-state: $tool not found"
        echo "FOUR-STATE FAIL"
        exit 1
    fi
done
echo "four-state: $(iverilog -V 2>&1 | head -n 1)"

# list the partition's sources
sources=$(python3 - "$rtl_dir" <<'EOF'
import json
import sys

rtl_dir = sys.argv[1]
design = json.load(open("designs/rltc_port.json"))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = rtl_dir + "/" + name[len("rtl/"):]
    print(name)
EOF
)
echo "four-state: $(echo "$sources" | wc -l) sources from $rtl_dir"

# compile with the macro and clock gate models
if ! iverilog -g2012 -I "$rtl_dir" -s rltc_port_four_state_tb -o "$build_dir/four_state.vvp" \
        tests/rltc_port_four_state_tb.v $sources \
        tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v > "$build_dir/compile.log" 2>&1; then
    cat "$build_dir/compile.log"
    echo "four-state: compile failed"
    echo "FOUR-STATE FAIL"
    exit 1
fi

# run, with a time limit
status=0
timeout 600 vvp -n "$build_dir/four_state.vvp" 2>&1 | tee "$build_dir/sim.log" || status=$?
if [ "$status" -ne 0 ]; then
    echo "four-state: simulation ended with status $status"
    echo "FOUR-STATE FAIL"
    exit 1
fi

# judge the last result line
verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$build_dir/sim.log" | tail -n 1 || true)
if [ "$verdict" != "FOUR-STATE PASS" ]; then
    echo "four-state: no pass line in $build_dir/sim.log"
    echo "FOUR-STATE FAIL"
    exit 1
fi
echo "four-state: passed, log in $build_dir/sim.log"
