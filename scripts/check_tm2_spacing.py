#!/usr/bin/env python3
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

# RULE TM2.bR
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

# The metal itself, with fill. Labels, slits, blockage and marker purposes
# print no metal.
METAL_PURPOSES = ("drawing", "pin", "filler")


def layer_map(path):
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if "." not in name or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        layers[name] = (int(layer), int(datatype))
    return layers


def cannot_run(message):
    print(f"VERDICT tm2_spacing FAIL: {message}")
    sys.exit(2)


def region_of(layout, top, layers):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    return region


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, default the only one")
parser.add_argument("--lyp", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                    "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--markers", help="write violations as a marker database")
options = parser.parse_args()

# LAYERS
if not os.path.isfile(options.lyp):
    cannot_run(f"no layer properties {options.lyp}")
names = layer_map(options.lyp)
missing = [name for name in ["IND.drawing"] + ["TopMetal2." + purpose for purpose in METAL_PURPOSES]
           if name not in names]
if missing:
    cannot_run(f"{options.lyp} has no {', '.join(missing)}")
metal = [names["TopMetal2." + purpose] for purpose in METAL_PURPOSES]
inductor = [names["IND.drawing"]]

# LAYOUT
if not os.path.isfile(options.gds):
    cannot_run(f"no layout {options.gds}")
layout = db.Layout()
layout.read(options.gds)
if options.top:
    top = layout.cell(options.top)
    if top is None:
        cannot_run(f"no cell {options.top} in {options.gds}")
else:
    tops = layout.top_cells()
    if len(tops) != 1:
        cannot_run(f"{len(tops)} top cells in {options.gds}, name one with --top")
    top = tops[0]
dbu = layout.dbu

# SHAPES
shapes = 0
for layer, datatype in metal:
    index = layout.find_layer(layer, datatype)
    if index is None:
        continue
    for item in top.begin_shapes_rec(index).each():
        shape = item.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            shapes += 1

# SPACING
# A line is wide where it survives an undersize by half the width limit, and
# inductors are left out of the wide lines, as in the kit's deck. A close
# pair counts where its gap touches a wide line. A two-layer separation check
# against the wide part finds nothing here, because the wide part shields
# the line that it came from.
tm2 = region_of(layout, top, metal).merged()
half = int(round(WIDE_UM / 2 / dbu))
wide = (tm2 - region_of(layout, top, inductor)).sized(-half).sized(half) & tm2
close = tm2.space_check(int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian,
                        None, int(round(RUN_UM / dbu)) + 1, None)
violations = db.EdgePairs()
for pair in close.each():
    if not db.Region(pair.polygon(0)).interacting(wide).is_empty():
        violations.insert(pair)

for pair in list(violations.each())[:10]:
    box = pair.bbox()
    print(f"violation: TopMetal2 lines {pair.distance() * dbu:.3f} um apart near "
          f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

if options.markers:
    report = rdb.ReportDatabase("TM2.bR")
    category = report.create_category("TM2.bR")
    report_cell = report.create_cell(top.name)
    report.create_items(report_cell.rdb_id(), category.rdb_id(), db.CplxTrans(dbu), violations)
    os.makedirs(os.path.dirname(os.path.abspath(options.markers)), exist_ok=True)
    report.save(options.markers)

# VERDICT
# The block's grid stops at TopMetal1, so any TopMetal2 shape is a miss even
# where the spacing holds.
print(f"FIGURE tm2_bR_violations {violations.count()}")
print(f"FIGURE tm2_shapes {shapes}")
failed = violations.count() > 0 or shapes > 0
print(f"VERDICT tm2_spacing {'FAIL' if failed else 'PASS'}: {violations.count()} TM2.bR violations, "
      f"{shapes} TopMetal2 shapes in {top.name}")
sys.exit(1 if failed else 0)
