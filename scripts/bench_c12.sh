#!/usr/bin/env bash
# Builds the testbench at a channel count of its own and runs vectors on it,
# by default the c12_split vectors at 12 channels.
set -euo pipefail
out=${1:-build/bench_c12}
channels=${2:-12}
shift $(($# < 2 ? $# : 2))
tests=("$@")
[ ${#tests[@]} -gt 0 ] || tests=(c12_split)
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
bench="$out/obj/Vgoulburn_fmt_tb"

# BUILD
# A build at the same channel count is reused while it is newer than every
# source, so that several targets can share one folder.
if [ ! -x "$bench" ] || [ "$(cat "$out/channels" 2>/dev/null)" != "$channels" ] || \
        [ -n "$(find $rtl design.json "$0" -newer "$bench" 2>/dev/null)" ]; then
    rm -f "$out/channels"
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DFMT_CHANNELS=$channels --top-module goulburn_fmt_tb -Mdir "$out/obj" \
        $cells "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        $rtl >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "VERDICT bench_build FAIL: $channels channels"; exit 2; }
    echo "$channels" > "$out/channels"
fi

# RUN
failed=0
for test in "${tests[@]}"; do
    log="$out/$test.log"
    timeout 120 "$bench" +test=$test +period_ns=8.3333 >"$log" 2>&1 || true
    # Verilator's own report follows the bench's last line.
    last=$(grep -v '^- ' "$log" | tail -1)
    grep -E '^ERROR' "$log" | head -4 || true
    grep -v '^- ' "$log" | tail -2
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "VERDICT bench_$test PASS"
    else
        echo "VERDICT bench_$test FAIL"
        failed=$((failed + 1))
    fi
done
[ $failed -eq 0 ] || exit 1
