#!/usr/bin/env python3
# Hand-off view checks

import argparse
import datetime
import hashlib
import os
import re
import sys


class Group:
    def __init__(self, kind, name, parent=None):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


GROUP_OPEN = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.*?)\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


def read_liberty(path):
    """Parse Liberty as OpenSTA writes it, one statement per line."""
    root = Group('file', path)
    current = root
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            line = raw.strip()
            if not line:
                continue
            match = GROUP_OPEN.match(line)
            if match:
                group = Group(match.group(1), match.group(2), current)
                current.children.append(group)
                current = group
                continue
            if line == '}':
                if current.parent is None:
                    raise SystemExit(f'{path}:{number}: unbalanced closing brace')
                current = current.parent
                continue
            match = SIMPLE.match(line) or COMPLEX.match(line)
            if not match:
                raise SystemExit(f'{path}:{number}: unread line: {line}')
            current.attributes.setdefault(match.group(1), []).append(match.group(2).strip().strip('"'))
    if current is not root:
        raise SystemExit(f'{path}: file ends inside group {current.kind}({current.name})')
    libraries = root.find('library')
    if len(libraries) != 1:
        raise SystemExit(f'{path}: {len(libraries)} library groups, not one')
    return libraries[0]


def single_cell(library):
    cells = library.find('cell')
    if len(cells) != 1:
        raise SystemExit(f'library {library.name}: {len(cells)} cells, not one')
    return cells[0]


def liberty_ports(library):
    """Ports of the library's one cell: name to (direction, width, msb, lsb)."""
    types = {}
    for group in library.find('type'):
        types[group.name] = (int(group.attributes['bit_from'][0]), int(group.attributes['bit_to'][0]))
    ports = {}
    cell = single_cell(library)
    for pin in cell.find('pin'):
        ports[pin.name] = (pin.attributes['direction'][0], 1, None, None)
    for bus in cell.find('bus'):
        msb, lsb = types[bus.attributes['bus_type'][0]]
        ports[bus.name] = (bus.attributes['direction'][0], abs(msb - lsb) + 1, msb, lsb)
    return cell.name, ports


def liberty_arcs(library):
    """Timing groups of the cell by type, with the pins that carry them."""
    cell = single_cell(library)
    pins = cell.find('pin') + [pin for bus in cell.find('bus') for pin in bus.find('pin')]
    arcs = {}
    for pin in pins:
        for timing in pin.find('timing'):
            kind = timing.attributes['timing_type'][0]
            arcs.setdefault(kind, []).append((pin.name, timing))
    return arcs


def command_wrapper(arguments):
    library = read_liberty(arguments.liberty)
    cell, ports = liberty_ports(library)
    names = sorted(ports)
    lines = [f'module {arguments.module} ({", ".join(names)});']
    for name in names:
        direction, width, msb, lsb = ports[name]
        span = f' [{msb}:{lsb}]' if msb is not None else ''
        lines.append(f'  {direction}{span} {name};')
    connections = ', '.join(f'.{name}({name})' for name in names)
    lines.append(f'  {cell} u_level ({connections});')
    lines.append('endmodule')
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print(f'views: wrote {arguments.output}, {len(names)} ports of {cell}')


def command_summary(arguments):
    library = read_liberty(arguments.liberty)
    cell, ports = liberty_ports(library)
    bits = sum(width for direction, width, msb, lsb in ports.values())
    arcs = liberty_arcs(library)
    counts = ', '.join(f'{kind} {len(arcs[kind])}' for kind in sorted(arcs))
    print(f'liberty: {library.name}: cell {cell}, {len(ports)} ports ({bits} bits), arcs: {counts}')
    for kind in ('min_clock_tree_path', 'max_clock_tree_path'):
        for pin, timing in arcs.get(kind, []):
            rise = timing.find('cell_rise')[0].attributes['values'][0]
            fall = timing.find('cell_fall')[0].attributes['values'][0]
            print(f'liberty: {library.name}: {pin} {kind} rise {rise} fall {fall} ns')


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in ('input', 'output', 'latency'):
                raise SystemExit(f'{path}:{number}: unread line: {line.rstrip()}')
            figures[tuple(fields[:4])] = float(fields[4])
    if not figures:
        raise SystemExit(f'{path}: no figures')
    return figures


def clock_tree_figures(library):
    figures = {}
    for bound in ('min', 'max'):
        for pin, timing in liberty_arcs(library).get(f'{bound}_clock_tree_path', []):
            for edge in ('rise', 'fall'):
                value = timing.find(f'cell_{edge}')[0].attributes['values'][0]
                figures[('latency', pin, edge, bound)] = float(value)
    return figures


def command_compare(arguments):
    flat = read_figures(arguments.flat)
    model = read_figures(arguments.model)
    model.update(clock_tree_figures(read_liberty(arguments.liberty)))
    label = arguments.label
    failures = 0
    for key in sorted(set(flat) - set(model)):
        failures += 1
        if failures <= 20:
            print(f'arcs: {label}: MISS no arc in the model for {" ".join(key)} (flat {flat[key]:.4f} ns)')
    for key in sorted(set(model) - set(flat)):
        failures += 1
        if failures <= 40:
            print(f'arcs: {label}: MISS arc in the model that flat timing lacks: {" ".join(key)} '
                  f'({model[key]:.4f} ns)')
    worst = {}
    groups = {}
    for key in sorted(set(flat) & set(model)):
        difference = model[key] - flat[key]
        kind = f'{key[0]} {key[3]}'
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key)
        if abs(difference) > arguments.tolerance:
            failures += 1
            if failures <= 60:
                print(f'arcs: {label}: MISS {" ".join(key)}: model {model[key]:.4f} ns, flat {flat[key]:.4f} ns, '
                      f'difference {difference * 1000:+.1f} ps')
            group = (key[0], re.sub(r'\[\d+\]$', '', key[1]), key[2], key[3])
            count, largest = groups.get(group, (0, 0.0))
            groups[group] = (count + 1, difference if abs(difference) > abs(largest) else largest)
    for group, (count, largest) in sorted(groups.items()):
        print(f'arcs: {label}: {" ".join(group)}: {count} over the tolerance, largest {largest * 1000:+.1f} ps')
    common = len(set(flat) & set(model))
    print(f'arcs: {label}: {len(flat)} flat figures, {len(model)} model figures, {common} compared, '
          f'tolerance {arguments.tolerance * 1000:.0f} ps')
    for kind in sorted(worst):
        difference, key = worst[kind]
        print(f'arcs: {label}: {kind}: largest difference {difference * 1000:+.1f} ps at {key[1]} ({key[2]})')
    if failures:
        print(f'arcs: {label}: FAIL, {failures} misses')
        return 1
    print(f'arcs: {label}: PASS')
    return 0


def nanometres(text):
    return round(float(text) * 1000)


def read_lef(path):
    """Outline and pin shapes of the one macro of an abstract."""
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    obstructions = 0
    in_obstruction = False
    with open(path) as source:
        for number, raw in enumerate(source, 1):
            words = raw.replace(';', ' ').split()
            if not words:
                continue
            keyword = words[0]
            if keyword == 'MACRO':
                if macro is not None:
                    raise SystemExit(f'{path}:{number}: a second macro, {words[1]}')
                macro = words[1]
            elif keyword == 'SIZE':
                size = (nanometres(words[1]), nanometres(words[3]))
            elif keyword == 'PIN':
                pin = {'direction': None, 'use': 'SIGNAL', 'shapes': set()}
                pins[words[1]] = pin
            elif keyword == 'DIRECTION' and pin is not None:
                pin['direction'] = words[1]
            elif keyword == 'USE' and pin is not None:
                pin['use'] = words[1]
            elif keyword == 'LAYER':
                layer = words[1]
            elif keyword == 'RECT':
                rect = tuple(nanometres(word) for word in words[1:5])
                if in_obstruction:
                    obstructions += 1
                elif pin is not None:
                    pin['shapes'].add((layer,) + rect)
                else:
                    raise SystemExit(f'{path}:{number}: a shape outside any pin or obstruction')
            elif keyword == 'OBS':
                in_obstruction = True
                pin = None
            elif keyword == 'END' and len(words) > 1 and words[1] in pins:
                pin = None
            elif keyword == 'END' and in_obstruction and len(words) == 1:
                in_obstruction = False
    if macro is None or size is None:
        raise SystemExit(f'{path}: no macro or no size')
    return macro, size, pins, obstructions


def read_database_pins(path):
    outline = None
    pins = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if fields[0] == 'outline':
                outline = tuple(nanometres(field) for field in fields[1:5])
            elif fields[0] == 'pin' and len(fields) == 9:
                pin = pins.setdefault(fields[1], {'direction': fields[2], 'use': fields[3], 'shapes': set()})
                pin['shapes'].add((fields[4],) + tuple(nanometres(field) for field in fields[5:9]))
            else:
                raise SystemExit(f'{path}:{number}: unread line: {line.rstrip()}')
    if outline is None:
        raise SystemExit(f'{path}: no outline')
    return outline, pins


def read_layer_map(path):
    """GDS layer and datatype of each routing layer's pin shapes and labels."""
    shapes = {}
    labels = {}
    with open(path) as source:
        for line in source:
            fields = line.split()
            if len(fields) != 4 or line.startswith('#'):
                continue
            name, purposes, number, datatype = fields
            if name == 'NAME' and purposes.endswith('/PIN'):
                labels[purposes[:-4]] = (int(number), int(datatype))
            elif purposes == 'PIN,LEFPIN':
                shapes[name] = (int(number), int(datatype))
    return shapes, labels


def read_gds(path, level, shape_layers, label_layers):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    if layout.dbu != 0.001:
        raise SystemExit(f'{path}: database unit {layout.dbu} um, not 0.001')
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise SystemExit(f'{path}: top cells {tops}, not {level} alone')
    cell = layout.cell(level)
    box = cell.bbox()
    boundary = layout.find_layer(189, 4)
    boundaries = [] if boundary is None else [shape.bbox() for shape in cell.shapes(boundary).each()]
    pin_shapes = set()
    for name, (number, datatype) in shape_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_box() or shape.is_polygon():
                rect = shape.bbox()
                pin_shapes.add((name, rect.left, rect.bottom, rect.right, rect.top))
    labels = []
    for name, (number, datatype) in label_layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in cell.shapes(index).each():
            if shape.is_text():
                text = shape.text
                labels.append((text.string, name, text.x, text.y))
    outline = (box.left, box.bottom, box.right, box.top)
    boundaries = [(rect.left, rect.bottom, rect.right, rect.top) for rect in boundaries]
    return outline, boundaries, pin_shapes, labels


def command_layout(arguments):
    level = arguments.level
    failures = []

    def miss(text):
        failures.append(text)
        if len(failures) <= 30:
            print(f'layout: {level}: MISS {text}')

    macro, size, lef_pins, obstructions = read_lef(arguments.lef)
    lef_shapes = sum(len(pin['shapes']) for pin in lef_pins.values())
    print(f'layout: {level}: abstract {macro}, {size[0] / 1000:.3f} x {size[1] / 1000:.3f} um, {len(lef_pins)} pins, '
          f'{lef_shapes} pin shapes, {obstructions} obstruction shapes')
    outline, db_pins = read_database_pins(arguments.pins)
    db_shapes = sum(len(pin['shapes']) for pin in db_pins.values())
    print(f'layout: {level}: database outline ({", ".join(f"{value / 1000:.3f}" for value in outline)}) um, '
          f'{len(db_pins)} pins, {db_shapes} pin shapes')

    # Abstract against the database
    if macro != level:
        miss(f'the abstract holds macro {macro}')
    if outline[:2] != (0, 0) or (outline[2], outline[3]) != size:
        miss(f'abstract size {size} nm against the database outline {outline} nm')
    for name in sorted(set(db_pins) - set(lef_pins)):
        miss(f'pin {name} is in the database but not in the abstract')
    for name in sorted(set(lef_pins) - set(db_pins)):
        miss(f'pin {name} is in the abstract but not in the database')
    for name in sorted(set(lef_pins) & set(db_pins)):
        lef_pin = lef_pins[name]
        db_pin = db_pins[name]
        if lef_pin['direction'] != db_pin['direction']:
            miss(f'pin {name} is {lef_pin["direction"]} in the abstract and {db_pin["direction"]} in the database')
        if lef_pin['use'] != db_pin['use']:
            miss(f'pin {name} is used as {lef_pin["use"]} in the abstract and {db_pin["use"]} in the database')
        for shape in sorted(lef_pin['shapes'] ^ db_pin['shapes']):
            where = 'abstract' if shape in lef_pin['shapes'] else 'database'
            miss(f'pin {name} shape {shape[0]} {shape[1:]} nm only in the {where}')

    # Abstract against the layout
    shape_layers, label_layers = read_layer_map(arguments.map)
    gds_outline, boundaries, gds_shapes, labels = read_gds(arguments.gds, level, shape_layers, label_layers)
    print(f'layout: {level}: layout extent ({", ".join(f"{value / 1000:.3f}" for value in gds_outline)}) um, '
          f'{len(boundaries)} boundary shapes, {len(gds_shapes)} pin shapes, {len(labels)} pin labels')
    expected = (0, 0) + size
    if gds_outline != expected:
        miss(f'layout extent {gds_outline} nm against the abstract {expected} nm')
    if boundaries != [expected]:
        miss(f'boundary shapes {boundaries} nm against the abstract {expected} nm')
    all_lef_shapes = {shape for pin in lef_pins.values() for shape in pin['shapes']}
    for shape in sorted(all_lef_shapes - gds_shapes):
        miss(f'abstract pin shape {shape[0]} {shape[1:]} nm has no pin shape in the layout')
    for shape in sorted(gds_shapes - all_lef_shapes):
        miss(f'layout pin shape {shape[0]} {shape[1:]} nm is in no abstract pin')
    labelled = set()
    for text, layer, x, y in labels:
        pin = lef_pins.get(text)
        if pin is None:
            miss(f'layout label {text} on {layer} names no abstract pin')
            continue
        if not any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                   for shape in pin['shapes']):
            miss(f'layout label {text} at ({x / 1000:.3f}, {y / 1000:.3f}) um lies on no shape of its pin')
            continue
        labelled.add(text)
    for name in sorted(set(lef_pins) - labelled):
        miss(f'pin {name} has no label on its shapes in the layout')
    print(f'layout: {level}: {len(labelled)} of {len(lef_pins)} pins labelled on their own shapes')

    if failures:
        print(f'layout: {level}: FAIL, {len(failures)} misses')
        return 1
    print(f'layout: {level}: PASS')
    return 0


DECLARATION = re.compile(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);')


def netlist_ports(path, module):
    """Port bits of one module of a netlist, with their directions."""
    ports = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith('module '):
                inside = line.split()[1].split('(')[0] == module
                continue
            if inside and line.startswith('endmodule'):
                break
            match = DECLARATION.match(line) if inside else None
            if not match:
                continue
            direction, msb, lsb, names = match.groups()
            for name in names.replace(',', ' ').split():
                if msb is None:
                    ports[name] = direction
                else:
                    step = 1 if int(lsb) <= int(msb) else -1
                    for bit in range(int(lsb), int(msb) + step, step):
                        ports[f'{name}[{bit}]'] = direction
    if not ports:
        raise SystemExit(f'{path}: no ports of module {module}')
    return ports


def command_ports(arguments):
    level = arguments.level
    views = {}
    macro, size, lef_pins, obstructions = read_lef(arguments.lef)
    views['abstract'] = {name: pin['direction'].lower() for name, pin in lef_pins.items()}
    for path in arguments.liberty:
        cell, ports = liberty_ports(read_liberty(path))
        bits = {}
        for name, (direction, width, msb, lsb) in ports.items():
            if msb is None:
                bits[name] = direction
            else:
                for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                    bits[f'{name}[{bit}]'] = direction
        views[os.path.basename(path)] = bits
    views['netlist'] = netlist_ports(arguments.netlist, level)
    views['supply netlist'] = netlist_ports(arguments.supply_netlist, level)
    supplies = {name for name, pin in lef_pins.items() if pin['use'] in ('POWER', 'GROUND')}
    reference = views['abstract']
    failures = 0
    for view, ports in views.items():
        expected = {name: direction for name, direction in reference.items()
                    if view != 'netlist' or name not in supplies}
        for name in sorted(set(expected) ^ set(ports)):
            failures += 1
            where = 'abstract' if name in expected else view
            if failures <= 30:
                print(f'ports: {level}: MISS {name} only in the {where} (comparing the {view})')
        for name in sorted(set(expected) & set(ports)):
            # The timing views write supply pins as plain inputs
            if name in supplies and view not in ('abstract', 'supply netlist', 'netlist'):
                continue
            if expected[name] != ports[name]:
                failures += 1
                if failures <= 30:
                    print(f'ports: {level}: MISS {name} is {expected[name]} in the abstract and {ports[name]} '
                          f'in the {view}')
        print(f'ports: {level}: {view}: {len(ports)} port bits')
    if failures:
        print(f'ports: {level}: FAIL, {failures} misses')
        return 1
    print(f'ports: {level}: PASS, {len(reference)} pins ({len(supplies)} supplies) alike in {len(views)} views')
    return 0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def capacitance_unit(path):
    """The C_UNIT of a SPEF file's header, in pF."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            match = re.match(r'^\*C_UNIT\s+(\S+)\s+PF\s*$', line)
            if match:
                return match.group(1)
            if number >= 40:
                break
    raise SystemExit(f'manifest: {path} has no *C_UNIT line in its header')


def command_manifest(arguments):
    made_by = [
        ('.gds', 'flow/gds.sh'),
        ('.lef', 'scripts/handoff_export.tcl'),
        ('.pg.v', 'scripts/handoff_export.tcl'),
        ('.v', 'scripts/handoff_export.tcl'),
        ('.spef', 'scripts/handoff_export.tcl'),
        ('.lib', 'scripts/handoff_liberty.tcl'),
        ('.sdc', 'scripts/handoff_sdc.tcl'),
    ]
    levels = {}
    for name, build, database in arguments.level:
        levels[name] = (build, database, sha256(database))
        print(f'manifest: {name}: build {build}, {database} sha256 {levels[name][2][:16]}')
    lines = [
        'Meltwater-VSR hand-off views',
        '',
        f'run:     {arguments.run}',
        f'commit:  {arguments.commit}',
        f'written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC',
        f'parasitics: one extraction ({arguments.rc_corner} corner of the kit\'s OpenRCX deck) per level, one file '
        f'per timing corner with its capacitance scaled as sign-off scales its own, resistance unscaled',
        '',
    ]
    for name, (build, database, digest) in levels.items():
        lines.append(f'level {name}: final database of build {build}, sha256 {digest}')
    lines.append('')
    width = max(len(os.path.relpath(path, arguments.folder)) for path in arguments.files)
    lines.append(f'{"file":<{width}} {"bytes":>11}  {"sha256":<64}  made by')
    for path in arguments.files:
        name = os.path.basename(path)
        level = os.path.basename(os.path.dirname(path))
        if level not in levels:
            raise SystemExit(f'manifest: {path} belongs to no listed level')
        script = next(script for suffix, script in made_by if name.endswith(suffix))
        if script == 'flow/gds.sh':
            origin = f'{script} in build {levels[level][0]}'
        else:
            origin = f'{script} in run {arguments.run} at {arguments.commit}'
        if name.endswith('.sdc'):
            mode = name.split('.')[-2]
            origin += f', from constraints/{level}.{mode}.sdc'
        if name.endswith('.spef'):
            origin += f', C_UNIT {capacitance_unit(path)} PF'
        relative = os.path.relpath(path, arguments.folder)
        lines.append(f'{relative:<{width}} {os.path.getsize(path):>11}  {sha256(path)}  {origin}')
    with open(arguments.output, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print(f'manifest: wrote {arguments.output}, {len(arguments.files)} files')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    wrapper = commands.add_parser('wrapper')
    wrapper.add_argument('liberty')
    wrapper.add_argument('output')
    wrapper.add_argument('--module', required=True)
    summary = commands.add_parser('summary')
    summary.add_argument('liberty')
    compare = commands.add_parser('compare')
    compare.add_argument('flat')
    compare.add_argument('model')
    compare.add_argument('--liberty', required=True)
    compare.add_argument('--tolerance', type=float, required=True)
    compare.add_argument('--label', required=True)
    layout = commands.add_parser('layout')
    layout.add_argument('level')
    layout.add_argument('--lef', required=True)
    layout.add_argument('--pins', required=True)
    layout.add_argument('--gds', required=True)
    layout.add_argument('--map', required=True)
    ports = commands.add_parser('ports')
    ports.add_argument('level')
    ports.add_argument('--lef', required=True)
    ports.add_argument('--liberty', nargs='+', required=True)
    ports.add_argument('--netlist', required=True)
    ports.add_argument('--supply-netlist', required=True)
    manifest = commands.add_parser('manifest')
    manifest.add_argument('folder')
    manifest.add_argument('output')
    manifest.add_argument('files', nargs='+')
    manifest.add_argument('--run', required=True)
    manifest.add_argument('--commit', required=True)
    manifest.add_argument('--level', nargs=3, action='append', required=True, metavar=('NAME', 'BUILD', 'DATABASE'))
    manifest.add_argument('--rc-corner', required=True)
    arguments = parser.parse_args()
    handler = {'wrapper': command_wrapper, 'summary': command_summary, 'compare': command_compare,
               'layout': command_layout, 'ports': command_ports, 'manifest': command_manifest}
    sys.exit(handler[arguments.command](arguments) or 0)


if __name__ == '__main__':
    main()
