#!/bin/sh
# Back-end unit tests

set -u
# build folder, and an RTL folder that can stand in for rtl/
build=${1:-build/unit}
rtl=${RTL_DIR:-rtl}
[ $# -gt 0 ] && shift
threads=${THREADS:-2}
# UNITS can name the tests to run, for a fault planted in one unit
units=${UNITS:-}
status=0

run_test() {
    name=$1
    shift
    if [ -n "$units" ] && ! echo " $units " | grep -q " $name "; then
        echo "$name: not run, UNITS names only $units"
        return
    fi
    echo "building $name"
    if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-LATCH -I"$rtl" \
            --x-assign unique --x-initial unique --top-module "$name" \
            -Mdir "$build/$name" tb/unit/rltc_gate_check.sv "tb/unit/$name.sv" "$@" > "$build/$name.build.log" 2>&1; then
        echo "$name: build failed, see $build/$name.build.log"
        status=1
        return
    fi
    echo "running $name"
    "$build/$name/V$name" +verilator+rand+reset+2 $extra > "$build/$name.log" 2>&1
    result=$(grep "^UNIT" "$build/$name.log" | tail -1)
    if [ "$result" = "UNIT PASS" ]; then
        echo "$name: UNIT PASS"
    else
        echo "$name: ${result:-no result line}"
        status=1
    fi
}

extra="$*"
mkdir -p "$build"

run_test rltc_credit_ledger_tb "$rtl"/rltc_credit_ledger.v "$rtl"/rltc_fc_parse.v "$rtl"/rltc_fc_blocks.v \
    "$rtl"/rltc_fc_credit.v "$rtl"/rltc_fc_export.v "$rtl"/rltc_fc_import.v "$rtl"/rltc_sync.v "$rtl"/rltc_clock_gate.v \
    tb/unit/ICGx1_ASAP7_75t_R.v
run_test rltc_crossing_buffer_tb "$rtl"/rltc_summary_writer.v "$rtl"/rltc_crossing_buffer.v "$rtl"/rltc_regfile_64x64.v \
    "$rtl"/rltc_sync.v "$rtl"/rltc_clock_gate.v tb/models/fakeregfile_64x64.v tb/unit/ICGx1_ASAP7_75t_R.v
run_test rltc_port_regs_tb "$rtl"/rltc_port_regs.v "$rtl"/rltc_reset_sync.v "$rtl"/rltc_sync.v "$rtl"/rltc_clock_gate.v \
    tb/unit/ICGx1_ASAP7_75t_R.v
run_test rltc_header_extract_tb "$rtl"/rltc_header_extract.v "$rtl"/rltc_hx_slot.v "$rtl"/rltc_clock_gate.v \
    tb/unit/ICGx1_ASAP7_75t_R.v
run_test rltc_port_counters_tb "$rtl"/rltc_error_counters.v "$rtl"/rltc_filter.v "$rtl"/rltc_clock_gate.v \
    tb/unit/ICGx1_ASAP7_75t_R.v

exit $status
