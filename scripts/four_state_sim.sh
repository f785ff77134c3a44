#!/bin/bash
# Four-state (Icarus) simulation of hatysa_eq after reset. Extra arguments go to vvp, e.g. +omit_reset=ring.
set -u
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

if ! files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); then
    echo "FOUR-STATE FAIL: cannot read the RTL file list from design.json"
    exit 1
fi

# The testbench goes first, so that its timescale also covers the RTL.
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
        tb/four_state_tb.sv tb/models/sg13g2_slgcp_1.v \
        "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        $files > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "FOUR-STATE FAIL: the testbench does not compile"
    exit 1
fi

vvp -n "$out/four_state.vvp" "$@" > "$out/four_state.log" 2>&1
status=$?
cat "$out/four_state.log"
if [ $status -ne 0 ] || grep -q "FOUR-STATE FAIL" "$out/four_state.log" || ! grep -qx "FOUR-STATE PASS" "$out/four_state.log"; then
    exit 1
fi
