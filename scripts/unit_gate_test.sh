#!/bin/bash
# Unit test gate faults
set -u
cd "$(dirname "$0")/.."

build=${1:-build/unit_gate_test}
status=0

# Copy the RTL and plant one fault set in the files named after it
plant() {
    local copy=$1
    local faults=$2
    shift 2
    rm -rf "${build:?}/$copy"
    mkdir -p "$build/$copy"
    cp -r rtl "$build/$copy/rtl"
    for file in "$@"; do
        sed -i -f "$faults" "$build/$copy/rtl/$file"
        if cmp -s "rtl/$file" "$build/$copy/rtl/$file"; then
            echo "unit-gate-test: FAIL, $faults planted nothing in $file"
            exit 1
        fi
    done
}

# Run unit tests on a copy, which must fail each with its message
# The arguments after the copy and the tests are pairs of a test and an
# extended regular expression that its log must hold after "ERROR: ".
expect_failure() {
    local copy=$1
    local units=$2
    shift 2
    echo "unit-gate-test: $units with the $copy faults, which must fail"
    if UNITS="$units" RTL_DIR="$build/$copy/rtl" bash tb/unit/run_backend.sh "$build/$copy/unit" \
            > "$build/$copy/run.log" 2>&1; then
        echo "unit-gate-test: FAIL, the $copy faults passed"
        status=1
        return
    fi
    while [ $# -gt 1 ]; do
        if ! grep -m 1 -E "ERROR: $2" "$build/$copy/unit/$1.log"; then
            echo "unit-gate-test: FAIL, $1 with the $copy faults did not report \"$2\", see $build/$copy"
            status=1
        fi
        shift 2
    done
}

# Crossing buffer macro gates
plant read tests/cases/gate_read_fault.sed rltc_crossing_buffer.v
plant write tests/cases/gate_write_fault.sed rltc_regfile_64x64.v
plant macro_enable tests/cases/gate_macro_enable_fault.sed rltc_regfile_64x64.v
expect_failure read rltc_crossing_buffer_tb rltc_crossing_buffer_tb "read clock gate closed"
expect_failure write rltc_crossing_buffer_tb rltc_crossing_buffer_tb "write clock gate closed"
expect_failure macro_enable rltc_crossing_buffer_tb rltc_crossing_buffer_tb "PSN [0-9]*, expected"

# Register groups, one term left out in each family of gates
plant register tests/cases/register_gate_fault.sed rltc_fc_blocks.v rltc_fc_credit.v rltc_hx_slot.v \
    rltc_crossing_buffer.v rltc_port_regs.v rltc_error_counters.v rltc_filter.v
expect_failure register \
    "rltc_credit_ledger_tb rltc_crossing_buffer_tb rltc_port_regs_tb rltc_header_extract_tb rltc_port_counters_tb" \
    rltc_credit_ledger_tb "side 1 blocks seen VL [0-9]+ would change at .* with its clock gate closed" \
    rltc_credit_ledger_tb "the first packet after the reset found its counts cleared" \
    rltc_credit_ledger_tb "side [01] held results would change at .* with its clock gate closed" \
    rltc_header_extract_tb "slot [01] BTH2 lane would change at .* with its clock gate closed" \
    rltc_crossing_buffer_tb "loss count would change at .* with its clock gate closed" \
    rltc_port_regs_tb "bus registers would change at .* with its clock gate closed" \
    rltc_port_regs_tb "qp_base would change at .* with its clock gate closed" \
    rltc_port_counters_tb "error counter [0-9]+ would change at .* with its clock gate closed" \
    rltc_port_counters_tb "filter [01] hit count would change at .* with its clock gate closed"

# A held over-limit result replaced by a later packet
plant held_overwrite tests/cases/held_overwrite_fault.sed rltc_fc_credit.v
expect_failure held_overwrite rltc_credit_ledger_tb \
    rltc_credit_ledger_tb "the first over-limit result of VL 5 stays held" \
    rltc_credit_ledger_tb "the credit error reports the first held result"

# The expected lane count held in eleven bits, which only a packet with
# PktLen 2,047 shows
plant expected_lanes tests/cases/expected_lanes_fault.sed rltc_hx_slot.v
expect_failure expected_lanes rltc_header_extract_tb \
    rltc_header_extract_tb "header_checks word [0-9]+ slot [01]: length check 0, want 1, PktLen 2047"

if [ $status -ne 0 ]; then
    echo "unit-gate-test: FAIL"
    exit 1
fi
echo "unit-gate-test: PASS, every planted fault failed its unit tests with the expected messages"
