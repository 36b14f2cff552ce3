#!/usr/bin/env bash
# Builds the testbench at 12 channels and runs the c12_split vectors on it.
set -euo pipefail
out=${1:-build/bench_c12}
channels=${2:-12}
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

# BUILD
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL -DFMT_CHANNELS=$channels --top-module goulburn_fmt_tb -Mdir "$out/obj" \
    $cells "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    $rtl >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "VERDICT bench_c12 FAIL: build"; exit 2; }

# RUN
timeout 120 "$out/obj/Vgoulburn_fmt_tb" +test=c12_split +period_ns=8.3333 >"$out/run.log" 2>&1 || true
# Verilator's own report follows the bench's last line.
last=$(grep -v '^- ' "$out/run.log" | tail -1)
grep -v '^- ' "$out/run.log" | tail -2
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/run.log"; then
    echo "VERDICT bench_c12 PASS"
else
    echo "VERDICT bench_c12 FAIL"
    exit 1
fi
