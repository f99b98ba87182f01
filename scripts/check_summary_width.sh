#!/bin/bash
# Summary width check of the port partition
set -uo pipefail
cd "$(dirname "$0")/.."

# build folder as the first argument
build_dir=${1:-build/summary_width}
threads=${THREADS:-4}
summary_path="rltc_summary_writer.v|rltc_crossing_buffer.v|rltc_filter.v|rltc_port.v"
mkdir -p "$build_dir"

# find the tools
for tool in verilator python3 sed; do
    if ! command -v "$tool" >/dev/null; then
        echo "summary width: $tool not found"
        echo "SUMMARY WIDTH FAIL"
        exit 1
    fi
done
echo "summary width: $(verilator --version)"

# list the partition's sources under an RTL folder
sources() {
    python3 - "$1" <<'EOF'
import json
import sys

rtl_dir = sys.argv[1]
design = json.load(open("designs/rltc_port.json"))
for name in design["files"]:
    if name.startswith("rtl/"):
        name = rtl_dir + "/" + name[len("rtl/"):]
    print(name)
EOF
}

# Check one filter count on one RTL folder and return 0 on a pass. Every
# step runs even after one has failed, so that a bad input shows each step
# that catches it.
check() {
    local count=$1
    local rtl_dir=$2
    local out=$3
    local files
    local models="tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v"
    local failed=0
    mkdir -p "$out"
    files=$(sources "$rtl_dir") || return 1

    # elaborate at the default count and at this one, both set with -G
    local default_count
    default_count=$(sed -n 's/^ *parameter FILTER_COUNT *= *\([0-9][0-9]*\).*/\1/p' "$rtl_dir/rltc_port.v" | head -n 1)
    if [ -z "$default_count" ]; then
        echo "summary width: no default FILTER_COUNT in $rtl_dir/rltc_port.v"
        return 1
    fi
    echo "summary width: elaborating rltc_port from $rtl_dir at FILTER_COUNT=$default_count and $count"
    verilator --lint-only -Wall -I"$rtl_dir" --top-module rltc_port -GFILTER_COUNT="$default_count" $files $models \
        > "$out/lint_default.log" 2>&1
    verilator --lint-only -Wall -I"$rtl_dir" --top-module rltc_port -GFILTER_COUNT="$count" $files $models \
        > "$out/lint.log" 2>&1
    grep '^%Warning' "$out/lint_default.log" | sed -E 's/^(%Warning-[A-Z0-9_]+: [^ ]+:[0-9]+:[0-9]+:).*/\1/' \
        | sort -u > "$out/warnings_default.txt"
    grep '^%Warning' "$out/lint.log" | sed -E 's/^(%Warning-[A-Z0-9_]+: [^ ]+:[0-9]+:[0-9]+:).*/\1/' \
        | sort -u > "$out/warnings.txt"
    if grep '^%Error' "$out/lint.log" | grep -v '^%Error: Exiting due to' > "$out/errors.txt"; then
        cat "$out/errors.txt"
        echo "summary width: rltc_port does not elaborate at FILTER_COUNT=$count"
        failed=1
    fi
    if comm -13 "$out/warnings_default.txt" "$out/warnings.txt" | grep . ; then
        echo "summary width: FILTER_COUNT=$count adds the warnings above"
        failed=1
    fi
    if grep -E '^%Warning-WIDTH' "$out/lint.log" | grep -E "$summary_path"; then
        echo "summary width: width warnings on the summary path"
        failed=1
    fi

    # build the testbench, whose elaboration checks the two layouts
    echo "summary width: building the testbench at FILTER_COUNT=$count"
    if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-TIMESCALEMOD -Werror-USERERROR -j "$threads" -I"$rtl_dir" \
            --top-module rltc_summary_width_tb -GFILTER_COUNT="$count" -o summary_width --Mdir "$out/obj" \
            tests/rltc_summary_width_tb.sv $files $models \
            > "$out/build.log" 2>&1; then
        grep -E '^%(Error|Warning-USERERROR)' "$out/build.log"
        echo "summary width: testbench does not build at FILTER_COUNT=$count"
        return 1
    fi

    # run it with every filter enabled
    timeout 300 "$out/obj/summary_width" > "$out/sim.log" 2>&1
    local status=$?
    grep -v '^- ' "$out/sim.log"
    if [ "$status" -ne 0 ] || [ "$(grep -E '^SUMMARY WIDTH (PASS|FAIL)$' "$out/sim.log" | tail -n 1)" != "SUMMARY WIDTH PASS" ]; then
        echo "summary width: simulation at FILTER_COUNT=$count did not pass (status $status)"
        failed=1
    fi
    return $failed
}

# the partition at six filters
if ! check 6 rtl "$build_dir/six"; then
    echo "SUMMARY WIDTH FAIL"
    exit 1
fi
echo "summary width: six filters fit"

# bad input: seven filters
if check 7 rtl "$build_dir/seven" > "$build_dir/seven.log" 2>&1; then
    cat "$build_dir/seven.log"
    echo "summary width: seven filters passed, so the check cannot fail"
    echo "SUMMARY WIDTH FAIL"
    exit 1
fi
echo "summary width: seven filters failed as they must:"
grep -E '^%(Error|Warning)' "$build_dir/seven.log" | sed 's/^/    /'


# bad input: a widened PSN in a scratch copy of the RTL
wide_dir="$build_dir/wide_rtl"
rm -rf "$wide_dir"
mkdir -p "$wide_dir"
cp rtl/*.v rtl/*.vh "$wide_dir"/
sed -f tests/cases/summary_width_wide_psn.sed rtl/rltc_defs.vh > "$wide_dir/rltc_defs.vh"
if cmp -s rtl/rltc_defs.vh "$wide_dir/rltc_defs.vh"; then
    echo "summary width: tests/cases/summary_width_wide_psn.sed no longer changes rltc_defs.vh"
    echo "SUMMARY WIDTH FAIL"
    exit 1
fi
if check 6 "$wide_dir" "$build_dir/wide" > "$build_dir/wide.log" 2>&1; then
    cat "$build_dir/wide.log"
    echo "summary width: the widened PSN passed, so the check cannot fail"
    echo "SUMMARY WIDTH FAIL"
    exit 1
fi
echo "summary width: the widened PSN failed as it must:"
grep -E '^%(Error|Warning)' "$build_dir/wide.log" | sed 's/^/    /'


echo "SUMMARY WIDTH PASS"
