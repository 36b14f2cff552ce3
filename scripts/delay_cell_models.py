#!/usr/bin/env python3
import re
import sys

# Icarus runs the kit's flops with zero delay, so a flop behind a longer
# branch of the clock tree can take the value that its neighbour has just
# launched. The copy made here puts `FMT_Q_DELAY on every output buffer of
# the flops and latches, and the simulation scripts define it as #0.1 (ns).
# The clock gates' outputs are left alone, because they are part of the tree.

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
patched = 0


def patch(module):
    global patched
    if not re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", module, re.M):
        return module
    module, count = re.subn(r"^(\s*)buf\s*\((Q|Q_N)\s*,", r"\1buf `FMT_Q_DELAY (\2,", module, flags=re.M)
    patched += count
    return module


modules = re.split(r"(?=^module\s)", text, flags=re.M)
text = "".join(patch(module) for module in modules)
if patched == 0:
    sys.exit(f"delay_cell_models: no flop output found in {source}")
header = "`ifndef FMT_Q_DELAY\n`define FMT_Q_DELAY #0.1\n`endif\n"
open(target, "w").write(header + text)
print(f"delay_cell_models: {patched} flop and latch outputs delayed in {target}")
