#!/bin/bash
# Top unit tests

set -u
cd "$(dirname "$0")/../.."

BUILD_DIR=${1:-build/unit_top}
THREADS=${THREADS:-2}
CELL_MODELS=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Check tools and the kit's clock gate model
if ! command -v verilator > /dev/null; then
    echo "run_top_units: verilator not found"
    exit 1
fi
if [ ! -f "$CELL_MODELS" ]; then
    echo "run_top_units: kit cell models not found at $CELL_MODELS"
    exit 1
fi

failed=0

run_bench() {
    local bench=$1
    shift
    local directory=$BUILD_DIR/$bench
    mkdir -p "$directory"
    echo "run_top_units: building $bench"
    if ! timeout 900 verilator --binary --timing -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -Irtl --top-module "$bench" "tb/unit/$bench.sv" "$@" -Mdir "$directory/obj" > "$directory/build.log" 2>&1; then
        echo "run_top_units: $bench did not build, see $directory/build.log"
        failed=1
        return
    fi
    echo "run_top_units: running $bench"
    timeout 300 "$directory/obj/V$bench" > "$directory/run.log" 2>&1
    grep -E "^(FAIL|TEST|[a-z]+: )" "$directory/run.log" | grep -v "^- " | head -40
    if [ "$(grep -E '^TEST (PASS|FAIL)' "$directory/run.log" | tail -1)" != "TEST PASS" ]; then
        echo "run_top_units: $bench FAILED"
        failed=1
    fi
}

run_bench rltc_sequencer_tb rtl/rltc_sequencer.v rtl/rltc_seq_match.v
run_bench rltc_event_fifo_tb rtl/rltc_event_fifo.v rtl/rltc_clock_gate.v "$CELL_MODELS"
run_bench rltc_top_regs_tb rtl/rltc_top_regs.v rtl/rltc_sync.v rtl/rltc_clock_gate.v "$CELL_MODELS"
run_bench rltc_qp_checker_tb rtl/rltc_qp_lane.v rtl/rltc_qp_arbiter.v rtl/rltc_qp_check.v rtl/rltc_qp_writeback.v \
    rtl/rltc_qp_clear.v rtl/rltc_qp_restart.v rtl/rltc_qp_counters.v rtl/rltc_qp_checker.v rtl/rltc_bank.v \
    rtl/rltc_clock_gate.v tb/models/fakeram_256x64.v "$CELL_MODELS"

if [ $failed -ne 0 ]; then
    echo "run_top_units: FAIL"
    exit 1
fi
echo "run_top_units: PASS"
