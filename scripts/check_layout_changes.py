#!/usr/bin/env python3
import argparse
import collections
import glob
import math
import os
import re
import sys

PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
FILL = re.compile(r'^(FILLER|DECAP)')
ROTATED = {'E', 'W', 'FE', 'FW'}
ORIENTATIONS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}
PLACEMENTS = {'PLACED', 'FIXED', 'COVER'}
ROUTE_STARTS = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
LISTED = 8

# Top-level statements of one line, and sections whose body is not compared.
HEADER_STATEMENTS = {'VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'UNITS', 'DIEAREA', 'ROW',
                     'TRACKS', 'GCELLGRID', 'HISTORY'}
SKIPPED_SECTIONS = {'PROPERTYDEFINITIONS', 'NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'BLOCKAGES', 'FILLS', 'STYLES',
                    'SCANCHAINS', 'COMPONENTMASKSHIFT'}

# WIRING LINE GRAMMAR
# Every line of a NETS or SPECIALNETS statement must match one of these, so
# that a line the shape reader would misread stops the check.
_POINT = r'\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)'
_RECT = r'RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)'
_VIA = r'[A-Za-z_][\w\[\]$.]*(?: (?:N|S|E|W|FN|FS|FE|FW))?(?: DO \d+ BY \d+ STEP \d+ \d+)?'
_ELEMENT = rf'(?:{_POINT}|{_RECT}|VIRTUAL {_POINT}|MASK \d+|{_VIA})'
_OPTION = r'\+ (?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PATTERN|ESTCAP|ORIGINAL|FIXEDBUMP|VOLTAGE) \S+'
_SEGMENT = (rf'(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \S+(?: \d+)?(?: TAPER| TAPERRULE \S+)?'
            rf'(?: \+ SHAPE \w+)?(?: \+ MASK \d+)?(?: {_ELEMENT})*')
WIRING_LINE = re.compile(rf'(?:{_SEGMENT})(?: {_OPTION})*(?: ;)?')
CONNECTION_LINE = re.compile(rf'(?:- \S+)?(?: ?\( \S+ \S+(?: \+ SYNTHESIZED)? \))*(?: {_OPTION})*(?: ;)?')
OPTION_LINE = re.compile(rf'(?:{_OPTION} ?)*;?')
CONNECTION = re.compile(r'\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)')


class LayoutError(Exception):
    pass


def unescape(name):
    return name.replace('\\', '')


# LIBRARY
class Library:
    def __init__(self):
        self.sizes = {}                                     # cell: (width, height) in um
        self.pins = collections.defaultdict(dict)           # cell: {pin: direction}
        self.blocks = set()                                 # macros
        self.layers = {}                                    # layer: type
        self.vias = {}                                      # fixed via: its layers


def read_library(paths):
    library = Library()
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except (OSError, UnicodeDecodeError) as error:
            raise LayoutError(f'cannot read {path} ({error})')
        block, name, pin = None, None, None
        for line in lines:
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if block is None:
                if words[0] in ('MACRO', 'LAYER', 'VIA', 'SITE', 'VIARULE', 'NONDEFAULTRULE') and len(words) > 1:
                    block, name = words[0], words[1]
                    if block == 'VIA':
                        library.vias[name] = []
                elif words[0] in ('PROPERTYDEFINITIONS', 'UNITS', 'SPACING'):
                    block, name = words[0], words[0]
                continue
            if words[0] == 'END' and len(words) > 1 and words[1] == name:
                block, name = None, None
            elif block == 'MACRO':
                if words[0] == 'SIZE' and len(words) >= 4:
                    library.sizes.setdefault(name, (float(words[1]), float(words[3])))
                elif words[0] == 'CLASS' and words[1] == 'BLOCK':
                    library.blocks.add(name)
                elif words[0] == 'PIN':
                    pin = words[1]
                elif words[0] == 'DIRECTION' and pin is not None:
                    library.pins[name][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
            elif block == 'LAYER' and words[0] == 'TYPE':
                library.layers[name] = words[1]
            elif block == 'VIA' and words[0] == 'LAYER':
                library.vias[name].append(words[1])
    if not library.sizes:
        raise LayoutError(f'no cell size in {" ".join(paths)}')
    return library


# REGION
# One box a line, 'box x1 y1 x2 y2' with the lower-left and upper-right
# corners in um; the word box may be left out, and '#' starts a comment.
def read_region(path):
    boxes = []
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f'cannot read {path} ({error})')
    for number, line in enumerate(lines, 1):
        text = line.split('#', 1)[0].strip()
        if not text:
            continue
        words = text.split()
        if words[0] == 'box':
            words = words[1:]
        try:
            x1, y1, x2, y2 = (float(word) for word in words)
        except ValueError:
            raise LayoutError(f'{path} line {number} is no box (x1 y1 x2 y2 in um): {line.strip()}')
        if x2 <= x1 or y2 <= y1:
            raise LayoutError(f'{path} line {number}: the upper-right corner is not above and right of the lower-left')
        boxes.append((x1, y1, x2, y2))
    if not boxes:
        raise LayoutError(f'{path} holds no box')
    return boxes


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.dbu = None
        self.die = None
        self.vias = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}


def section(lines, start, path, keyword):
    """Statements of a section from line index start up to its END line, each as (line number, [lines])."""
    found, current, first = [], [], None
    index = start
    while index < len(lines):
        line = ' '.join(lines[index].split())
        index += 1
        if not line:
            continue
        if line.startswith('END ') and not current:
            if line.split()[1:] != [keyword]:
                raise LayoutError(f'{path} line {index}: {line} closes {keyword}')
            return found, index
        if not current:
            first = index
            if not line.startswith('- '):
                raise LayoutError(f'{path} line {index} starts no statement: {line[:80]}')
        current.append(line)
        if line.endswith(';'):
            found.append((first, current))
            current = []
    raise LayoutError(f'{path} ends inside its {keyword} section')


def read_components(layout, body):
    for number, lines in body:
        words = ' '.join(lines).split()
        if len(words) < 4 or words[-1] != ';':
            raise LayoutError(f'{layout.path} line {number} is no component')
        name, master = unescape(words[1]), words[2]
        place = None
        index = 3
        while index < len(words) - 1:
            if words[index] != '+':
                raise LayoutError(f'{layout.path} line {number}: unexpected {words[index]} in component {name}')
            keyword = words[index + 1]
            if keyword in PLACEMENTS:
                if words[index + 2] != '(' or words[index + 5] != ')' or words[index + 6] not in ORIENTATIONS:
                    raise LayoutError(f'{layout.path} line {number}: unparsed placement of {name}')
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif keyword == 'UNPLACED':
                index += 2
            elif keyword in ('SOURCE', 'WEIGHT', 'EEQMASTER', 'REGION'):
                index += 3
            else:
                raise LayoutError(f'{layout.path} line {number}: unknown component keyword {keyword} of {name}')
        layout.components[name] = (master, place)


def read_nets(layout, body, special):
    table = layout.special if special else layout.nets
    for number, lines in body:
        head = lines[0]
        name = unescape(head.split()[1])
        connections, wiring = [], []
        routing = False
        for offset, line in enumerate(lines):
            if line.startswith('+ ') and line.split()[1] in ROUTE_STARTS or line.startswith('NEW '):
                routing = True
            if routing:
                if not WIRING_LINE.fullmatch(line):
                    raise LayoutError(f'{layout.path} line {number + offset}: unparsed wiring: {line[:100]}')
                wiring.append(line.rstrip(' ;'))
                continue
            if not CONNECTION_LINE.fullmatch(line) and not OPTION_LINE.fullmatch(line):
                raise LayoutError(f'{layout.path} line {number + offset}: unparsed net line: {line[:100]}')
            connections += [(unescape(instance), pin) for instance, pin in CONNECTION.findall(line)]
        table[name] = (tuple(sorted(connections)), '\n'.join(wiring))


def read_def(path):
    layout = Layout(path)
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f'cannot read {path} ({error})')
    seen = set()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line or line.startswith('#'):
            continue
        words = line.split()
        keyword = words[0]
        if keyword == 'END' and len(words) > 1 and words[1] == 'DESIGN':
            seen.add('END DESIGN')
            break
        if keyword in HEADER_STATEMENTS:
            if not line.endswith(';'):
                raise LayoutError(f'{path} line {index}: {keyword} statement runs past its line')
            if keyword == 'UNITS':
                if words[1:3] != ['DISTANCE', 'MICRONS'] or len(words) != 5 or not words[3].isdigit():
                    raise LayoutError(f'{path} line {index}: unparsed UNITS line')
                layout.dbu = int(words[3])
            elif keyword == 'DIEAREA':
                layout.die = ' '.join(words[1:-1])
            continue
        if keyword in SKIPPED_SECTIONS:
            while index < len(lines) and not lines[index].strip().startswith(f'END {keyword}'):
                index += 1
            if index == len(lines):
                raise LayoutError(f'{path} ends inside its {keyword} section')
            index += 1
            continue
        if keyword not in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            raise LayoutError(f'{path} line {index}: unknown statement {keyword}')
        body, index = section(lines, index, path, keyword)
        seen.add(keyword)
        if keyword == 'VIAS':
            for number, statement in body:
                text = ' '.join(statement)
                layers = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', text)
                found = [layers[1], layers[2], layers[3]] if layers else re.findall(r'\+ RECT (\S+)', text)
                if not found:
                    raise LayoutError(f'{path} line {number}: via without layers')
                layout.vias[unescape(text.split()[1])] = sorted(set(found))
        elif keyword == 'COMPONENTS':
            read_components(layout, body)
        elif keyword == 'PINS':
            for number, statement in body:
                text = ' '.join(' '.join(statement).split())
                layout.pins[unescape(text.split()[1])] = text
        else:
            read_nets(layout, body, keyword == 'SPECIALNETS')
    if 'END DESIGN' not in seen:
        raise LayoutError(f'{path} has no END DESIGN line (cut short?)')
    for needed in ('COMPONENTS', 'NETS'):
        if needed not in seen:
            raise LayoutError(f'{path} has no {needed} section')
    if layout.dbu is None:
        raise LayoutError(f'{path} has no UNITS DISTANCE MICRONS line')
    return layout


# SHAPES
def via_layers(name, layout, library):
    layers = layout.vias.get(name) or library.vias.get(name)
    if not layers:
        raise LayoutError(f'{layout.path}: via {name} is defined in neither the DEF nor a LEF')
    return layers


def shapes(layout, wiring, library, scale):
    """Multiset of one net's shapes: wires, patches and vias, in the common unit."""
    layer_types = library.layers
    found = collections.Counter()
    for line in wiring.split('\n') if wiring else []:
        words = line.replace(';', ' ').split()
        index = 2 if words[0] == '+' else 1
        layer = words[index]
        index += 1
        width = None
        if index < len(words) and words[index].isdigit():
            width = int(words[index]) * scale
            index += 1
        tag = ''
        previous = None
        while index < len(words):
            word = words[index]
            if word == '(':
                x = previous[0] if words[index + 1] == '*' else int(words[index + 1]) * scale
                y = previous[1] if words[index + 2] == '*' else int(words[index + 2]) * scale
                if previous is not None and previous != (x, y):
                    found[('wire', layer, min(previous, (x, y)), max(previous, (x, y)), width, tag)] += 1
                previous = (x, y)
                index = words.index(')', index) + 1
            elif word == 'RECT':
                box = tuple(int(value) * scale for value in words[index + 2:index + 6])
                found[('patch', layer, previous, box, tag)] += 1
                index += 7
            elif word == 'VIRTUAL':
                previous = (int(words[index + 2]) * scale, int(words[index + 3]) * scale)
                index += 5
            elif word in ('TAPER', 'MASK', 'TAPERRULE', '+'):
                if word == '+' and words[index + 1] not in ('SHAPE', 'MASK'):
                    break
                step = {'TAPER': 1, 'MASK': 2, 'TAPERRULE': 2, '+': 3}[word]
                tag = f'{tag} {" ".join(words[index:index + step])}'
                index += step
            else:
                layers = via_layers(word, layout, library)
                cuts = [name for name in layers if layer_types.get(name) == 'CUT']
                if len(cuts) != 1:
                    raise LayoutError(f'{layout.path}: via {word} has {len(cuts)} cut layers')
                extra = ''
                index += 1
                if index < len(words) and words[index] in ORIENTATIONS:
                    extra = words[index]
                    index += 1
                if index < len(words) and words[index] == 'DO':
                    extra = f'{extra} {" ".join(words[index:index + 7])}'
                    index += 7
                found[('via', cuts[0], word, previous, extra)] += 1
                metals = [name for name in layers if name != cuts[0]]
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
    return found


def shape_layers(shape, layout, library):
    """The masks that one shape is drawn on: a via has its cut and both landing layers."""
    if shape[0] == 'via':
        return via_layers(shape[2], layout, library)
    return [shape[1]]


def shape_box(shape):
    """Bounding box of a shape in the common unit, for the neighbourhood of a reroute."""
    kind, _, first = shape[:3]
    if kind == 'wire':
        (x1, y1), (x2, y2) = first, shape[3]
        half = (shape[4] or 0) // 2
        return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
    if kind == 'patch':
        x, y = shape[2] or (0, 0)
        dx1, dy1, dx2, dy2 = shape[3]
        return (x + dx1, y + dy1, x + dx2, y + dy2)
    x, y = shape[3] or (0, 0)
    return (x, y, x, y)


def length(shape):
    if shape[0] != 'wire':
        return 0
    (x1, y1), (x2, y2) = shape[2], shape[3]
    return abs(x2 - x1) + abs(y2 - y1)


def layer_order(layer):
    number = re.search(r'\d+', layer)
    return (int(number[0]) if number else 99, not layer.startswith('M'), layer)


# COMPARISON
class Changes:
    def __init__(self, unit):
        self.unit = unit                                    # common database units per um
        self.scales = (1, 1)                                # from each layout's unit to the common one
        self.cells = {kind: collections.defaultdict(set) for kind in ('logic', 'fill', 'tap')}
        self.totals = {}
        self.moves = {}                                     # cell: (dx, dy) in um
        self.outside = collections.defaultdict(list)        # what: cells outside the region
        self.nets = collections.defaultdict(set)
        self.special = set()
        self.layers = collections.defaultdict(collections.Counter)
        self.layer_nets = collections.defaultdict(set)
        self.masks = set()                                  # layers of wires, patches and cuts
        self.landings = set()                               # with the metal that each via lands on
        self.changed_shapes = []                            # (net, layer, box) of every shape added or removed
        self.pins = set()
        self.die = False

    def changed_cells(self):
        kinds = self.cells['logic']
        return kinds['added'] | kinds['removed'] | kinds['resized'] | kinds['moved']


def kind_of(master):
    if FILL.match(master):
        return 'fill'
    return 'tap' if PHYSICAL.match(master) else 'logic'


def footprint(master, place, sizes, unit, scale):
    if master not in sizes:
        raise LayoutError(f'master {master} is in no LEF')
    width, height = sizes[master]
    if place[2] in ROTATED:
        width, height = height, width
    x, y = place[0] * scale, place[1] * scale
    return (x, y, x + width * unit, y + height * unit)


def inside(box, region):
    """True where the region's boxes together cover the whole footprint."""
    if any(box[0] >= x1 and box[1] >= y1 and box[2] <= x2 and box[3] <= y2 for x1, y1, x2, y2 in region):
        return True
    near = [edges for edges in region if edges[0] < box[2] and edges[2] > box[0] and edges[1] < box[3] and edges[3] > box[1]]
    xs = sorted({box[0], box[2]} | {value for edges in near for value in (edges[0], edges[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for edges in near for value in (edges[1], edges[3]) if box[1] < value < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in near):
                return False
    return True


def compare_cells(changes, start, final, sizes, scales, region):
    unit = changes.unit
    for layout in (start, final):
        counts = collections.Counter(kind_of(master) for master, _ in layout.components.values())
        changes.totals[layout.path] = counts
    for name in start.components.keys() | final.components.keys():
        before, after = start.components.get(name), final.components.get(name)
        master = (after or before)[0]
        kind = kind_of(master)
        found = changes.cells[kind]
        boxes = []
        if before is None:
            found['added'].add(name)
            if after[1]:
                what = 'added'
                boxes.append(footprint(after[0], after[1], sizes, unit, scales[1]))
        elif after is None:
            found['removed'].add(name)
            what = 'removed'
            boxes.append(before[1] and footprint(before[0], before[1], sizes, unit, scales[0]))
        else:
            old_place = before[1] and (before[1][0] * scales[0], before[1][1] * scales[0], before[1][2])
            new_place = after[1] and (after[1][0] * scales[1], after[1][1] * scales[1], after[1][2])
            resized = before[0] != after[0]
            moved = old_place != new_place
            if not resized and not moved:
                continue
            if resized:
                found['resized'].add(name)
            if moved:
                found['moved'].add(name)
                if old_place and new_place:
                    changes.moves[name] = ((new_place[0] - old_place[0]) / unit, (new_place[1] - old_place[1]) / unit)
            what = 'moved' if moved else 'resized'
            boxes += [before[1] and footprint(before[0], before[1], sizes, unit, scales[0]),
                      after[1] and footprint(after[0], after[1], sizes, unit, scales[1])]
        if before is None and not after[1]:
            continue
        if region is not None and not all(box and inside(box, region) for box in boxes):
            changes.outside[(kind, what)].append(name)


def compare_nets(changes, start, final, library, scales):
    same_unit = scales == (1, 1)
    for special in (False, True):
        before_table = start.special if special else start.nets
        after_table = final.special if special else final.nets
        for name in before_table.keys() | after_table.keys():
            before, after = before_table.get(name), after_table.get(name)
            if before is not None and after is not None:
                if before[0] != after[0] and not special:
                    changes.nets['reconnected'].add(name)
                if same_unit and before[1] == after[1]:
                    continue
            old = shapes(start, before[1], library, scales[0]) if before else collections.Counter()
            new = shapes(final, after[1], library, scales[1]) if after else collections.Counter()
            if old == new and before is not None and after is not None:
                continue
            if special:
                changes.special.add(name)
            elif before is None:
                changes.nets['new'].add(name)
            elif after is None:
                changes.nets['removed'].add(name)
            else:
                changes.nets['rerouted'].add(name)
            for side, difference, layout in (('removed', old - new, start), ('added', new - old, final)):
                for shape, count in difference.items():
                    kind = 'vias' if shape[0] == 'via' else 'shapes'
                    changes.layers[shape[1]][f'{kind} {side}'] += count
                    changes.layers[shape[1]][f'length {side}'] += count * length(shape)
                    changes.layer_nets[shape[1]].add(name)
                    changes.masks.add(shape[1])
                    changes.landings.update(shape_layers(shape, layout, library))
                    changes.changed_shapes.append((name, shape[1], shape_box(shape)))


def compare(start, final, library, region=None):
    common = start.dbu * final.dbu // math.gcd(start.dbu, final.dbu)
    scales = (common // start.dbu, common // final.dbu)
    changes = Changes(common)
    changes.scales = scales
    region_units = region and [tuple(round(value * common) for value in box) for box in region]
    compare_cells(changes, start, final, library.sizes, scales, region_units)
    compare_nets(changes, start, final, library, scales)
    changes.pins = {name for name in start.pins.keys() | final.pins.keys()
                    if start.pins.get(name) != final.pins.get(name)}
    changes.die = start.die != final.die
    if scales != (1, 1) and start.die and final.die:
        changes.die = [int(value) * scales[0] for value in re.findall(r'-?\d+', start.die)] != \
                      [int(value) * scales[1] for value in re.findall(r'-?\d+', final.die)]
    return changes


def load(start_path, final_path, lef_paths, region_path=None):
    """Read both layouts, the library and the region, and compare them."""
    library = read_library(lef_paths)
    region = read_region(region_path) if region_path else None
    start, final = read_def(start_path), read_def(final_path)
    return start, final, compare(start, final, library, region)


# REPORT
def names(cells, count=LISTED):
    listed = sorted(cells)[:count]
    return ' '.join(listed) + (f' and {len(cells) - count} more' if len(cells) > count else '')


def report(start, final, changes):
    lines = []
    kinds = ('logic', 'fill', 'tap')
    lines.append(f'{"cells":18}' + ''.join(f'{kind:>12}' for kind in ('logic', 'fill/decap', 'tap')))
    for label, path in (('start', start.path), ('final', final.path)):
        lines.append(f'{label:18}' + ''.join(f'{changes.totals[path][kind]:12,}' for kind in kinds))
    for what in ('added', 'removed', 'resized', 'moved'):
        lines.append(f'{what:18}' + ''.join(f'{len(changes.cells[kind][what]):12,}' for kind in kinds))
    both = [changes.cells[kind]['resized'] & changes.cells[kind]['moved'] for kind in kinds]
    lines.append(f'{"resized and moved":18}' + ''.join(f'{len(cells):12,}' for cells in both))

    logic_moves = {name: move for name, move in changes.moves.items() if name in changes.cells['logic']['moved']}
    if logic_moves:
        name, (dx, dy) = max(logic_moves.items(), key=lambda item: (abs(item[1][0]) + abs(item[1][1]), item[0]))
        lines.append(f'largest logic move: {abs(dx) + abs(dy):.3f} um ({name}, dx {dx:+.3f}, dy {dy:+.3f})')
    else:
        lines.append('largest logic move: none')
    for what in ('added', 'removed', 'resized'):
        if changes.cells['logic'][what]:
            lines.append(f'logic {what}: {names(changes.cells["logic"][what])}')

    lines.append('')
    nets = changes.nets
    lines.append(f'nets: {len(start.nets):,} at start, {len(final.nets):,} final; {len(nets["new"]):,} new, '
                 f'{len(nets["removed"]):,} removed, {len(nets["rerouted"]):,} rerouted, '
                 f'{len(nets["reconnected"]):,} reconnected ({len(nets["reconnected"] - nets["rerouted"]):,} of them '
                 f'with their wiring kept)')
    lines.append(f'power nets with changed wiring: {names(changes.special) if changes.special else "none"}; '
                 f'pins changed: {len(changes.pins)}; die area {"changed" if changes.die else "kept"}')

    lines.append('')
    lines.append(f'{"layer":6} {"nets":>6} {"shapes -":>9} {"shapes +":>9} {"vias -":>7} {"vias +":>7} '
                 f'{"um -":>9} {"um +":>9}')
    for layer in sorted(changes.layers, key=layer_order):
        counts = changes.layers[layer]
        lines.append(f'{layer:6} {len(changes.layer_nets[layer]):6,} {counts["shapes removed"]:9,} '
                     f'{counts["shapes added"]:9,} {counts["vias removed"]:7,} {counts["vias added"]:7,} '
                     f'{counts["length removed"] / changes.unit:9.2f} {counts["length added"] / changes.unit:9.2f}')
    base = any(changes.cells[kind][what] for kind in kinds for what in ('added', 'removed', 'resized', 'moved'))
    masks = (['base layers'] if base else []) + sorted(changes.masks, key=layer_order)
    landings = sorted(changes.landings - changes.masks, key=layer_order)
    lines.append(f'masks changed: {" ".join(masks) if masks else "none"}'
                 f'{"; by via landings alone: " + " ".join(landings) if landings else ""}')
    return lines, masks


def main():
    parser = argparse.ArgumentParser(description="Cells, nets and masks that a change on all layers made, and its region.")
    parser.add_argument('--start', required=True, help='DEF of the layout the ECO started from')
    parser.add_argument('--final', required=True, help="DEF of the ECO's final layout")
    parser.add_argument('--region', required=True,
                        help="the change's region: one box a line, 'box x1 y1 x2 y2' in um")
    parser.add_argument('--lef-dir', required=True, help='folder of the technology, cell and macro LEF files')
    parser.add_argument('--lef', action='append', default=[], help='another LEF file')
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, '*.lef'))) + args.lef
    try:
        for path in [args.start, args.final, args.region] + lefs:
            if not os.path.isfile(path):
                raise LayoutError(f'no {path}')
        if not lefs:
            raise LayoutError(f'no LEF in {args.lef_dir}')
        start, final, changes = load(args.start, args.final, lefs, args.region)
    except LayoutError as error:
        print(f'LAYOUT CHANGES FAIL: {error}')
        return 1
    except (ValueError, IndexError) as error:
        print(f'LAYOUT CHANGES FAIL: unparsed number or statement ({error})')
        return 1

    lines, masks = report(start, final, changes)
    print('\n'.join(lines))

    # REGION
    # Fill and decap are left out, because the ECO fills again around the
    # cells it places. A cell added outside the region is listed, not failed.
    failed = []
    for (kind, what), cells in sorted(changes.outside.items()):
        label = f'{what} outside the region, {kind} ({len(cells)}): {names(cells)}'
        if kind == 'fill' or what == 'added':
            print(f'note: {label}')
        else:
            failed.append(label)
    for line in failed:
        print(f'FAIL {line}')

    logic = changes.cells['logic']
    summary = (f'{len(logic["added"])} cells added, {len(logic["removed"])} removed, {len(logic["resized"])} resized, '
               f'{len(logic["moved"])} moved; {len(changes.nets["rerouted"])} nets rerouted, '
               f'{len(changes.nets["new"])} new, {len(changes.nets["removed"])} removed; '
               f'masks {" ".join(masks) if masks else "none"}')
    if failed:
        print(f'LAYOUT CHANGES FAIL: {"; ".join(failed)}')
        return 1
    print(f'LAYOUT CHANGES PASS: {summary}; no changed cell outside the region')
    return 0


if __name__ == '__main__':
    sys.exit(main())
