"""Bad input for the splice check: the DEF of a routed database with the
first routed point of the first routed regular net moved by one track
(0.48 um in x). Written for scripts/check_splice.tcl; usage:
make_splice_case.py GOOD.def BAD.def"""
import re
import sys


def main(good, bad):
    with open(good) as f:
        lines = f.readlines()
    in_nets = False
    for i, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            match = re.search(r"\+ ROUTED (\S+) \( (\d+) ", line)
            if match:
                moved = int(match.group(2)) + 480
                lines[i] = line[:match.start(2)] + str(moved) + line[match.end(2):]
                with open(bad, "w") as f:
                    f.writelines(lines)
                print(f"splice case: moved a point of line {i + 1} by 480 nm")
                return 0
    print("splice case: no routed net found", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
