#!/usr/bin/env python3
"""Count the hold buffers of a layout's netlist by the endpoint class they repair."""
import argparse
import collections
import glob
import os
import re
import sys

# HOLD BUFFERS
# Hold repair names its cells hold<N> and always inserts a buffer.
HOLD_NAME = re.compile(r'^hold\d+$')
BUFFER = re.compile(r'^(BUF|HB)')
REPEATER = re.compile(r'^(BUF|HB|INV|CKINV)')
FLIP_FLOP = re.compile(r'^(SDFH|DFF)')
CLOCK_GATE = re.compile(r'^ICG')

CLASSES = ['functional D', 'clock gate enable', 'scan SI', 'SE/TE', 'macro pins', 'output ports', 'logic', 'mixed',
           'unloaded']

INSTANCE = re.compile(r'^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);', re.S | re.M)
CONNECTION = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)')
PORT = re.compile(r'^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;', re.M)
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


class Unclassified(Exception):
    pass


def read_lef(paths):
    masters = {}
    name = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'pins': {}, 'block': False}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and words[1] == 'BLOCK':
                masters[name]['block'] = True
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                masters[name]['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return masters


def connections(body):
    """Pin and net pairs of one instance; a concatenation fills a bus from its top bit."""
    for pin, value in CONNECTION.findall(body):
        if value.startswith('{'):
            bits = [bit.strip().lstrip('\\') for bit in value[1:-1].split(',')]
            for index, net in enumerate(bits):
                yield f'{pin}[{len(bits) - 1 - index}]', net
        else:
            yield pin, value.strip().lstrip('\\')


def read_netlist(path, masters):
    text = open(path).read()
    outputs = set()
    for direction, _, msb, lsb, name in PORT.findall(text):
        if direction != 'output':
            continue
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            outputs.update(f'{name}[{bit}]' for bit in range(low, high + 1))
        else:
            outputs.add(name)

    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        if master not in masters:
            raise Unclassified(f'{name.strip()}: master {master} is in no LEF')
        name = name.strip().lstrip('\\')
        pins = {}
        for pin, net in connections(body):
            pins[pin] = net
            direction = masters[master]['pins'].get(pin)
            if direction is None:
                raise Unclassified(f'{name}: {master} has no pin {pin}')
            if direction == 'OUTPUT':
                drivers[net] = (name, pin)
            elif direction == 'INPUT':
                loads[net].append((name, pin))
        instances[name] = {'master': master, 'pins': pins}
    if not instances:
        raise Unclassified(f'no instance read from {path}')
    return instances, drivers, loads, outputs


def endpoint_class(instance, pin, masters):
    master = instance['master']
    if masters[master]['block']:
        return 'macro pins'
    if FLIP_FLOP.match(master):
        return {'D': 'functional D', 'SI': 'scan SI', 'SE': 'SE/TE'}.get(pin)
    if CLOCK_GATE.match(master):
        return {'ENA': 'clock gate enable', 'SE': 'SE/TE'}.get(pin)
    return 'logic'


def output_pin(instance, masters):
    found = [pin for pin in instance['pins'] if masters[instance['master']]['pins'].get(pin) == 'OUTPUT']
    return found[0] if len(found) == 1 else None


def open_output(instance, masters):
    """True for a repeater whose only output pin has no net at all."""
    outputs = [pin for pin, direction in masters[instance['master']]['pins'].items() if direction == 'OUTPUT']
    return REPEATER.match(instance['master']) and len(outputs) == 1 and outputs[0] not in instance['pins']


# A change in metal can take away the load of a hold buffer and leave the
# buffer in place. Such a buffer has no ends and is counted as unloaded.
def ends_of(name, instances, loads, outputs, masters):
    """Follow a hold buffer through the repeaters behind it to the pins it repairs."""
    ends = []
    seen = set()
    queue = [name]
    while queue:
        current = queue.pop()
        if current in seen:
            raise Unclassified(f'{name}: the repeater chain behind it loops at {current}')
        seen.add(current)
        instance = instances[current]
        if open_output(instance, masters):
            continue
        pin = output_pin(instance, masters)
        if pin is None or pin not in instance['pins']:
            raise Unclassified(f'{current}: {instance["master"]} has no single connected output')
        net = instance['pins'][pin]
        if net in outputs:
            ends.append(('output ports', net, None))
        for load, load_pin in loads.get(net, []):
            load_instance = instances[load]
            if REPEATER.match(load_instance['master']) and not masters[load_instance['master']]['block']:
                queue.append(load)
                continue
            end_class = endpoint_class(load_instance, load_pin, masters)
            if end_class is None:
                raise Unclassified(f'{name}: drives {load}/{load_pin} of {load_instance["master"]}, which no class covers')
            ends.append((end_class, load, load_pin))
    return ends


def clock_net(instance):
    return instance['pins'].get('CLK')


def launch_flop(net, instances, drivers, masters):
    """The flip-flop whose QN starts a scan hop, through repeaters."""
    for _ in range(64):
        driver = drivers.get(net)
        if driver is None:
            return None
        name, _ = driver
        master = instances[name]['master']
        if FLIP_FLOP.match(master):
            return name
        if not REPEATER.match(master):
            return None
        net = instances[name]['pins'].get('A')
    return None


def main():
    parser = argparse.ArgumentParser(description='Count hold buffers by the endpoint class they repair.')
    parser.add_argument('netlist', help='flat Verilog netlist of a layout stage')
    parser.add_argument('--lef-dir', required=True, help='folder of the cell and macro LEF files')
    parser.add_argument('--lef', action='append', default=[], help='another LEF file')
    parser.add_argument('--list', help='write one line per hold buffer: name, master, class, first end')
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.lef_dir, '*.lef'))) + args.lef
    for path in [args.netlist] + lefs:
        if not os.path.isfile(path):
            print(f'HOLD BUFFERS FAIL: no {path}')
            return 1
    masters = read_lef(lefs)
    if not masters:
        print(f'HOLD BUFFERS FAIL: no cell read from {args.lef_dir}')
        return 1

    try:
        instances, drivers, loads, outputs = read_netlist(args.netlist, masters)
        holds = sorted(name for name in instances if HOLD_NAME.match(name))
        counts = collections.Counter()
        by_master = collections.Counter()
        hops = collections.Counter()
        mixes = collections.Counter()
        unloaded = []
        rows = []
        for name in holds:
            master = instances[name]['master']
            if not BUFFER.match(master):
                raise Unclassified(f'{name}: named by hold repair but its master {master} is no buffer')
            by_master[master] += 1
            ends = ends_of(name, instances, loads, outputs, masters)
            classes = {end[0] for end in ends}
            if not classes:
                hold_class = 'unloaded'
            elif len(classes) == 1:
                hold_class = next(iter(classes))
            else:
                hold_class = 'mixed'
                mixes[' and '.join(sorted(classes))] += 1
            counts[hold_class] += 1
            if ends:
                first = ends[0]
                rows.append(f'{name} {master} {hold_class.replace(" ", "_")} {first[1]}/{first[2] or ""}')
            else:
                # The list names the dangling output net in place of an end.
                net = instances[name]['pins'].get(output_pin(instances[name], masters) or '', '-')
                rows.append(f'{name} {master} unloaded {net}')
                unloaded.append(name)

            # Scan hops: same clock net at both flip-flops, or across branches.
            if hold_class == 'scan SI':
                capture = instances[first[1]]
                chain_input = capture['pins']['SI']
                launch = launch_flop(chain_input, instances, drivers, masters)
                if launch is None:
                    hops['from a port or logic'] += 1
                elif clock_net(instances[launch]) == clock_net(capture):
                    hops['within one clock net'] += 1
                else:
                    hops['between clock nets'] += 1
    except Unclassified as problem:
        print(f'HOLD BUFFERS FAIL: {problem}')
        return 1

    flops = sum(1 for instance in instances.values() if FLIP_FLOP.match(instance['master']))
    print(f'{len(instances):,} instances, {flops:,} flip-flops, {len(holds):,} hold buffers in {args.netlist}')
    print(f'{"class":20} {"buffers":>8} {"share":>7}')
    for name in CLASSES:
        share = 100.0 * counts[name] / len(holds) if holds else 0.0
        print(f'{name:20} {counts[name]:8,} {share:6.1f}%')
    print(f'{"all":20} {len(holds):8,}')
    for master, count in sorted(by_master.items()):
        print(f'master {master:28} {count:8,}')
    for name, count in sorted(mixes.items(), key=lambda item: -item[1]):
        print(f'mixed, {name}: {count:,}')
    for name, count in sorted(hops.items()):
        print(f'scan SI buffers on hops {name}: {count:,}')
    if unloaded:
        print(f'unloaded: {" ".join(unloaded[:10])}{" ..." if len(unloaded) > 10 else ""}')
    if args.list:
        with open(args.list, 'w') as listing:
            listing.write('\n'.join(rows) + '\n')
    print(f'HOLD BUFFERS PASS: {len(holds):,} classified')
    return 0


if __name__ == '__main__':
    sys.exit(main())
