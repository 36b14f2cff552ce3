#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DESIGN = 'goulburn_fmt'
CORNERS = {
    'slow': {'voltage': 1.08, 'temperature': 125.0, 'cap_scale': 1.12},
    'typical': {'voltage': 1.2, 'temperature': 25.0, 'cap_scale': 1.0},
    'fast': {'voltage': 1.32, 'temperature': -40.0, 'cap_scale': 0.88},
}
MODES = ('func', 'shift')
SUPPLIES = {'VDD': 'POWER', 'VSS': 'GROUND'}
FRAME_PORTS = re.compile(r'^fs_(tdata\[\d+\]|tvalid|tlast|tready)$')

misses = []


def miss(message):
    misses.append(message)
    print(f'FAIL: {message}')


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f'{name}[{bit}]' for bit in range(low, high + 1)]


# NETLIST
def netlist_ports(path):
    text = path.read_text()
    module = re.search(rf'^module\s+{DESIGN}\b(.*?)^endmodule', text, re.S | re.M)
    if not module:
        return None
    ports = {}
    declaration = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', re.M)
    for direction, msb, lsb, names in declaration.findall(module.group(1)):
        for name in names.split(','):
            for bit in expand(name.strip(), msb or None, lsb or None):
                ports[bit] = direction
    return ports


# LIBERTY
def liberty_cell(path):
    text = path.read_text()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    library = {}
    for key in ('nom_voltage', 'nom_temperature'):
        match = re.search(rf'^\s*{key}\s*:\s*([-0-9.eE+]+)', text, re.M)
        library[key] = float(match.group(1)) if match else None
    pins = {}
    arcs = {}
    current = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', line)
        if match:
            current = match.group(1)
            pins[current] = None
            arcs[current] = []
            continue
        match = re.match(r'\s*direction\s*:\s*(\w+)', line)
        if match and current is not None and pins[current] is None:
            pins[current] = match.group(1)
        match = re.match(r'\s*timing_type\s*:\s*(\w+)', line)
        if match and current is not None:
            arcs[current].append(match.group(1))
    return cells, library, pins, arcs


def clock_tree_paths(path, clock):
    # {timing_type: (rise, fall)} of the clock pin's clock tree path arcs
    text = path.read_text()
    block = re.search(rf'pin\("{re.escape(clock)}"\)\s*\{{(.*?)\n    \}}', text, re.S)
    found = {}
    if not block:
        return found
    for arc in re.finditer(r'timing_type\s*:\s*(\w+_clock_tree_path);\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);'
                           r'\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([-0-9.]+)"\);', block.group(1)):
        found[arc.group(1)] = (float(arc.group(2)), float(arc.group(3)))
    return found


# LEF
def lef_macro(path):
    text = path.read_text()
    macro = re.search(rf'^MACRO\s+{DESIGN}\s*$(.*?)^END\s+{DESIGN}\s*$', text, re.S | re.M)
    if not macro:
        return None, {}
    body = macro.group(1)
    size = re.search(r'SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)', body)
    pins = {}
    for pin in re.finditer(r'^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
        text = pin.group(2)
        direction = re.search(r'DIRECTION\s+(\w+)', text)
        use = re.search(r'USE\s+(\w+)', text)
        layers = re.findall(r'LAYER\s+(\S+)\s*;', text)
        rects = [tuple(map(float, r)) for r in re.findall(r'RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)', text)]
        pins[pin.group(1)] = {
            'direction': direction.group(1) if direction else None,
            'use': use.group(1) if use else None,
            'layers': set(layers),
            'rects': rects,
        }
    return (tuple(map(float, size.groups())) if size else None), pins


def side(rects, width, height):
    x0, y0, x1, y1 = rects[0]
    if x0 <= 0.0:
        return 'west'
    if x1 >= width:
        return 'east'
    if y0 <= 0.0:
        return 'south'
    if y1 >= height:
        return 'north'
    return 'inside'


# SPEF
def spef_summary(path):
    design = None
    cap_unit = None
    nets = 0
    ports = set()
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith('*'):
                keyword = line.split()[0]
                if keyword in ('*PORTS', '*NAME_MAP', '*D_NET'):
                    section = keyword
                if keyword == '*DESIGN':
                    design = line.split('"')[1] if '"' in line else line.split()[1]
                elif keyword == '*C_UNIT':
                    cap_unit = line.split()
                elif keyword == '*D_NET':
                    nets += 1
            if section == '*PORTS':
                words = line.split()
                if len(words) >= 2 and words[1] in ('I', 'O', 'B'):
                    ports.add(words[0])
    return design, cap_unit, nets, len(ports)


def read_in_openroad(views, corners):
    script = ['set failed 0',
              'read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef',
              f'if {{[catch {{read_lef {views}/{DESIGN}.lef}} message]}} {{ puts "READ FAIL lef: $message"; set failed 1 }}']
    for corner in corners:
        lib = f'{views}/{DESIGN}_{corner}.lib'
        script.append(f'if {{[catch {{read_liberty {lib}}} message]}} {{ puts "READ FAIL {corner}: $message"; set failed 1 }}')
    script.append('exit $failed')
    with tempfile.NamedTemporaryFile('w', suffix='.tcl', delete=False) as handle:
        handle.write('\n'.join(script) + '\n')
    try:
        result = subprocess.run(['openroad', '-no_init', '-no_splash', '-exit', handle.name],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f'openroad did not run: {error}'
    finally:
        Path(handle.name).unlink()
    errors = [line for line in result.stdout.splitlines() + result.stderr.splitlines()
              if line.startswith('READ FAIL') or line.startswith('[ERROR') or line.startswith('Error')]
    if result.returncode != 0 or errors:
        return f'exit {result.returncode}: ' + '; '.join(errors[:5])
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('views', help='one revision\'s view folder')
    parser.add_argument('--revision', required=True)
    parser.add_argument('--frame-side', choices=('east', 'south'), required=True,
                        help='edge of the fs_* pins; south means the eastern 600 um of the south edge')
    args = parser.parse_args()
    views = Path(args.views)
    label = f'views_{args.revision}'

    expected = [f'{DESIGN}.gds', f'{DESIGN}.lef', f'{DESIGN}.v']
    expected += [f'{DESIGN}_{corner}.lib' for corner in CORNERS]
    expected += [f'{DESIGN}_{corner}.spef' for corner in CORNERS]
    expected += [f'{DESIGN}_{mode}.sdc' for mode in MODES]
    for name in expected:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            miss(f'{name} is missing or empty in {views}')
    spefs = sorted(path.name for path in views.glob('*.spef'))
    if spefs != sorted(f'{DESIGN}_{corner}.spef' for corner in CORNERS):
        miss(f'expected one SPEF for each of {", ".join(CORNERS)}, found {", ".join(spefs) or "none"}')

    netlist = views / f'{DESIGN}.v'
    ports = netlist_ports(netlist) if netlist.is_file() else None
    if ports is None:
        miss(f'no module {DESIGN} in {netlist}')
        ports = {}
    elif not ports:
        miss(f'module {DESIGN} in {netlist} has no ports')
    print(f'{label}: netlist has {len(ports)} port bits')

    # LEF PINS
    lef = views / f'{DESIGN}.lef'
    if lef.is_file():
        size, pins = lef_macro(lef)
        if size is None:
            miss(f'{lef.name} has no MACRO {DESIGN} with a SIZE')
        else:
            width, height = size
            lef_direction = {'input': 'INPUT', 'output': 'OUTPUT', 'inout': 'INOUT'}
            absent = [port for port in ports if port not in pins]
            if absent:
                miss(f'{lef.name} lacks {len(absent)} pins of the netlist, first {absent[0]}')
            wrong = [port for port in ports if port in pins and pins[port]['direction'] != lef_direction[ports[port]]]
            if wrong:
                miss(f'{lef.name} gives {len(wrong)} pins another direction than the netlist, first {wrong[0]}')
            extra = [pin for pin in pins if pin not in ports and pin not in SUPPLIES]
            if extra:
                miss(f'{lef.name} has {len(extra)} pins that the netlist lacks, first {extra[0]}')
            for supply, use in SUPPLIES.items():
                if supply not in pins:
                    miss(f'{lef.name} has no {supply} pin')
                elif pins[supply]['use'] != use or pins[supply]['layers'] != {'TopMetal1'}:
                    miss(f'{lef.name}: {supply} is {pins[supply]["use"]} on {sorted(pins[supply]["layers"])}, '
                         f'expected {use} on TopMetal1 only')
                else:
                    straps = [rect for rect in pins[supply]['rects'] if rect[3] - rect[1] > 0.9 * height]
                    print(f'{label}: {supply} has {len(straps)} full-height TopMetal1 straps and '
                          f'{len(pins[supply]["rects"]) - len(straps)} shorter shapes')
            if re.search(r'LAYER\s+TopMetal2\b', lef.read_text()):
                miss(f'{lef.name} has a shape on TopMetal2')
            sides = {}
            for port in ports:
                if port in pins and pins[port]['rects']:
                    sides.setdefault(side(pins[port]['rects'], width, height), []).append(port)
            for edge in sorted(sides):
                print(f'{label}: {len(sides[edge])} pins on the {edge} edge')
            if 'inside' in sides:
                miss(f'{len(sides["inside"])} pins are not on the die edge, first {sides["inside"][0]}')
            frame = [port for port in ports if FRAME_PORTS.match(port)]
            if len(frame) != 67:
                miss(f'expected 67 fs_* pins in the netlist, found {len(frame)}')
            for port in frame:
                if port not in pins or not pins[port]['rects']:
                    continue
                where = side(pins[port]['rects'], width, height)
                x0 = pins[port]['rects'][0][0]
                if where != args.frame_side or (where == 'south' and x0 < width - 600.0):
                    miss(f'{port} is on the {where} edge at x = {x0} um, expected '
                         + ('the east edge' if args.frame_side == 'east' else 'the eastern 600 um of the south edge'))
                    break

    # LIBERTY PORTS AND CORNERS
    for corner, condition in CORNERS.items():
        lib = views / f'{DESIGN}_{corner}.lib'
        if not lib.is_file():
            continue
        cells, library, pins, arcs = liberty_cell(lib)
        if cells != [DESIGN]:
            miss(f'{lib.name} has cells {cells}, expected exactly {DESIGN}')
        if library['nom_voltage'] != condition['voltage'] or library['nom_temperature'] != condition['temperature']:
            miss(f'{lib.name} is at {library["nom_voltage"]} V and {library["nom_temperature"]} C, '
                 f'expected {condition["voltage"]} V and {condition["temperature"]} C')
        absent = [port for port in ports if port not in pins]
        if absent:
            miss(f'{lib.name} lacks {len(absent)} ports of the netlist, first {absent[0]}')
        wrong = [port for port in ports if port in pins and pins[port] != ports[port]]
        if wrong:
            miss(f'{lib.name} gives {len(wrong)} ports another direction than the netlist, first {wrong[0]}')
        extra = [pin for pin in pins if pin not in ports and pin not in SUPPLIES]
        if extra:
            miss(f'{lib.name} has {len(extra)} pins that the netlist lacks, first {extra[0]}')
        timed = sum(1 for port in ports if arcs.get(port))
        untimed = sorted(port for port in ports if port in pins and not arcs.get(port))
        print(f'{label}: {lib.name} times {timed} of {len(ports)} ports; without arcs: {", ".join(untimed)}')
        if timed < 0.9 * len(ports):
            miss(f'{lib.name} times only {timed} of {len(ports)} ports')
        for clock in ('clk', 'apb_pclk'):
            paths = clock_tree_paths(lib, clock)
            if set(paths) != {'min_clock_tree_path', 'max_clock_tree_path'}:
                miss(f'{lib.name} has no min and max clock tree path on {clock}')
                continue
            for kind, (rise, fall) in sorted(paths.items()):
                print(f'FIGURE {label}_{clock}_{kind.split("_")[0]}_insertion_{corner}_ns {rise:.3f}')

    # SPEF
    for corner, condition in CORNERS.items():
        spef = views / f'{DESIGN}_{corner}.spef'
        if not spef.is_file():
            continue
        design, cap_unit, nets, port_count = spef_summary(spef)
        if design != DESIGN:
            miss(f'{spef.name} is of design {design}, expected {DESIGN}')
        if not cap_unit or len(cap_unit) < 3 or float(cap_unit[1]) != condition['cap_scale'] or cap_unit[2] != 'PF':
            miss(f'{spef.name} has C_UNIT {" ".join(cap_unit[1:]) if cap_unit else "none"}, '
                 f'expected {condition["cap_scale"]} PF')
        if nets == 0:
            miss(f'{spef.name} has no net')
        if port_count != len(ports):
            miss(f'{spef.name} lists {port_count} ports, the netlist {len(ports)}')
        print(f'{label}: {spef.name}: {nets} nets, {port_count} ports, C_UNIT {" ".join(cap_unit[1:]) if cap_unit else "none"}')

    # SDC
    for mode in MODES:
        sdc = views / f'{DESIGN}_{mode}.sdc'
        if not sdc.is_file():
            continue
        text = sdc.read_text()
        for clock in ('clk', 'apb_pclk'):
            if not re.search(rf'create_clock\s+-name\s+{clock}\b', text):
                miss(f'{sdc.name} creates no clock {clock}')
        relative = re.findall(r'^\s*source\s+([^/\s]\S*)', text, re.M)
        if relative:
            miss(f'{sdc.name} still sources {relative[0]}, which the views do not carry')

    # GDS
    gds = views / f'{DESIGN}.gds'
    if gds.is_file() and lef.is_file() and size is not None:
        try:
            import klayout.db as kdb
            layout = kdb.Layout()
            layout.read(str(gds))
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [DESIGN]:
                miss(f'{gds.name} has top cells {tops}, expected {DESIGN}')
            else:
                box = layout.top_cells()[0].dbbox()
                if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 \
                        or abs(box.top - height) > 1e-3:
                    miss(f'{gds.name} spans {box}, the LEF {width} x {height} um')
        except Exception as error:
            miss(f'{gds.name} could not be read: {error}')

    # READ BY THE TOOLS
    if lef.is_file() and all((views / f'{DESIGN}_{corner}.lib').is_file() for corner in CORNERS):
        problem = read_in_openroad(views.resolve(), CORNERS)
        if problem:
            miss(f'OpenROAD did not read the LEF and Liberty cleanly: {problem}')
        else:
            print(f'{label}: OpenROAD reads the LEF and the three Liberty files')

    if misses:
        print(f'VERDICT {label} FAIL: {len(misses)} misses, first: {misses[0]}')
        sys.exit(1)
    print(f'VERDICT {label} PASS')


if __name__ == '__main__':
    main()
