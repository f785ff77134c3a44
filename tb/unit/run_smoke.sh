#!/bin/sh
# Top-level smoke test (LANES = 2 and 1) and crossing checks with Icarus; output in build/rest/smoke
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/rest/smoke
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$root/tb/models/sg13g2_slgcp_1.v $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
python3 "$root/tb/unit/hatysa_eq_smoke.py" --out "$out"
status=0
for lanes in 2 1; do
    iverilog -g2012 -DFUNCTIONAL -s hatysa_eq_smoke_tb -P hatysa_eq_smoke_tb.LANES=$lanes \
        -P "hatysa_eq_smoke_tb.CASE_DIR=\"$out\"" -o "$out/smoke_$lanes.vvp" \
        "$root"/rtl/*.sv $models "$root/tb/unit/hatysa_eq_smoke_tb.sv"
    vvp -n "$out/smoke_$lanes.vvp" > "$out/smoke_$lanes.log"
    tail -n 2 "$out/smoke_$lanes.log" | grep -v finish
    grep -q '^PASS' "$out/smoke_$lanes.log" || status=1
done
iverilog -g2012 -DFUNCTIONAL -s hatysa_crossing_tb -o "$out/crossing.vvp" \
    "$root"/rtl/*.sv $models "$root/tb/unit/hatysa_crossing_tb.sv"
vvp -n "$out/crossing.vvp" > "$out/crossing.log"
grep -v finish "$out/crossing.log"
grep -q '^PASS' "$out/crossing.log" || status=1
exit $status
