#!/usr/bin/env bash
# Runs one case of the testbench from a given start state: bench_random.sh OUT TEST START
# START is a seed N for Verilator's random reset, "zero" for the all-zero start,
# or "zero-as-random", which claims a random start that is not there.
# PATCH (a sed script) and PATCHED (the RTL file it edits) build a changed copy.
set -euo pipefail
if [ $# -ne 3 ]; then
    echo "VERDICT bench_random FAIL: usage: $0 OUT TEST START"
    exit 2
fi
out=$1
test=$2
start=$3
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
sources="$rtl design.json"

# PATCHED COPY
if [ -n "${PATCH:-}" ]; then
    copy=$out/rtl/$(basename "$PATCHED")
    mkdir -p "$out/rtl"
    sed -f "$PATCH" "$PATCHED" >"$copy.new"
    if cmp -s "$PATCHED" "$copy.new"; then
        echo "VERDICT bench_random FAIL: $PATCH changes nothing in $PATCHED"
        exit 2
    fi
    cmp -s "$copy.new" "$copy" 2>/dev/null || mv "$copy.new" "$copy"
    rm -f "$copy.new"
    rtl=${rtl/$PATCHED/$copy}
    sources="$sources $PATCH"
fi

# BUILD
# One build serves every run. It is made again when a source is newer than it.
binary=$out/obj/Vgoulburn_fmt_tb
if [ ! -x "$binary" ] || [ -n "$(find $rtl $sources -newer "$binary" 2>/dev/null)" ]; then
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
        -DFUNCTIONAL --top-module goulburn_fmt_tb -Mdir "$out/obj" \
        $cells "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        $rtl >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "VERDICT bench_random FAIL: build"; exit 2; }
fi

# RUN
case $start in
    zero) plusargs="+verilator+rand+reset+0" ;;
    zero-as-random) plusargs="+start=random +verilator+rand+reset+0" ;;
    *[!0-9]* | "" | 0)
        echo "VERDICT bench_random FAIL: START is a seed above 0, zero or zero-as-random, not '$start'"
        exit 2 ;;
    *) plusargs="+start=random +verilator+rand+reset+2 +verilator+seed+$start" ;;
esac
log=$out/$test-$start.log
timeout 120 "$binary" +test=$test $plusargs +period_ns=8.3333 >"$log" 2>&1 || true

# Verilator's own report follows the bench's last line.
last=$(grep -v '^- ' "$log" | tail -1)
grep -E '^(ERROR|NOTE start|SUMMARY|BENCH)' "$log" | head -12
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "VERDICT bench_random test=$test start=$start PASS"
else
    echo "VERDICT bench_random test=$test start=$start FAIL"
    exit 1
fi
