#!/bin/bash
# Four-state simulation of the partition and the top
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the build folder and the RTL folder as arguments. The RTL folder
# stands in for rtl/, so that a scratch copy can be simulated the same way.
# A third argument limits the run to one level (port or top).
build_dir=${1:-build/four_state}
rtl_dir=${2:-rtl}
levels=${3:-port top}
mkdir -p "$build_dir"

# find the tools
for tool in iverilog vvp python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "four-state: $tool not found"
        echo "FOUR-STATE FAIL"
        exit 1
    fi
done
echo "four-state: $(iverilog -V 2>&1 | head -n 1)"

# list a level's sources from its design description
list_sources() {
    python3 - "$rtl_dir" "$1" <<'EOF'
import json
import sys

rtl_dir, design = sys.argv[1], sys.argv[2]
for name in json.load(open(design))["files"]:
    if name.startswith("rtl/"):
        name = rtl_dir + "/" + name[len("rtl/"):]
    print(name)
EOF
}

# compile and run one level, with a time limit
# A level may name a check module, which runs as a second root beside the
# bench and reaches into the RTL by hierarchical names.
run_level() {
    local level=$1 design=$2 bench=$3 models=$4 check=${5:-}
    local folder="$build_dir/$level"
    local sources
    local roots="-s $bench"
    local checks=""
    mkdir -p "$folder"
    sources=$(list_sources "$design")
    if [ -n "$check" ]; then
        roots="$roots -s $check"
        checks="tests/$check.v"
    fi
    echo "four-state: $level, $(echo "$sources" | wc -l) sources from $rtl_dir"
    if ! iverilog -g2012 -I "$rtl_dir" $roots -o "$folder/four_state.vvp" \
            "tests/$bench.v" $checks $sources $models > "$folder/compile.log" 2>&1; then
        cat "$folder/compile.log"
        echo "four-state: $level: compile failed"
        return 1
    fi
    local status=0
    local started=$SECONDS
    timeout 300 vvp -n "$folder/four_state.vvp" > "$folder/sim.log" 2>&1 || status=$?
    sed "s/^/four-state: $level: /" "$folder/sim.log"
    if [ "$status" -ne 0 ]; then
        echo "four-state: $level: simulation ended with status $status"
        return 1
    fi
    local verdict
    verdict=$(grep -E '^FOUR-STATE (PASS|FAIL)$' "$folder/sim.log" | tail -n 1 || true)
    if [ "$verdict" != "FOUR-STATE PASS" ]; then
        echo "four-state: $level: no pass line in $folder/sim.log"
        return 1
    fi
    echo "four-state: $level passed in $((SECONDS - started)) s, log in $folder/sim.log"
}

# simulate each level, and go on past a failure
failed=""
for level in $levels; do
    case $level in
        port)
            run_level port designs/rltc_port.json rltc_port_four_state_tb \
                "tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v" || failed="$failed port"
            ;;
        top)
            run_level top design.json rltc_top_four_state_tb \
                "tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v" \
                rltc_bank_gate_check || failed="$failed top"
            ;;
        *)
            echo "four-state: no level $level"
            failed="$failed $level"
            ;;
    esac
done

if [ -n "$failed" ]; then
    echo "four-state: failed:$failed"
    echo "FOUR-STATE FAIL"
    exit 1
fi
echo "FOUR-STATE PASS"
