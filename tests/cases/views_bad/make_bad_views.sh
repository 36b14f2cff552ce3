#!/bin/bash
set -eu
if [ $# -ne 3 ]; then
    echo "usage: $0 VIEWS BAD_VIEWS CASE" >&2
    exit 2
fi
source=$(cd "$1" && pwd)
bad=$2
case=$3

# COPY
# Big files that a case leaves alone are linked, not copied.
rm -rf "$bad"
mkdir -p "$bad"
for view in "$source"/goulburn_fmt.* "$source"/goulburn_fmt_*; do
    [ -f "$view" ] || continue
    ln -s "$view" "$bad/$(basename "$view")"
done

# FAULT
# A copy that equals its source would let the check pass on a good view.
fault() {
    rm "$bad/$1"
    cp "$source/$1" "$bad/$1"
    sed -i "$2" "$bad/$1"
    if cmp -s "$source/$1" "$bad/$1"; then
        echo "$0: the $case fault was not made in $1" >&2
        exit 1
    fi
}
case $case in
    missing_spef)
        rm "$bad/goulburn_fmt_fast.spef"
        ;;
    lef_pin)
        fault goulburn_fmt.lef '/^  PIN fs_tvalid$/,/^  END fs_tvalid$/d'
        ;;
    liberty_port)
        fault goulburn_fmt_typical.lib '/^    pin("scan_in\[3\]") {$/,/^    }$/d'
        ;;
    liberty_corner)
        rm "$bad/goulburn_fmt_fast.lib"
        cp "$source/goulburn_fmt_slow.lib" "$bad/goulburn_fmt_fast.lib"
        ;;
    frame_side)
        # The files stay good; the check is given the other revision's edge.
        ;;
    *)
        echo "$0: unknown case $case" >&2
        exit 2
        ;;
esac
echo "views_bad: $bad holds the views with the $case fault"
