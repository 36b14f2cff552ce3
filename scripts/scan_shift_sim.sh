#!/bin/sh
set -u
if [ $# -lt 2 ] || [ ! -r "$1" ] || [ ! -r "$2" ]; then
    echo "VERDICT scan_shift FAIL: netlist or chain report missing (usage: $0 NETLIST CHAIN_REPORT [WORK_DIR])"
    exit 2
fi
netlist=$1
report=$2
work=${3:-build/checks/scan_shift}
mkdir -p "$work"

# CHAIN LENGTHS
# The report must come from the same flow run as the netlist, or the
# comparison fails on a chain whose length changed.
lengths=$(sed -n 's/^chain \([0-9][0-9]*\): \([0-9][0-9]*\) flops.*/+length\1=\2/p' "$report")
if [ "$(echo "$lengths" | wc -w)" -ne 10 ]; then
    echo "VERDICT scan_shift FAIL: $report does not give exactly ten chain lengths"
    exit 2
fi

# MODELS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! python3 scripts/delay_cell_models.py "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell_delayed.v"; then
    echo "VERDICT scan_shift FAIL: the cell models could not be prepared"
    exit 2
fi
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
        tb/scan_shift_tb.sv "$netlist" \
        "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        >"$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "VERDICT scan_shift FAIL: the netlist did not compile"
    exit 2
fi

# SHIFT
# Once with both clocks in phase at the pins, and once with clk 3 ns behind
# apb_pclk, more than the whole clk insertion limit, so that the lockup
# latch must hold the APB-domain bit for the clk-domain flop.
status=0
for lag in 0 3; do
    log=$work/scan_shift_lag$lag.log
    # shellcheck disable=SC2086
    vvp -n "$work/scan_shift.vvp" $lengths +clk_lag_ns=$lag >"$log" 2>&1
    cat "$log"
    if ! grep -q '^VERDICT scan_shift ' "$log"; then
        echo "VERDICT scan_shift FAIL: the simulation with clk lag $lag ns ended without a verdict"
        exit 2
    fi
    grep -q '^VERDICT scan_shift PASS' "$log" || status=1
done
exit $status
