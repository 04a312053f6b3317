#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and shift patterns through them in Verilator."""
import argparse
import collections
import os
import re
import subprocess
import sys

CHAINS = 8
CHAIN_CLOCKS = ['fe_clk'] + ['clk'] * (CHAINS - 1)
FLOP = re.compile(r'^(SDF|DFF|DHL|DLL|ASYNC)')
SCAN_FLOP = re.compile(r'^SDFH')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')
ANY_CLOCK_GATE = re.compile(r'\bICGx\w+_ASAP7_75t_R ')
OTHER_VT = re.compile(r'^(\s*\w+_ASAP7_75t_)(?:SL|L)(?=\s)', re.MULTILINE)
KIT_MODELS = ['asap7sc7p5t_AO_RVT_TT_201020.v', 'asap7sc7p5t_INVBUF_RVT_TT_201020.v',
              'asap7sc7p5t_OA_RVT_TT_201020.v', 'asap7sc7p5t_SIMPLE_RVT_TT_201020.v', 'empty.v']
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class NetlistError(Exception):
    pass


# NETLIST
STATEMENT_KEYWORDS = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'supply0', 'supply1'}
INSTANCE = re.compile(r'\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$', re.DOTALL)
CONNECTION = re.compile(r'\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)')
ASSIGN = re.compile(r'\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]\']+)\s*$')


def net_name(text):
    return text.strip().lstrip('\\')


class Netlist:
    def __init__(self, text):
        self.text = text
        self.masters = {}
        self.pins = {}
        self.spans = {}
        self.sinks = collections.defaultdict(list)
        self.assigns = collections.defaultdict(list)
        self.modules = 0
        start = 0
        for match in re.finditer(';', self.text):
            self.parse(self.text[start:match.start()], start)
            start = match.end()
        if self.text[start:].strip() not in ('', 'endmodule'):
            raise NetlistError(f'text after the last statement: {self.text[start:start + 60]!r}')
        # The trace follows nets of one module only.
        if self.modules != 1:
            raise NetlistError(f'{self.modules} modules in the netlist, not one flat module')

    def parse(self, statement, offset):
        body = re.sub(r'//[^\n]*', '', statement)
        words = body.split()
        if words and words[0] == 'module':
            self.modules += 1
        if not words or words[0] in STATEMENT_KEYWORDS:
            return
        if words[0] == 'assign':
            match = ASSIGN.match(body)
            if not match:
                raise NetlistError(f'unparsed assignment: {" ".join(words)[:100]}')
            self.assigns[net_name(match.group(2))].append(net_name(match.group(1)))
            return
        match = INSTANCE.match(body)
        if not match:
            raise NetlistError(f'unparsed statement: {" ".join(words)[:100]}')
        master, name = match.group(1), net_name(match.group(2))
        self.masters[name] = master
        self.spans[name] = (offset, offset + len(statement))
        pins = {}
        if FLOP.match(master) or BUFFER.match(master) or INVERTER.match(master) or CLOCK_GATE.match(master):
            for pin, net in CONNECTION.findall(match.group(3)):
                pins[pin] = net_name(net)
                self.sinks[net_name(net)].append((name, pin))
        self.pins[name] = pins

    def fanout(self, net):
        """Scan inputs and nets that a net reaches through buffers, inverters and assignments, with polarity."""
        reached = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            reached.append((None, current, inverted))
            for target in self.assigns.get(current, []):
                queue.append((target, inverted))
            for inst, pin in self.sinks.get(current, []):
                master = self.masters[inst]
                if SCAN_FLOP.match(master) and pin == 'SI':
                    reached.append((inst, current, inverted))
                elif pin == 'A' and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.pins[inst].get('Y')
                    if output is not None:
                        queue.append((output, inverted ^ bool(INVERTER.match(master))))
        return reached


# CHAINS
def trace(netlist):
    """Follow scan_in[i] -> SI -> QN -> SI ... -> scan_out[i]; return chains and failures."""
    chains = []
    failures = []
    stitched = set()
    for index in range(CHAINS):
        net = f'scan_in[{index}]'
        flops = []
        inverted = 0
        problem = None
        while True:
            reached = netlist.fanout(net)
            scan_inputs = [(inst, polarity) for inst, _, polarity in reached if inst is not None]
            outputs = [(name, polarity) for inst, name, polarity in reached
                       if inst is None and name.startswith('scan_out[')]
            if len(scan_inputs) > 1:
                problem = f'{net} forks into {len(scan_inputs)} scan inputs'
                break
            if scan_inputs:
                flop, polarity = scan_inputs[0]
                if flop in stitched:
                    problem = f'{flop} is reached twice'
                    break
                stitched.add(flop)
                flops.append(flop)
                # The flip-flop's output is QN, so each one inverts.
                inverted ^= polarity ^ 1
                net = netlist.pins[flop].get('QN')
                if net is None:
                    problem = f'{flop} has no QN net'
                    break
                continue
            if [name for name, _ in outputs] == [f'scan_out[{index}]']:
                inverted ^= outputs[0][1]
            elif outputs:
                problem = f'chain ends at {", ".join(name for name, _ in outputs)}'
            else:
                last = flops[-1] if flops else f'scan_in[{index}]'
                problem = f'broken after {len(flops)} flip-flops, at {last}'
            break
        if problem is None and not flops:
            problem = 'no flip-flop'
        if problem is not None:
            failures.append(f'chain {index}: {problem}')
        chains.append({'flops': flops, 'invert': inverted & 1})

    flops = [name for name, master in netlist.masters.items() if FLOP.match(master)]
    left = [name for name in flops if name not in stitched]
    if left:
        failures.append(f'{len(left)} flip-flops on no chain, first {", ".join(left[:3])}')
    plain = [name for name in flops if not SCAN_FLOP.match(netlist.masters[name])]
    if plain:
        failures.append(f'{len(plain)} flip-flops without a scan input, first {", ".join(plain[:3])}')
    return chains, failures


# FAULTS
def read_fault(path):
    fault = {}
    for line in open(path):
        words = line.split('#')[0].split()
        if len(words) == 2:
            fault[words[0]] = int(words[1])
    for key in ('chain', 'position', 'tie'):
        if key not in fault:
            raise NetlistError(f'{path} gives no {key}')
    return fault


def tie_scan_input(netlist, chains, fault):
    flops = chains[fault['chain']]['flops']
    if not 0 <= fault['position'] < len(flops):
        raise NetlistError(f'chain {fault["chain"]} has no flip-flop at position {fault["position"]}')
    flop = flops[fault['position']]
    begin, end = netlist.spans[flop]
    statement = netlist.text[begin:end]
    tied, count = re.subn(r'\.SI\s*\(\s*(\\\S+\s|[^()]*?)\s*\)', f".SI(1'b{fault['tie']})", statement)
    if count != 1:
        raise NetlistError(f'{flop} has {count} SI connections')
    print(f'fault: SI of {flop} (chain {fault["chain"]}, position {fault["position"]}) tied to {fault["tie"]}')
    return netlist.text[:begin] + tied + netlist.text[end:]


# SIMULATION
def simulate(text, chains, build, threads, seed, timeout):
    os.makedirs(build, exist_ok=True)
    netlist = os.path.join(build, 'ssbd.v')
    # The kit's models exist for RVT only and every Vt has the same function,
    # so the simulated copy names the RVT cell throughout. Every clock gate
    # size has the function of the project's own ICGx1 model.
    with open(netlist, 'w') as out:
        out.write(ANY_CLOCK_GATE.sub('ICGx1_ASAP7_75t_R ', OTHER_VT.sub(r'\1R', text)))

    kit = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/verilog/stdcell')
    models = [os.path.join(kit, name) for name in KIT_MODELS]
    missing = [path for path in models if not os.path.exists(path)]
    if missing:
        raise NetlistError(f'missing cell models: {missing}')
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '-Wno-MODDUP', '--x-initial', 'unique', '--x-assign', 'unique', '--top-module', 'ssbd_scan_tb',
               '-j', str(threads), '--build-jobs', str(threads), '--output-split', '20000',
               '-Mdir', os.path.join(build, 'obj'), '-o', 'ssbd_scan',
               '-f', os.path.join(ROOT, 'tests/scan/models.f'), *models, netlist,
               os.path.join(ROOT, 'tests/scan/ssbd_scan_tb.sv')]
    with open(os.path.join(build, 'build.log'), 'w') as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise NetlistError(f'the netlist did not build, see {build}/build.log')

    plusargs = [f'+verilator+rand+reset+2', f'+verilator+seed+{seed}']
    for index, chain in enumerate(chains):
        plusargs += [f'+length{index}={len(chain["flops"])}', f'+invert{index}={chain["invert"]}']
    try:
        run = subprocess.run([os.path.join(build, 'obj', 'ssbd_scan'), *plusargs], cwd=ROOT,
                             capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise NetlistError(f'the shift run took more than {timeout} s')
    with open(os.path.join(build, 'run.log'), 'w') as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if line.startswith(('chain', 'SCAN'))]
    print('\n'.join(lines))

    # The bench's verdict stands only if every chain's own line agrees with the trace.
    agreed = 0
    for index, chain in enumerate(chains):
        pattern = (rf'^chain {index}: {len(chain["flops"])} flip-flops on {CHAIN_CLOCKS[index]}, '
                   rf'one arrived after {len(chain["flops"])} cycles, 0 bits wrong: pass$')
        agreed += any(re.match(pattern, line) for line in lines)
    verdicts = [line for line in lines if line.startswith('SCAN')]
    return run.returncode == 0 and verdicts == ['SCAN PASS'] and agreed == len(chains)


def report(chains, failures):
    print(f'{"chain":6} {"clock":7} {"flip-flops":>10} {"polarity":>9}  first, last')
    for index, chain in enumerate(chains):
        flops = chain['flops'] or ['-']
        print(f'{index:<6} {CHAIN_CLOCKS[index]:7} {len(chain["flops"]):10d} '
              f'{"inverted" if chain["invert"] else "true":>9}  {flops[0]}, {flops[-1]}')
    total = sum(len(chain['flops']) for chain in chains)
    print(f'{"all":14} {total:10d}')
    for failure in failures:
        print(f'FAIL {failure}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--build', default='build/scan/shift')
    parser.add_argument('--fault', help='tie one scan input in the simulated copy, as the file describes')
    parser.add_argument('--trace-only', action='store_true', help='trace the chains and shift nothing')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=600)
    args = parser.parse_args()

    try:
        if not os.path.exists(args.netlist):
            raise NetlistError(f'no netlist at {args.netlist}')
        netlist = Netlist(open(args.netlist).read())
        chains, failures = trace(netlist)
        report(chains, failures)
        if failures:
            sys.exit('SCAN FAIL: the chains do not trace')

        if args.trace_only:
            print('SCAN TRACE PASS')
            return

        # A faulty copy is traced too, then shifted with the chains of the
        # good netlist, so that both the trace and the bench must see it.
        text = netlist.text
        if args.fault:
            text = tie_scan_input(netlist, chains, read_fault(args.fault))
            report(*trace(Netlist(text)))
        if not simulate(text, chains, args.build, args.threads, args.seed, args.timeout):
            sys.exit(f'SCAN FAIL: see {args.build}/run.log')
    except NetlistError as error:
        sys.exit(f'SCAN FAIL: {error}')


if __name__ == '__main__':
    main()
