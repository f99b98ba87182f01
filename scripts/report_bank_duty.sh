#!/bin/bash
# Bank clock duty over the top's workload
set -euo pipefail
cd "$(dirname "$0")/.."

# Take the build folder, the bench run and the thread count as arguments
build_dir=${1:-build/bank_duty}
run=${2:-+test=workload}
threads=${3:-4}
mkdir -p "$build_dir"

# find the tools
for tool in verilator python3 timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "bank_duty: $tool not found"
        echo "BANK DUTY FAIL"
        exit 1
    fi
done

# Build the top's bench with a duty counter bound into every bank
# The bench and the RTL are read as they are. The counter watches each
# wrapper's free clock, its gated clock and its ce_in.
sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
echo "bank_duty: building the top bench with the duty counter"
if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
        --top-module rltc_top_tb -Irtl -Mdir "$build_dir/obj" -o bank_duty \
        tb/models/fakeram_256x64.v tb/models/fakeregfile_64x64.v tb/models/ICGx1_ASAP7_75t_R.v \
        $sources tb/rltc_top_tb.sv tests/rltc_bank_duty.sv > "$build_dir/build.log" 2>&1; then
    echo "bank_duty: the bench did not build, see $build_dir/build.log"
    echo "BANK DUTY FAIL"
    exit 1
fi

# Run the bench with the sign-off command's clock period
echo "bank_duty: running $run"
status=0
timeout 300 "$build_dir/obj/bank_duty" $run +period_ns=0.941176 > "$build_dir/run.log" 2>&1 || status=$?
if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$build_dir/run.log"; then
    echo "bank_duty: the run did not pass, see $build_dir/run.log"
    echo "BANK DUTY FAIL"
    exit 1
fi

# Tabulate each bank's duty
python3 - "$build_dir/run.log" "$build_dir/bank_duty.tsv" <<'PYTHON'
import re
import sys

log, table = sys.argv[1], sys.argv[2]
rows = []
for line in open(log):
    match = re.match(r"BANK_DUTY \S*u_qp_checker(\d)\.g_bank\[(\d)\]\.u_bank\.u_duty (\d+) (\d+) (\d+)$", line.strip())
    if match:
        rows.append(tuple(int(value) for value in match.groups()))
if len(rows) != 16:
    print(f"bank_duty: {len(rows)} banks counted, 16 expected")
    print("BANK DUTY FAIL")
    sys.exit(1)
with open(table, "w") as out:
    out.write("link\tbank\tedges\tgated_edges\taccesses\tduty_percent\n")
    for link, bank, edges, gated, accesses in sorted(rows):
        duty = 100.0 * gated / edges
        out.write(f"{link}\t{bank}\t{edges}\t{gated}\t{accesses}\t{duty:.2f}\n")
        print(f"bank_duty: link {link} bank {bank}: gate open at {gated} of {edges} edges ({duty:.1f}%), {accesses} accesses")
total_edges = sum(row[2] for row in rows)
total_gated = sum(row[3] for row in rows)
total_accesses = sum(row[4] for row in rows)
print(f"bank_duty: all banks {100.0 * total_gated / total_edges:.1f}% open, "
      f"{total_gated - total_accesses} more open edges than accesses, table in {table}")
print("BANK DUTY DONE")
PYTHON
