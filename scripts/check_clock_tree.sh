#!/bin/sh
set -u
if [ $# -lt 2 ]; then
    echo "VERDICT clock_tree FAIL: usage: $0 ODB WORK_DIR [MODES]"
    exit 2
fi
odb=$1
work=$2
modes=${3:-"func shift"}
mkdir -p "$work"

# PARASITICS
if ! ODB=$odb SPEF_DIR=$work/spef openroad -no_init -no_splash -threads 2 -exit \
        scripts/extract_corners.tcl >"$work/extract.log" 2>&1; then
    echo "VERDICT clock_tree FAIL: extraction failed, see $work/extract.log"
    exit 2
fi
for corner in slow typical fast; do
    if [ ! -s "$work/spef/$corner.spef" ]; then
        echo "VERDICT clock_tree FAIL: no $corner SPEF was written, see $work/extract.log"
        exit 2
    fi
done

# CORNERS AND MODES
status=0
for corner in slow typical fast; do
    for mode in $modes; do
        log=$work/${corner}_$mode.log
        CORNER=$corner MODE=$mode ODB=$odb SPEF=$work/spef/$corner.spef \
            openroad -no_init -no_splash -threads 2 -exit scripts/check_clock_tree.tcl >"$log" 2>&1
        result=$?
        grep -E '^(FIGURE|VERDICT) |^[a-z_]+_(slow|typical|fast)_[a-z]+: ' "$log"
        if ! grep -q '^VERDICT ' "$log"; then
            echo "VERDICT clock_tree_${corner}_$mode FAIL: no verdict (exit $result), see $log"
            status=2
        elif [ $result -ne 0 ] && [ $status -ne 2 ]; then
            status=$result
        fi
    done
done

if [ $status -eq 0 ]; then
    echo "VERDICT clock_tree PASS"
else
    echo "VERDICT clock_tree FAIL"
fi
exit $status
