#!/bin/sh
set -u
if [ $# -lt 1 ] || [ ! -r "$1" ]; then
    echo "VERDICT four_state FAIL: no readable netlist given (usage: $0 NETLIST [WORK_DIR])"
    exit 2
fi
netlist=$1
work=${2:-build/checks/four_state}
mkdir -p "$work"

# MODELS
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
if ! python3 scripts/delay_cell_models.py "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell_delayed.v"; then
    echo "VERDICT four_state FAIL: the cell models could not be prepared"
    exit 2
fi

# SIMULATION
if ! iverilog -g2012 -DFUNCTIONAL -s four_state_tb -o "$work/four_state.vvp" \
        tb/four_state_tb.sv "$netlist" \
        "$work/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        >"$work/compile.log" 2>&1; then
    cat "$work/compile.log"
    echo "VERDICT four_state FAIL: the netlist did not compile"
    exit 2
fi
vvp -n "$work/four_state.vvp" >"$work/four_state.log" 2>&1
cat "$work/four_state.log"

if grep -q '^VERDICT four_state PASS' "$work/four_state.log"; then
    exit 0
fi
if ! grep -q '^VERDICT four_state ' "$work/four_state.log"; then
    echo "VERDICT four_state FAIL: the simulation ended without a verdict"
    exit 2
fi
exit 1
